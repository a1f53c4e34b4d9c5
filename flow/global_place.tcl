# Skyros-MCG global placement

source flow/flow_settings.tcl
read_db $build/4_power_grid.odb
read_slow_libraries
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Buffer the ports. buffer_ports skips scan_en, which case analysis holds, so it gets its own buffer.
buffer_ports -inputs -outputs
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$scan_enable getName] -buffer_name scan_en_port_buffer

set_routing_layers -signal $route_layer_min-$route_layer_max
global_placement -density $place_density -timing_driven -routability_driven

# Connect the supplies of the buffers that timing-driven placement added
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/5_1_global_place.odb
