Release 1.4
===========

Release 1.4 is revision B on new base layers: release 1.3's function in the RTL itself, with ``ID[23:16]`` 0x03 and
IDCODE 0x2534D001, and each of the 22 memory clock pins behind its own clock gate in its memory wrapper. The
outline, pins, port budgets and test procedures are release 1.3's. All slacks, the power and the IR drop rest on
the macros' typical-only views, so they are estimates.

Release 1.4 was first built and signed off at commit 2d03d0f (its first build, below), with 83.6 ps of clock skew
against about 50 ps aimed at, and setup and hold margins below release 1.3's. The ECO then gained a clock balance
on the routed wires, a setup target and a hold pass after it (runs/flow-eco.rst, section "Clock balance, setup
target and the hold pass"). This record is of the build with them, which is release 1.4; the first build's figures
stand beside it below.

How the build was made
----------------------

Two builds, each with 8 threads (detailed routing 12) and ``signoff`` at ``-j 8``:

- The record build, in a worktree of its own: the first build's folder (the record build of b1d6112, made again by
  one ``make signoff`` in a clean clone at 1691bea with the same netlist and DEF), copied, since the ECO changes
  alter no input of the stages before it. The ECO of commit c30f0ec ran from 03:35 to 04:01 UTC (26 minutes),
  the hold pass of commit 024cc36 from 04:17 to 04:40 (23 minutes, with its extraction; a first start at fad7b47
  stopped on a script error, an index read as octal, which 024cc36 fixes), the final views and
  records in 2, and ``make signoff SIGNOFF_ARGS=--record JOBS=8`` at 024cc36 from 04:42 to 05:05: sign-off 15
  minutes, own checks and hand-off views 8.
- The release rebuild, in a clean clone at commit 10eac38 beside the folder that holds the locked limits: one
  ``make signoff JOBS=8`` from 05:08:26 to 07:16:04 UTC, 2 h 8 min, exit 0. Synthesis to stitching took 9
  minutes, the clock trees 10, global routing 13, detailed routing 21, the ECO 24, the hold pass 21, final views
  and records 2, sign-off 19 and own checks and hand-off views 9. Commit 10eac38 adds the record build's run table and base-layer digest to
  024cc36 and changes no stage input.

The release rebuild's sign-off read::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS skyros_mcg: 30 passed; not applicable: frozen, antenna, levels, faults

The release run, ``signoff run signoff/skyros_mcg.toml --release -j 8`` (with an output folder of its own), read
the same clean-clone build at commit a206e17, which adds only this record and other documents to 10eac38, from
07:18:40 to 07:35:36 UTC::

    SIGNOFF PASS skyros_mcg: 30 passed; not applicable: frozen, antenna, levels, faults

Tag ``v1.4`` is commit a206e17 (it was 2d03d0f, the first build's release commit).

The rebuild's figures equal the record build's (setup +10.911 ps, hold +7.567 ps, power 71.121 mW, wire 427,650
um). Its final netlist and DEF are byte-equal to the record build's; the two GDS files are of one size and differ
only in the dates of the library header and the 198 structure headers. The base-layer digest, spare inventory and
chain description equal the committed ones. Every own check passed on the rebuilt database: scan shift, four-state
reset of the RTL and the netlist, targets, IR restatement, BIST through the TAP, spares and clock leaves.

The changes since the first build
---------------------------------

The first build's tail of late register clock pins was a few leaves: ``u_account.entry[1].pending`` behind an RVT
x1 clock gate that drove 14 um of wire (94 ps in the gate), two leaves on the north-edge split net
``clock_split_14`` behind trim buffers that the tree stage had added on estimates, and the leaves of the split net
``clock_split_13``; the early tail was the gated branches of the sub-pool limit and handle registers. The ECO now
balances the tree on its extraction before its useful-skew moves, within 50 ps around the median; runs its useful
skew while setup is under 10 ps, within that window, and swaps the registers that launch the paths still under it
to SLVT; and patches hold to 7.5 ps. A hold pass after it extracts the ECO's routed database and patches hold again
on those wires (design review rows K2 to K4).

The routed flow
---------------

=========================================  ==========  ==========
point                                      setup (ps)  hold (ps)
=========================================  ==========  ==========
ECO, extracted, before any change          -18.2       -5.8
after 101 threshold swaps, 3 leaf splits   -18.2       -5.8
after the clock balance                    -18.2       -7.4
after the useful skew and 3 flop swaps     +10.7       -7.4
after the hold patches (ECO's timing)      +12.2       +6.0
hold pass, extracted, before any change    +10.9       +0.3
after 14 hold patches                      +10.9       +7.6
=========================================  ==========  ==========

Setup at the slow corner, hold at the fast one, functional mode (hold with ``scan_en`` free). The stages up to the
router are the first build's (its table below). The ECO's own timing after its patches reads the changed nets
without their new wires, which is why the hold pass's extraction read less; the final stage and sign-off read the
last row. The balance took 5 trim buffers out, gave one clock gate the SLVT flavour, moved 4 leaves up a level and
put 70 trim buffers in; the useful skew took 2 trim buffers out and put 10 in; three launching registers
(``u_meter.p2_rate[8]``, ``p2_rate[9]``, ``up_base_occupancy[0]``) took the SLVT flavour; 67 delay cells patched
hold at register pins and 3 at macro pins. The ECO swapped 107 cells' threshold, added 153 cells and removed 7, and
routed 232 nets again; the hold pass added 14 delay cells and routed 14 nets again. Detailed routing read 0
violations after each.

Sign-off
--------

The record build's sign-off read::

    FAIL  rebuilt      3 of 4 items passed, 0 s
            fail doc/base_layers.txt: differs from build/flow/base_layers.txt
    SIGNOFF FAIL skyros_mcg (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna,
    levels, faults, record

Every other check passed. ``rebuilt`` failed as it must: the committed digest was the first build's, and the ECO
added and removed cells. Commit 10eac38 takes this build's digest and run table; the spare inventory and the chain
description were unchanged. The release rebuild and the release run above are at and after that commit.

======================================  ======================  ======================  ======================
figure                                  release 1.3             release 1.4, first      release 1.4
======================================  ======================  ======================  ======================
power at the workload                   116.54 mW               71.10 mW                71.12 mW
with the bus pins' 3.2 mW estimate      119.7 mW                74.30 mW                74.32 mW
macro group                             90.82 mW                45.51 mW                45.51 mW
clock group                             9.32 mW                 8.96 mW                 8.97 mW
sequential, combinational               8.64, 7.76 mW           8.64, 8.00 mW           8.64, 8.00 mW
internal, switching, leakage            81.57, 9.19, 1.78 mW    36.42, 8.89, 1.78 mW    36.44, 8.89, 1.79 mW
setup at SS, func and capture           +8.7 ps                 +5.4 ps                 +10.9 ps
setup at SS, BIST                       +22.8 ps                +5.4 ps                 +10.9 ps
hold at FF, worst of all modes          +6.9 ps                 +3.0 ps                 +7.6 ps
clock skew (sign-off's figure)          44.0 ps                 83.6 ps                 54.3 ps
port registers from the mean arrival    12.0 ps                 38.0 ps                 26.1 ps (limit 45.5)
clock pin slew at TT                    52.7 ps                 49.6 ps                 49.3 ps
IR drop at the workload                 1.80%                   1.63%                   1.69%
IR drop at 1.25 x that power            2.25%                   2.04%                   2.11%
cells synthesized, placed               43,048, 55,247          42,914, 55,951          42,914, 56,096
wire length                             423,952 um              427,334 um              427,650 um
SLVT share of instances                 10.53%                  10.73%                  10.84%
utilization at the floorplan            54.59%                  54.49%                  54.49%
======================================  ======================  ======================  ======================

Release 1.3's column is release 1.2's release level as rebuilt for release 1.3 (runs/rebuild-1.3.rst) and its
power baseline. The worst setup path at SS is the same in all three modes that time it at the core clock:
``u_meter.up_base_occupancy[0]`` to ``u_account.pool_last[1]``, as in the first build, now +10.9 ps. Hold is +7.6
ps at FF in every mode, +20.7 ps at SS. The power breakdown with the memory clock pins' cycles, from this build's
sign-off run, is in runs/release-1.4-power.rst (generated by ``make power-record``); the 72 more trim buffers add
0.01 mW to the clock group.

Function and test on the gated RTL, from the same sign-off run: the twelve runs pass (1,000 events per 1,000
cycles, verdict latency 9 cycles, BIST 2,681 cycles) in 15.0 s of RTL simulation; the directed cases pass;
coverage 99.1% of lines and 98.7% of branches; mutants 93.3% (28 of 30, two others shown equivalent) and 95% in
control (19 of 20); gate-level simulation on the final netlist passes. The three survivors are listed in the
README; the two of revision B (state bank 0's read gate enable held at 1, state bank 1's write enable held at 1
outside BIST) are caught by the wrapper bench (``make check-memory-gates-bad``), which sign-off's figure does not
count. Own checks on the record build's database: scan shift through 16 chains of 632 to 633 flops (3 lockup
latches), four-state reset of the RTL and the netlist, targets (SLVT 10.84%), IR restatement (2.11% at 1.25 x the
power, limit 3%), BIST through the TAP on the final netlist (IDCODE 2534d001, no fail bits, 2,566 cycles in BIST
mode), spare reach (worst 13.9 um, every kind within 15 um of all 54,458 logic cells) and clock leaves (below).

The clock tree
--------------

The tree holds 2,324 ``clk`` buffers (1,177 BUFx12f, 303 BUFx16f, 152 BUFx24, 692 BUFx4f trims), 396 register
clock gates and the 22 memory gates, for 10,207 register clock pins and 22 macro pins: 1,065 leaves of 9.6
registers on average. The own clock leaf check on the final database finds no leaf over 15 um from the centre of
its registers (2 over 10 um, worst 11.0 um), and no clock gate over 15 um from the centre of every sink below it
(worst 13.8 um). Clock pin slew at TT is 49.3 ps at worst, and the port registers lie within 26.1 ps of the mean
arrival, against 45.5 ps.

Sign-off's skew figure is the spread of the ``clk`` register clock pins' latency at SS (macro pins are not in it):
54.3 ps, from 307.2 ps (``u_account.entry[54].pool[3]``) to 361.5 ps (``u_account.p2_read_data[6]``), 309.0 to
353.3 ps from the 1st to the 99th percentile, median 325.8 ps, read from the run's timing report. The first build
spread from 303.9 to 387.5 ps (306.4 to 359.8 ps). The balance alone gave 49.7 ps (307.2 to 356.9 ps) in the build
of commit fea9cc3; the useful skew that the setup target allows put trim buffers ahead of capturing leaves, which
the window check reads without their new wire, and made the latest pin 4.6 ps later. The skew is thus near the
50 ps aimed at, 4.3 ps over it; a window a few ps narrower for the useful skew alone is the next step, not run.

The first build
---------------

The first build (the record build of commit b1d6112, made again by one ``make signoff`` in a clean clone at
1691bea, and released by ``--release`` at 2d03d0f, all passing) had the tree fix below and the ECO before the
changes above. Its figures are the middle column of the table above.

The tree fix
~~~~~~~~~~~~

The first layout (runs/revision-b-layout.rst) missed sign-off on one hold endpoint in BIST mode, because the tree
stage treated the memory clock gates as loads of the long branches that it splits, so one split buffer carried
only gates and clocked the counter banks' macros up to 77 ps after their registers at FF. The gates now join the
tree after the splits (``flow/clock_tree.tcl``), on the input net of the leaf buffer of the nearest register that
shared their clock net, which after the splits is a split buffer's output net. Each gate then takes a leaf
buffer's place at the same level as the leaves around it. The ECO also patches hold at macro pins in BIST mode
(``flow/eco.tcl``), with each delay cell checked against the pin's functional setup as well, and patches register
pins where BIST-mode hold fails. In this build the BIST-mode patches found nothing to do: the BIST address into
counter bank 0, the first layout's miss, kept its hold without them.

The memory gate table at placement and after the tree is in runs/memory-gates.rst: 18 exact enables and 4
registered, the worst exact enable +63.8 ps at SS at the gate after the tree, every pin's slew 45.1 to 46.5 ps.

The first build's routed flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ==========  ==========
point                                      setup (ps)  hold (ps)
=========================================  ==========  ==========
detailed placement                         -20.6       --
after the tree's repair, estimated         -35.3       +9.7
every net routed again                     -120.4      -29.5
after the repair on the final routes       -34.2       +3.2
ECO, extracted, before any change          -18.2       -5.8
after 101 threshold swaps                  -18.2       -5.8
after 3 leaf splits and the useful skew    +5.4        -5.8
after the hold patches                     +5.4        +3.4
=========================================  ==========  ==========

Setup at the slow corner, hold at the fast one, functional mode (hold with ``scan_en`` free). The failing setup
paths at global routing were the P3 charge fit (``u_meter.p2_rate`` to ``p3_product_low``): their launching leaf had
a trim buffer ahead of it, which the ECO's useful skew took out (``clock_trim_262``, with ``clock_trim_330`` and
``clock_trim_618`` on two other launching leaves), and four capturing leaves got a trim buffer. Three clock leaves
had a sink over 54 ps of slew at TT on the ECO's extraction (worst 98.8 ps, ``clknet_leaf_53_clk_regs``) and each
got a second buffer near its far sinks. Ten delay cells patched hold at register pins and one at a macro pin (state
bank 2's write address). The ECO swapped 103 cells' threshold, added 18 cells and removed 3, and routed 30 nets
again; detailed routing then read 0 violations. Routing, DRC and LVS pass at sign-off.

Open
----

- Clock skew 54.3 ps, 4.3 ps over the 50 ps aimed at (above).
- The state banks' read gates take the registered superset; their exact enables (about 3.8 mW less) were not
  timed (runs/memory-gates.rst).
- The per-gate subtrees of the register clock gates were not changed (runs/revision-b-layout.rst).
- Sign-off's power leaves out about 3.2 mW on the macros' address and data pins; both figures are given.
