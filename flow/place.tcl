# Skyros-MCG timing repair and detailed placement

source flow/flow_settings.tcl
source flow/spares.tcl
read_db $build/5_1_global_place.odb

# Spare clusters for metal-only changes, on their grid and fixed, before repair and detailed placement
# place the logic around them (flow/spares.tcl)
insert_spares

# Add the SLVT flavour, so that repair can swap the threshold on the paths that need it
read_lef $slvt_lef
read_slow_libraries {LVT RVT SLVT}
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Give the memory clock gates, each placed beside the macro clock pin that it alone drives, in its SLVT flavour
proc place_memory_gates {} {
  global macro_halo
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
  set halo [expr {int($macro_halo * [$block getDbUnitsPerMicron])}]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICGx5_* [[$inst getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set pin [lindex $loads 0]
    if {[llength $loads] != 1 || ![[[$pin getInst] getMaster] isBlock]} {
      error "memory clock gate [$inst getName] drives [llength $loads] pins, not one macro clock pin"
    }
    $inst swapMaster $master

    # Step out of the macro and its halo across the edge nearest the pin
    set box [[$pin getInst] getBBox]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [$master getWidth]
    set height [$master getHeight]
    set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
      [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    switch $edge {
      west {set location [list [expr {[$box xMin] - $halo - $width}] [expr {$y - $height / 2}]]}
      east {set location [list [expr {[$box xMax] + $halo}] [expr {$y - $height / 2}]]}
      south {set location [list [expr {$x - $width / 2}] [expr {[$box yMin] - $halo - $height}]]}
      north {set location [list [expr {$x - $width / 2}] [expr {[$box yMax] + $halo}]]}
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend gates $inst
    puts "[$inst getName] beside [[$pin getInst] getName]/[[$pin getMTerm] getName], $edge side"
  }
  if {[llength $gates] != 22} {
    error "found [llength $gates] memory clock gates, not 22"
  }
  return $gates
}

# Put each memory clock gate beside the macro pin that it drives, in its SLVT flavour, which gives the 25 fF pin
# a 52 ps slew at SS where the RVT gate gives 74 ps. The gate keeps its place from here on.
set memory_gates [place_memory_gates]
estimate_parasitics -placement

puts "Before repair"
report_worst_slack -max
report_tns

# Repair slew, capacitance and fanout with the test controls free, since the resizer leaves alone
# the nets that case analysis holds, and scan_en reaches every scan flop
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_scan_mode_buf.u_cell/Y]
unset_case_analysis [get_pins u_bist_mode_buf.u_cell/Y]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_scan_mode_buf.u_cell/Y]
set_case_analysis 0 [get_pins u_bist_mode_buf.u_cell/Y]

# Keep the kit cells that the RTL's cell wrappers instantiate (each named u_cell) as they are from here on.
# This comes after the electrical repair, which cannot buffer a net that reaches such a cell, and after
# the supply connection, which skips such cells.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *.u_cell [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
    lappend kept [$inst getName]
  }
}
puts "Kept [llength $kept] kit cell instances untouched, such as [lrange $kept 0 2]"

# Repair setup at the slow corner in functional mode, with a margin for the clock tree and routing, which
# together cost 20 to 25 ps on the first full pass
repair_timing -setup -repair_tns 100 -setup_margin $place_setup_margin

detailed_placement
optimize_mirroring

# Hold the memory clock gates where legalization put them
foreach inst $memory_gates {
  $inst setPlacementStatus FIRM
}

# Connect the supplies of the buffers that repair added
global_connect
check_placement -verbose

estimate_parasitics -placement
puts "After repair"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $build/5_place_paths.txt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end > $build/5_place_endpoints.txt
report_design_area

# List the memory clock gates with their enables' slack and the pins' slew. With no tree yet, the gates alone
# propagate their clocks, from an edge of the tree's leaf slew at SS.
set place_leaf_slew 45
set_propagated_clock [get_pins [lmap inst $memory_gates {string cat [$inst getName] /GCLK}]]
set_assigned_transition $place_leaf_slew [get_pins [lmap inst $memory_gates {string cat [$inst getName] /CLK}]]
report_memory_gates $build/5_place_memory_gates.txt

# Count the threshold flavours against the specification's SLVT share
set instances 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr instances
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $instances}]
puts [format "SLVT instances %d of %d (%.1f%%)" $slvt $instances $share]
if {$share > $slvt_share_max} {
  error [format "SLVT share %.1f%% is over the specification's %.0f%%" $share $slvt_share_max]
}

write_db $build/5_place.odb
