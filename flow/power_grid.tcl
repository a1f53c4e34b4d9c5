# Skyros-MCG power grid

source flow/flow_settings.tcl
read_db $build/3_scan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9 that carries the bumps.
# M8 and M9 straps each cover a third of the area for each rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 4.8 -offset 0.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 4.8 -offset 0.8

# Connect the layers. Above M6 the default via arrays break the cut spacing rules, so their pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Give each macro its own M5 to M7 straps, from its M4 supply pins up to the M8 mesh.
# A FIFO macro draws as much as a state bank from a quarter of the area, and the core pitches left it one M7 strap
# and three M6 crossings for each rail, so the macro's M6 and M7 straps are at 2.7 um. The M6 offset keeps the
# top strap inside the FIFO macros, where pdngen would otherwise drop its vias.
define_pdn_grid -name macros -macro -cells {fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch {0.08 0.08}

pdngen

write_db $build/4_power_grid.odb
