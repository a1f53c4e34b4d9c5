# Skyros-MCG floorplan

source flow/flow_settings.tcl
read_db $build/1_synth.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Give each load of a constant its own tie cell, since one tie cell drives hundreds of reset and enable pins
read_slow_libraries
set tie_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master -> level]} {
    dict set tie_pins $master [expr {$level eq "HI" ? "H" : "L"}]
  }
}
dict for {master pin} $tie_pins {
  set library [get_name [get_property [get_lib_cells */$master] library]]
  repair_tie_fanout -separation 1.0 $library/$master/$pin
}

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Sum the standard cells as they will be after the scan flop swap, and the macros
set cell_area 0.0
set macro_area 0.0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set twin [scan_master $inst]
  if {$twin ne ""} {
    set master $twin
    incr swapped
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "Cells after the scan swap: %.1f um2 (%d flops swapped), macros: %.1f um2" $cell_area $swapped $macro_area]

foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set macro_row_pitch 0.048

# Lay out the die, rows, macros and taps around the frozen core
proc lay_out {core_width core_height} {
  global core_margin row_height site_width macro_row_pitch macro_row west_keepout channel_min
  global macro_halo tap_distance tap_master platform_dir layout

  set m $core_margin
  set rows [expr {round($core_height / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set sites [expr {round($core_width / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  set core_lx $m
  set core_ly $m
  set core_ux [expr {$m + $core_width}]
  set core_uy [expr {$m + $core_height}]
  set die_ux [expr {$core_ux + $m}]
  set die_uy [expr {$core_uy + $m}]

  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
  source $platform_dir/openRoad/make_tracks.tcl

  # Share the width left after the west keep-out, the macros and the back-to-back gaps among the six channels
  set macro_width 0.0
  foreach {wrapper orient} $macro_row {
    set macro_width [expr {$macro_width + [um [[[find_macro $wrapper] getMaster] getWidth]]}]
  }
  set pairs [expr {[llength $macro_row] / 4}]
  set back_gap [expr {2.0 * $macro_halo}]
  set spare [expr {$core_width - $west_keepout - $macro_width - ($pairs - 1) * $back_gap}]
  set channel [expr {max($channel_min, floor($spare / $pairs / $site_width) * $site_width)}]

  # Place the macro row flush with the north core edge, pairs facing across their channels.
  # Each macro drops by less than one M4 track, so that its pins lie on the M4 grid.
  foreach {wrapper orient} $macro_row {
    [find_macro $wrapper] setPlacementStatus NONE
  }
  set x [expr {$core_lx + $west_keepout}]
  set index 0
  foreach {wrapper orient} $macro_row {
    set inst [find_macro $wrapper]
    set width [um [[$inst getMaster] getWidth]]
    set height [um [[$inst getMaster] getHeight]]
    set y [expr {floor(($core_uy - $height) / $macro_row_pitch + 1e-6) * $macro_row_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + ($index % 2 == 0 ? $channel : $back_gap)}]
    incr index
  }

  # Cut the rows around the macros and add taps and end caps
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

  set layout [dict create core_area [expr {$core_width * $core_height}] core_width $core_width \
    core_height $core_height channel $channel die_width $die_ux die_height $die_uy \
    core_lx $core_lx core_ly $core_ly core_ux $core_ux core_uy $core_uy]
}

# Sum the area of the tap and end cap cells
proc tap_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
  }
  return $area
}

# Take the outline frozen at RTL freeze, so that a netlist change keeps the die
lay_out $frozen_core_width $frozen_core_height

set taps [tap_area]
set utilization [expr {($cell_area + $macro_area + $taps) / [dict get $layout core_area]}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, channels %.3f um" \
  [dict get $layout die_width] [dict get $layout die_height] \
  [dict get $layout core_width] [dict get $layout core_height] [dict get $layout channel]]
puts [format "Utilization after the scan swap: %.2f%% of the frozen core, against %.0f%% at RTL freeze (cells %.1f, taps %.1f, macros %.1f um2)" \
  [expr {100.0 * $utilization}] [expr {100.0 * $utilization_target}] $cell_area $taps $macro_area]

# Pin positions on the tracks of the pin layers
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Put clk and rst_n at the centre of the north edge
set die_width [dict get $layout die_width]
set die_height [dict get $layout die_height]
set centre [on_track [expr {$die_width / 2.0}] 0.012 0.048]
set pin_depth 0.192
set north [expr {$die_height - $pin_depth / 2.0}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $centre $north] -pin_size [list 0.024 $pin_depth]
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$centre + 0.96}] $north] -pin_size [list 0.024 $pin_depth]

# Spread scan_in over the west edge and scan_out over the east edge, one band of the strip for each chain
set core_ly [dict get $layout core_ly]
set band [expr {[dict get $layout core_height] / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set y [on_track [expr {$core_ly + ($chain + 0.5) * $band}] 0.012 0.048]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_horizontal \
    -location [list [expr {$pin_depth / 2.0}] $y] -pin_size [list $pin_depth 0.024]
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_horizontal \
    -location [list [expr {$die_width - $pin_depth / 2.0}] $y] -pin_size [list $pin_depth 0.024]
}

# Find the span of a run of macros along the north edge
proc span {first last} {
  foreach inst [list [find_macro $first] [find_macro $last]] {
    lappend edges [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
  }
  return [format "%.3f-%.3f" [tcl::mathfunc::min {*}$edges] [tcl::mathfunc::max {*}$edges]]
}

# Name the ports that match any of the patterns
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Put the egress pipeline's ports on the north edge above the FIFOs
set_io_pin_constraint -pin_names [port_names eg_*] -region top:[span u_fifo_cpy u_fifo_rel]

# Put the verdict ports on the south edge under the accounting logic, between the state and counter banks
set_io_pin_constraint -pin_names [port_names bm_*] -region bottom:[span u_state3 u_count0]

# Put the APB and JTAG ports and scan_en on the west edge, each interface together
set_io_pin_constraint -pin_names [port_names {pclk presetn apb_*}] -region left:* -group
set_io_pin_constraint -pin_names [port_names {tck trst_n jtag_*}] -region left:* -group
set_io_pin_constraint -pin_names [port_names scan_en] -region left:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_db $build/2_floorplan.odb
