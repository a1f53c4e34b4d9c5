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

Hold buffers are not in these counts, since they come after the clock tree. They are estimated from two sources. The
macros' inputs need 50 ps of hold at every corner: the 904 macro input pins (addresses, enables and write data of the
12 macros) at about three buffers a pin give about 2,700. Scan shift along placement-ordered chains needs about 0.28
hold buffers a flop on this kit, which gives about 2,750 for the 9,800 flops of the chosen depth. The estimate is
therefore about 5,450 hold buffers, with an uncertainty of about 2,000 either way.

=============== ================= ==================== ==============
depth           synthesized       with hold estimate   from 50,000
=============== ================= ==================== ==============
64              38,065            43,500               -6,500
88              43,450 (interp.)  48,900               -1,100
92              44,350 (interp.)  49,800               -200
96              45,245            50,700               +700
=============== ================= ==================== ==============

Depth 92 comes nearest 50,000 and is the parameter's default from this run on. The planned size of about 50,000
cells stands, so the plan's figure is not corrected. The directed cases take the depth from one constant in their
generator and were regenerated for 92.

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
