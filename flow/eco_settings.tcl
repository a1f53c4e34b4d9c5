# Skyros-MCG settings of the timing ECO (flow/eco_slew.tcl, flow/eco.tcl)

# The ECO gives a second leaf buffer to each leaf with a clock pin over this slew at TT (ps) on its extraction,
# 10% under sign-off's 60 ps. The global router keeps only the trees' upper nets on M4 and up and routes the
# leaves on M2 and M3 like signals; the second closing run left one gated leaf of 14 registers at 66.8 ps, with
# 2.4 kohm of wire and vias from its BUFx24 to the far registers and about 20 ps of Elmore delay.
set clock_slew_split_limit 54.0
# Sites kept free on each side of a cell that the ECO adds, so that its neighbours' pin access stays as routed
set eco_cell_padding 2
# Clock balance on the routed wires (flow/eco.tcl): a register leaf of clk whose latest clock pin arrives later
# than the median of all register clock pins plus clock_balance_late, or earlier than the median less
# clock_balance_early (ps at SS), is moved toward it. The window is 50 ps wide, the skew aimed at; on the release
# 1.4 database the median was 349.3 ps and the 1st and 99th percentiles 18.8 ps under and 35.2 ps over it.
set clock_balance_late 33.0
set clock_balance_early 17.0
# Leaves moved up a level at most: the timer sees each such connection without its wire until sign-off's extraction
set clock_balance_rehang 6
