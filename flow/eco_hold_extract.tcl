# Skyros-MCG parasitics for the hold pass: the ECO's routed database extracted as flow/eco_extract.tcl extracts the
# routed one, in a run that writes no database

source flow/late_settings.tcl
read_db $build/6_4_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_5_eco_hold.spef
puts "Hold pass: parasitics written to $build/6_5_eco_hold.spef"
