# Skyros-MCG memory BIST mode

set clk_period 909
set pclk_period 5000
set tck_period 20000
set core_and_apb_related 0

source constraints/clocks.sdc

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Hold the scan test mode off at its named buffer
set_case_analysis 0 [get_pins u_scan_mode_buf.u_cell/Y]

# Switch the macro inputs to the BIST sequencer at the BIST mode buffer
set_case_analysis 1 [get_pins u_bist_mode_buf.u_cell/Y]

source constraints/ports.sdc

# Leave the scan ports untimed, since they reach only scan inputs, deselected while scan_en is 0
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

source constraints/crossings.sdc
