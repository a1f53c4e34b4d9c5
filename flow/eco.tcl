# Skyros-MCG timing ECO on the routed database

source flow/late_settings.tcl
read_db $build/6_3_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Give each routed net's wire a checksum over its opcodes and data, patches included
proc wire_sums {block} {
  set sums {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set words {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend words [$wire getOpcode $index] [$wire getData $index]
    }
    dict set sums [$net getName] [zlib crc32 $words]
  }
  return $sums
}

# Note the routed wiring as read
set wires_before [wire_sums $block]
puts "ECO: [dict size $wires_before] routed nets read"

# Read the extracted parasitics at both corners
proc read_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Report setup at the slow corner, hold at the fast one, and the electrical limits
proc report_slack {title} {
  puts $title
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  puts "Setup violations: [sta::endpoint_violation_count max], hold violations: [sta::endpoint_violation_count min]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Give a master's layout: a threshold swap keeps the same cell outline and pins
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
  return $name
}

# Read the parasitics that flow/eco_extract.tcl extracted from the same routed database
read_parasitics $build/6_4_eco.spef
report_slack "Before the ECO, functional mode, extracted parasitics"

# Note hold with scan_en free before any swap: the swaps must not make it worse
unset_case_analysis [get_ports scan_en]
set hold_before [sta::worst_slack_cmd min]
set_case_analysis 0 [get_ports scan_en]

# Take the fill out, since a swap can change the threshold flavour beside it
remove_fillers

# Note every cell's layout and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [footprint [$inst getMaster]] [$inst getLocation]]
}

# Repair setup by threshold swaps alone, which keep every wire and so the extracted parasitics. Moves that
# change a net or a cell outline need the nets routed again, and on this block the detailed router then
# worked on every net, far beyond an ECO. The resizer's own swaps were judged on estimates of the swapped nets
# and left the worst path as it was, so the cells on the failing paths are swapped here and timed exactly.
proc failing_cells {min_max {margin 0.0}} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 400 -endpoint_path_count 1 \
      -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      foreach cell [get_cells -quiet -of_objects $pin] {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  return $cells
}

# Swap the logic cells on the 400 worst setup paths within the margin (ps, the libraries' unit) to SLVT, twice.
# The margin covers small differences between this extraction and sign-off's. Flops keep their threshold: swapping
# them too gained another 18 ps of setup, but left hold at 0.0 ps on a path that swapping back did not reach.
set eco_setup_margin 5.0
set swaps {}
for {set round 1} {$round <= 2} {incr round} {
  dict for {name cell} [failing_cells max $eco_setup_margin] {
    set master [get_property $cell ref_name]
    if {[dict exists $swaps $name] || [regexp {^(DFF|SDF|ICG|DLL|DHL|TIE)} $master]} {
      continue
    }
    if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} target]} {
      replace_cell $cell [lindex [get_lib_cells */$target] 0]
      dict set swaps $name $master
    }
  }
  puts "ECO: [dict size $swaps] swaps, setup [sta::worst_slack_cmd max] s, hold [sta::worst_slack_cmd min] s"
}

# Swap back the cells on hold paths below the floor, judged with scan_en free as in the flow's hold repair. The
# floor keeps 3 ps of hold, or the hold as read where that is less: on the release database the swaps alone took
# hold from +4.2 to +0.4 ps at a macro's read enable, whose view is typical only.
set eco_hold_margin 3.0
unset_case_analysis [get_ports scan_en]
set hold_floor [expr {min($eco_hold_margin * 1e-12, $hold_before)}]
for {set round 1} {$round <= 5 && [sta::worst_slack_cmd min] < $hold_floor} {incr round} {
  dict for {name cell} [failing_cells min [expr {$hold_floor * 1e12}]] {
    if {[dict exists $swaps $name]} {
      replace_cell $cell [lindex [get_lib_cells */[dict get $swaps $name]] 0]
      dict unset swaps $name
    }
  }
  puts "ECO: [dict size $swaps] swaps kept, hold [sta::worst_slack_cmd min] s"
}
set hold [sta::worst_slack_cmd min]
set_case_analysis 0 [get_ports scan_en]
if {$hold < $hold_floor} {
  error "threshold swaps left hold at [expr {$hold * 1e12}] ps, from [expr {$hold_before * 1e12}] ps before"
}

# Check that every cell kept its outline and place, and count the swaps
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the ECO added $name"
  }
  lassign [dict get $before $name] master layout location
  if {$layout ne [footprint [$inst getMaster]] || $location ne [$inst getLocation]} {
    error "the ECO changed the outline or place of $name"
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "the ECO removed cells"
}
puts "ECO: $swapped threshold swaps, every cell kept its outline and place"

# Fill the rows again and connect the fill to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Time the result on the same wires
read_parasitics $build/6_4_eco.spef
report_slack "After the ECO, functional mode, extracted parasitics"
unset_case_analysis [get_ports scan_en]
report_slack "After the ECO, functional mode with scan_en free, extracted parasitics"
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build/6_4_eco_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build/6_4_eco_hold_paths.txt
report_design_area

# Check that every routed net kept its wire exactly
set wires_after [wire_sums $block]
set changed {}
dict for {name sum} $wires_before {
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] != $sum} {
    lappend changed $name
  }
}
dict for {name sum} $wires_after {
  if {![dict exists $wires_before $name]} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  error "the ECO changed the wires of [llength $changed] of [dict size $wires_before] routed nets,\
    first [lrange $changed 0 4]"
}
puts "ECO: all [dict size $wires_after] routed nets kept their wires"

write_db $build/6_4_eco.odb
