First synthesis and the table depth
===================================

The first synthesis of the full RTL counts the cells that set ``INFLIGHT_DEPTH``. Both runs used the project's
synthesis settings (``make synth``: OpenROAD-flow-scripts at the slow corner, LVT and RVT, flops mapped to DFFHQN,
macros as black boxes). The counts are Yosys's, from ``reports/.../synth_stat.txt`` of each run, and include the 12
macros and the buffers that synthesis adds.

=============== ========= ======= ============ ==========
depth           cells     flops   clock gates  buffers
=============== ========= ======= ============ ==========
64              38,065    8,261   286          2,938
96              45,245    9,966   414          3,621
=============== ========= ======= ============ ==========

The table costs about 224 cells an entry (7,180 cells over 32 entries), not the 130 that the plan assumed, because
each entry has its release compare, its part of the free-entry search and four clock gates.

The depth is set on the synthesized count alone. Hold buffers serve no function (they only delay short paths
after the clock tree), so they are not counted, and no cells are added to reach a size. The estimate of about 5,450
hold buffers that was once added to the counts above is dropped.

The current RTL was synthesized with ``make synth`` at depth 92, and once at depth 96 in a scratch copy whose
parameter default alone was changed. Both counts are Yosys's, from the ``synth_stat.txt`` of each run.

=============== ========= ======= ============ ==========
depth           cells     flops   clock gates  buffers
=============== ========= ======= ============ ==========
92              43,091    10,197  398          3,474
96              44,072    10,421  414          3,552
=============== ========= ======= ============ ==========

Four entries cost 981 cells, about 245 an entry. Depth 96 is the largest that the specification accepts, and it
still leaves the block about 6,000 cells short of 50,000. The planned size is therefore corrected to about 43,000
synthesized cells, and depth 92 stays the parameter's default, because the outline was frozen from its netlist at RTL
freeze. The directed cases take the depth from one constant in their generator and were generated for 92.

Placement at the two measured depths
------------------------------------

Both depths were placed with the same scripts (``make place``), at SS in functional mode with ideal clocks, 5% OCV
and 30 ps of uncertainty, with the SLVT flavour available to repair. These are estimates, because the macros have
only typical timing views.

=============== ============ ============== ========== =========
depth           WNS (ps)     TNS (ns)       SLVT       instances
=============== ============ ============== ========== =========
64              -11.3        -0.15          3.2%       43,090
96              -127.7       -45.4          3.6%       51,032
=============== ============ ============== ========== =========

The worst path at depth 96 starts at the configuration bank select in P1 (``u_config.p1_bank``), which fans out to
100 loads across the strip before the truncation compare, and the UP sub-pool loop and the counter update follow. The
larger table spreads the logic band, so the long wires of P1 grew. These paths are being shortened in the RTL.
