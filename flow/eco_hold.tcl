# Skyros-MCG hold pass on the ECO's routed database
#
# The timing ECO (flow/eco.tcl) times its clock moves with the changed nets unextracted, and routing them again
# changes the wires of the tree nets that they hang on for every load. On the first build with the clock balance,
# the trunk net clknet_4_7__leaf_clk_regs took three more leaves and was routed again, which made its split buffer
# clock_split_14 15 ps earlier at FF. The ECO had patched hold to +6.0 ps on its own extraction, and the final
# extraction read +0.3 ps on a scan path launched below that split buffer. This pass extracts the ECO's routed
# database (flow/eco_hold_extract.tcl) and patches hold on it, at register and macro pins, in functional mode with
# scan_en free and in BIST mode, with the ECO's own procedures; the changed nets alone are routed again.

source flow/late_settings.tcl
source flow/eco_settings.tcl

# Define the ECO's procedures without running its stage: each complete command of flow/eco.tcl that starts with
# "proc" is evaluated, and nothing else
set file [open flow/eco.tcl]
set command ""
set procedures 0
foreach line [split [read $file] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^proc } $command]} {
      eval $command
      incr procedures
    }
    set command ""
  }
}
close $file
if {$procedures < 10} {
  error "only $procedures procedures read from flow/eco.tcl"
}

read_db $build/6_4_eco.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The hold that the patches aim at (ps), as in the ECO, and the setup that the threshold swaps after them keep
set eco_hold_margin 7.5
set eco_setup_margin 8.0
set swaps {}

set wires_before [wire_sums $block]
read_parasitics $build/6_5_eco_hold.spef
report_slack "Before the hold pass, functional mode, extracted parasitics"
unset_case_analysis [get_ports scan_en]
set hold_before [sta::worst_slack_cmd min]
set_bist_mode 1
set bist_hold_before [sta::worst_slack_cmd min]
set_bist_mode 0
set_case_analysis 0 [get_ports scan_en]
puts "Hold pass: hold $hold_before s with scan_en free, $bist_hold_before s in BIST mode"
set hold_floor [expr {min($eco_hold_margin * 1e-12, $hold_before)}]

# Name the macro pins' delay cells after those of the ECO
set macro_hold_patches 0
foreach inst [$block getInsts] {
  if {[regexp {^eco_hold_macro_([0-9]+)$} [$inst getName] -> index]} {
    set macro_hold_patches [expr {max($macro_hold_patches, [scan $index %d] + 1)}]
  }
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set changed_nets {}
set setup_before [sta::worst_slack_cmd max]
if {min($hold_before, $bist_hold_before) < $eco_hold_margin * 1e-12} {
  remove_fillers
  set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_clock_layer_min-$route_layer_max
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  lappend changed_nets {*}[patch_hold [expr {$eco_hold_margin * 1e-12}] eco_hold_pass]
  lappend changed_nets {*}[patch_macro_hold [expr {$eco_hold_margin * 1e-12}]]
  lappend changed_nets {*}[patch_macro_hold [expr {$eco_hold_margin * 1e-12}] 1]
  set_bist_mode 1
  lappend changed_nets {*}[patch_hold 0.0 eco_hold_pass_bist]
  set_bist_mode 0
  report_slack "After the hold patches, extracted parasitics where the nets kept their pins"
  # The patches keep each pin's setup at zero or at its value before; threshold swaps take back what they cost
  if {[sta::worst_slack_cmd max] < min($setup_before, $eco_setup_margin * 1e-12)} {
    swap_for_setup 6
    swap_back_for_hold
  }
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack_cmd min]
  set_bist_mode 1
  set bist_hold [sta::worst_slack_cmd min]
  set_bist_mode 0
  set_case_analysis 0 [get_ports scan_en]
  if {min($hold, $bist_hold) < $hold_floor} {
    error "the hold pass left hold at [expr {$hold * 1e12}] ps, in BIST mode [expr {$bist_hold * 1e12}] ps"
  }

  # Only the pass's delay cells may be new, and every other cell keeps its place and layout
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      if {![regexp {^eco_hold_(pass_|macro_)} $name]} {
        error "the hold pass added $name"
      }
      lappend added $inst
      continue
    }
    lassign [dict get $before $name] master location
    if {$location ne [$inst getLocation] || \
        [footprint [$inst getMaster]] ne [footprint [[ord::get_db] findMaster $master]]} {
      error "the hold pass changed the outline or place of $name"
    }
  }
  dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL" && ![regexp {^FILLER} [lindex $entry 0]]} {
      error "the hold pass removed $name"
    }
  }
  puts "Hold pass: [llength $added] delay cells added, [dict size $swaps] threshold swaps"

  if {[llength $added]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set_placement_padding -instances [lmap inst $added {sta::find_instance [$inst getName]}] \
      -left $eco_cell_padding -right $eco_cell_padding
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set rerouted {}
    foreach name [lsort -unique $changed_nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted $name
    }
    puts "Hold pass: [llength $rerouted] nets to route again"
    global_route -end_incremental
    route_eco $build/6_5_eco_hold_drc.rpt
    set violations 0
    if {[file exists $build/6_5_eco_hold_drc.rpt]} {
      set file [open $build/6_5_eco_hold_drc.rpt]
      foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
          incr violations
        }
      }
      close $file
    }
    puts "Hold pass: routing violations after detailed routing: $violations"
    puts "Hold pass: antenna violations after detailed routing: [check_antennas]"
    if {$violations > 0} {
      puts "WARNING: detailed routing of the hold pass left $violations violations, listed in\
        $build/6_5_eco_hold_drc.rpt"
    }
  } else {
    global_route -end_incremental
  }
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
} else {
  puts "Hold pass: hold meets the margin; nothing to patch"
}

read_parasitics $build/6_5_eco_hold.spef
report_slack "After the hold pass, functional mode, extracted parasitics"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $build/6_5_eco_hold_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $build/6_5_eco_hold_hold_paths.txt
report_design_area
if {![llength $changed_nets]} {
  set wires_after [wire_sums $block]
  if {$wires_after ne $wires_before} {
    error "the hold pass changed no net but the wires differ"
  }
}
write_db $build/6_5_eco_hold.odb
