# Skyros-MCG clock crossings and asynchronous inputs

# Each crossing below is a synchronizer, or a word held stable under a synchronized request.
# Its bound is the faster clock's period, and it has no hold check.

# Bound clk to tck: BIST status into the TAP
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Bound tck to clk: BIST request and test control into the core
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

if {!$core_and_apb_related} {
  # Bound clk to pclk: APB responses and the interrupt
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

  # Bound pclk to clk: APB requests
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# Bound each reset by its domain's period and drop its hold and removal checks, since each asserts
# asynchronously. rst_n and presetn leave reset through a synchronizer, except in the scan modes,
# where the tester releases them between clock pulses.

# Bound rst_n, which reaches the core synchronizer, the ready gates and in scan modes every core reset
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound presetn, which reaches the APB synchronizer, through it the pready gate, and in scan modes every APB reset
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Bound trst_n, which resets the TAP directly. The TAP leaves reset in Test-Logic-Reset and stays
# there while TMS is high, so the edge that first sees the release does not matter.
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
