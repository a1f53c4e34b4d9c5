# Skyros-MCG parasitics for the timing ECO

source flow/late_settings.tcl
read_db $build/6_3_route.odb

# Extract the routed wires into a SPEF only. The extractor rewrites the wires of the database in memory and drops
# the detailed router's patches, so this run never writes a database and the ECO reads the routed one afresh.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_4_eco.spef
puts "ECO: parasitics written to $build/6_4_eco.spef"
