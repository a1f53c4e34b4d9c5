# Skyros-MCG global routing of the repaired design and the repairs on its final routes

source flow/late_settings.tcl
read_db $build/6_3_global_route_repaired.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# Report setup at the slow corner and hold at the fast one
proc report_slack {title} {
  puts "$title"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# Route the global nets, or incrementally with -end_incremental; overflow stops the stage. Resistance-aware, as
# in flow/route.tcl, to keep long repeater hops straight.
proc route_globally {args} {
  global build
  if {[catch {global_route {*}$args -resistance_aware -congestion_report_file $build/6_3_congestion.rpt} message]} {
    write_db $build/6_3_global_route_failed.odb
    error "global routing left overflow, see $build/6_3_congestion.rpt: $message"
  }
}

# Route every net again
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_clock_layer_min-$route_layer_max
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Derate the horizontal layers M4 and M6 less in this route. With the repair's buffers in, a full route left 121
# overflow on them (95 on M6), nearly all over state bank 0, which obstructs M1 to M4, so the nets to its pins and
# those crossing it share M6 alone there (runs/revision-c-fill-order.rst).
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.10
route_globally -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_slack "After routing the repaired design again"

# Repair setup and hold on the final routes in functional mode. The full route read 70 ps worse than the first
# repair's incremental routes. The placer is read in first, since the resizer legalizes each buffer that it adds.
# A BIST-mode repair here stopped the incremental router (GRT-0228), so BIST's last paths go to the ECO.
detailed_placement
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_hold
set_case_analysis 0 [get_ports scan_en]
repair_electrical
detailed_placement
route_globally -end_incremental
global_connect
estimate_parasitics -global_routing
report_slack "After repair on the final global routes"

# Patch the few hold endpoints that the repair leaves (RSZ-0064: one scan input at -12.7 ps on a trial), judged on
# the final global routes, since a patch made before the last electrical repair read +10.4 ps there and -4.5 ps after.
global_route -start_incremental
if {[llength [patch_hold [expr {$hold_patch_margin * 1e-12}] hold_patch]]} {
  detailed_placement
  route_globally -end_incremental
  global_connect
  estimate_parasitics -global_routing
  report_slack "After the hold patches"
} else {
  route_globally -end_incremental
}

# Repair antennas only where the technology's rules find some
set antenna_nets [check_antennas]
puts "Antenna violations after global routing: $antenna_nets"
if {$antenna_nets > 0} {
  repair_antennas
  check_placement -verbose
}

# Keep the globally routed design, from which detailed routing can start again
write_db $build/6_3_global_route.odb
