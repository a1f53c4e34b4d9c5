# Skyros-MCG global routing and the repairs on its parasitics

source flow/late_settings.tcl
read_db $build/6_2_cts.odb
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

# Route the global nets; overflow stops the stage, since detailed routing a congested design only hides it.
# The resistance-aware router keeps long repeater hops straight: without it a full route sent a 96 um hop 218 um
# over six layers (+54 ps), which placement and the tree repair had not seen (runs/wire-trial.rst).
proc route_globally {args} {
  global build
  if {[catch {global_route {*}$args -resistance_aware -congestion_report_file $build/6_3_congestion.rpt} message]} {
    write_db $build/6_3_global_route_failed.odb
    error "global routing left overflow, see $build/6_3_congestion.rpt: $message"
  }
}

# Keep signals on M2 to M7 over M1 pins, and the clocks on M4 and up
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_clock_layer_min-$route_layer_max
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Take the tree's non-default rules off its nets: with them, incremental routing during timing repair stopped
# on a gated branch's root net (GRT-0183, heap underflow during 3D maze routing)
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Took the non-default rule off $ndr_nets clock nets"

# Route globally
route_globally -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_slack "After global routing"

# Repair on the global routes, the electrical repair with the test controls released as after the tree, and
# timing repair with scan_en free, for the shift paths' hold. The timing repair keeps the repeaters: on an
# incremental route it took one out of the 180 um P3 charge-fit net from p2_rate, which then read 168 ps later
# once every net was routed again.
repair_electrical
global_route -start_incremental
detailed_placement
route_globally -end_incremental

estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_hold

# Repair BIST mode too, whose constraints differ from the functional ones only in the BIST mode buffer's value
set_case_analysis 1 [get_pins u_bist_mode_buf.u_cell/Y]
repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_buffer_removal
repair_hold
set_case_analysis 0 [get_pins u_bist_mode_buf.u_cell/Y]
set_case_analysis 0 [get_ports scan_en]

# End the incremental routing and keep the repaired placement. After about 600 hold and 480 slew buffers the
# incremental router left overflow (GRT-0116) that a full route of the same placement clears, so the next step
# (flow/route_final.tcl) routes every net again, in a run of its own, and repairs on those routes.
global_route -end_incremental -allow_congestion -resistance_aware

# Repair slew again on placement estimates, since the hold repair's delay cells can drive long wires. Run under the
# incremental router, this repair stopped it on the kept-adder RTL (GRT-0183, heap underflow during 3D maze
# routing); the next step repairs slew once more on the final routes.
estimate_parasitics -placement
repair_electrical
detailed_placement
global_connect
write_db $build/6_3_global_route_repaired.odb
