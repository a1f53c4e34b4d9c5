# Skyros-MCG synthesis clocks

# Give synthesis the clock periods only; the stages after it read the mode constraints
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]
