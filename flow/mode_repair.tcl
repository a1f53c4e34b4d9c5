# Skyros-MCG repair in the test modes

source flow/late_settings.tcl
set mode $::env(REPAIR_MODE)
set stage_in $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)

# Read one mode's constraints alone, since a second SDC read into a session keeps the first one's exceptions
read_db $build/$stage_in
read_corner_libraries
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# Free scan_en in shift mode. Held at 1, it holds each clock gate's test enable, and the timer then passes no
# clock edge through the gate, so the gated registers' hold paths would go unrepaired.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
estimate_parasitics -placement

puts "Mode $mode before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $build/[file rootname $stage_out]_hold_before.txt

# Repair setup too in BIST mode, which runs at the functional period; shift mode runs at 100 MHz
if {$mode eq "bist"} {
  repair_timing -setup -repair_tns 100 -skip_last_gasp
}
repair_hold

# In shift mode clk and pclk run in phase, so the APB crossings between them are timed for hold. On a trial their
# hold fell by up to 16 ps from this stage's estimate to sign-off (-4.5 ps at FF on apb_req_wdata[0]), so these
# paths are patched up to a wider margin. Their functional bound has some 450 ps to spare.
if {$mode eq "shift"} {
  patch_hold [expr {$shift_crossing_hold_margin * 1e-12}] shift_crossing_hold 1
  unset_case_analysis [get_ports scan_en]
}

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
puts "Mode $mode after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $build/[file rootname $stage_out]_setup_after.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $build/[file rootname $stage_out]_hold_after.txt
report_design_area

write_db $build/$stage_out
