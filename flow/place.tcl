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
