Release 1.4
===========

Release 1.4 is revision B on new base layers: release 1.3's function in the RTL itself, with ``ID[23:16]`` 0x03 and
IDCODE 0x2534D001, and each of the 22 memory clock pins behind its own clock gate in its memory wrapper. The
outline, pins, port budgets and test procedures are release 1.3's. All slacks, the power and the IR drop rest on
the macros' typical-only views, so they are estimates.

How the build was made
----------------------

Two builds from an empty ``build/``, each with 8 threads (detailed routing 12) and ``signoff`` at ``-j 8``:

- The record build, in the working checkout: ``make scan-stitch`` at commit f97fe0a from 21:05 UTC, then ``make
  signoff SIGNOFF_ARGS=--record JOBS=8`` at b1d6112 from 21:14. Commit b1d6112 changes only the tree stage and the
  ECO (below), which the first make had not reached, so every stage ran on b1d6112's inputs. Synthesis to
  stitching took 9 minutes, the clock trees 15, global routing 12, detailed routing 21, the ECO 21, final views
  and records 2, sign-off 15 (22:25 to 22:40), own checks and hand-off views 8: 1 h 43 min in all.
- The release rebuild, in a clean clone at commit 1691bea beside the folder that holds the locked limits: one
  ``make signoff JOBS=8`` from 22:50:34 to 00:37:20 UTC, 1 h 47 min, exit 0. Synthesis to stitching took 9
  minutes, the clock trees 11, global routing 16, detailed routing 23, the ECO 22, final views and records 2,
  sign-off 16 and own checks and hand-off views 8. Commit 1691bea adds the record build's run table and
  base-layer digest to b1d6112 and changes no stage input.

The release rebuild's sign-off read::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS skyros_mcg: 30 passed; not applicable: frozen, antenna, levels, faults

The release run, ``signoff run signoff/skyros_mcg.toml --release -j 8`` (with an output folder of its own), read
the same clean-clone build at commit 2d03d0f, which adds only this record and other documents to 1691bea, from
00:47:06 to 01:04:21 UTC::

    SIGNOFF PASS skyros_mcg: 30 passed; not applicable: frozen, antenna, levels, faults

Tag ``v1.4`` is commit 2d03d0f. The rebuild's figures equal the record build's (setup +5.358 ps, hold +2.963 ps,
power 71.10 mW, wire 427,334 um). Its final netlist and DEF are byte-equal to the record build's; the two GDS files
are of one size and differ only in the dates of their 198 library and structure headers. The base-layer digest,
spare inventory and chain description equal the committed ones. Every own check passed on the rebuilt database: scan
shift, four-state reset of the RTL and the netlist, targets, IR restatement, BIST through the TAP, spares and clock
leaves.

The tree fix
------------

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

The routed flow
---------------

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

Sign-off
--------

The record build's sign-off read::

    FAIL  rebuilt      3 of 4 items passed, 0 s
            fail doc/base_layers.txt: differs from build/flow/base_layers.txt
    SIGNOFF FAIL skyros_mcg (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna,
    levels, faults, record

Every other check passed. ``rebuilt`` failed as it must: the committed digest was the first layout's, and the tree
fix moved cells. Commit 1691bea takes this build's digest and run table; the spare inventory and the chain
description were unchanged. The release rebuild and the release run above are at and after that commit.

======================================  ======================  ======================  ======================
figure                                  release 1.3             revision B, first       release 1.4
======================================  ======================  ======================  ======================
power at the workload                   116.54 mW               71.22 mW                71.10 mW
with the bus pins' 3.2 mW estimate      119.7 mW                74.42 mW                74.30 mW
macro group                             90.82 mW                45.51 mW                45.51 mW
clock group                             9.32 mW                 9.02 mW                 8.96 mW
sequential, combinational               8.64, 7.76 mW           8.62, 8.07 mW           8.64, 8.00 mW
internal, switching, leakage            81.57, 9.19, 1.78 mW    36.48, 8.95, 1.78 mW    36.42, 8.89, 1.78 mW
setup at SS, func and capture           +8.7 ps                 +6.0 ps                 +5.4 ps
setup at SS, BIST                       +22.8 ps                +6.0 ps                 +5.4 ps
hold at FF, worst of all modes          +6.9 ps                 -3.6 ps (BIST)          +3.0 ps
clock skew (sign-off's figure)          44.0 ps                 105.2 ps                83.6 ps
port registers from the mean arrival    12.0 ps                 29.6 ps                 38.0 ps (limit 45.5)
clock pin slew at TT                    52.7 ps                 52.6 ps                 49.6 ps
IR drop at the workload                 1.80%                   1.70%                   1.63%
IR drop at 1.25 x that power            2.25%                   2.12%                   2.04%
cells synthesized, placed               43,048, 55,247          42,914, 55,854          42,914, 55,951
wire length                             423,952 um              429,357 um              427,334 um
SLVT share of instances                 10.53%                  10.96%                  10.73%
utilization at the floorplan            54.59%                  54.49%                  54.49%
======================================  ======================  ======================  ======================

Release 1.3's column is release 1.2's release level as rebuilt for release 1.3 (runs/rebuild-1.3.rst) and its
power baseline; the first layout's is runs/revision-b-layout.rst. The worst setup path at SS is the same in all
three modes that time it at the core clock: ``u_meter.up_base_occupancy[0]`` to ``u_account.pool_last[1]``. The
worst hold at FF is a scan path, ``u_meter.up_refill[17]`` to the scan input of ``up_refill_after[16]``, in every
mode; at SS hold is +22.8 ps. The power breakdown with the memory clock pins' cycles, from this build's sign-off
run, is in runs/release-1.4-power.rst (generated by ``make power-record``).

Function and test on the gated RTL, from the same sign-off run: the twelve runs pass (1,000 events per 1,000
cycles, verdict latency 9 cycles, BIST 2,681 cycles) in 15.9 s of RTL simulation; the directed cases pass;
coverage 99.1% of lines and 98.7% of branches; mutants 93.3% (28 of 30, two others shown equivalent) and 95% in
control (19 of 20); gate-level simulation on the final netlist passes. The three survivors are listed in the
README; the two of revision B (state bank 0's read gate enable held at 1, state bank 1's write enable held at 1
outside BIST) are caught by the wrapper bench (``make check-memory-gates-bad``), which sign-off's figure does not
count. Own checks on the record build's database: scan shift through 16 chains of 632 to 633 flops (3 lockup
latches), four-state reset of the RTL and the netlist, targets (SLVT 10.73%), IR restatement (2.04% at 1.25 x the
power, limit 3%), BIST through the TAP on the final netlist (IDCODE 2534d001, no fail bits, 2,566 cycles in BIST
mode), spare reach (worst 13.9 um, every kind within 15 um of all 54,313 logic cells) and clock leaves (below).

The clock tree
--------------

The tree holds 2,252 ``clk`` buffers (1,177 BUFx12f, 303 BUFx16f, 152 BUFx24, 620 BUFx4f trims), 396 register
clock gates and the 22 memory gates, for 10,207 register clock pins and 22 macro pins: 1,065 leaves of 9.6
registers on average. The own clock leaf check on the final database finds no leaf over 15 um from the centre of
its registers (2 over 10 um, worst 11.0 um), and no clock gate over 15 um from the centre of every sink below it
(worst 13.8 um). Clock pin slew at TT is 49.6 ps at worst, and the port registers lie within 38.0 ps of the mean
arrival, against 45.5 ps.

Sign-off's skew figure is 83.6 ps, against about 50 ps aimed at. Read with OpenSTA from sign-off's SS extraction on
the final database, by a script outside the project's checks, the 10,066 ``clk`` clock pins arrive between 327.5 and
414.9 ps (source latency included), 330.5 to 386.5 ps from the 1st to the 99th percentile, median 349.3 ps. Both
tails are a few leaves:

- Late: state banks 1 and 2 (their four pins at 400.0 to 411.0 ps), the two leaves beside them
  (``clkbuf_leaf_46`` and ``_47``, 24 registers each, about 401 ps), and the gated pair
  ``u_account.entry[1].pending`` (410 to 415 ps). Leaf 46 is reached through ``clkbuf_4_7__f`` (36.6 ps),
  ``clock_split_14`` (41.9 ps) and a trim buffer (15.1 ps) that the tree stage added on estimated parasitics, where
  the leaf read early; on routed wires the north-edge branch is slow, and the trim makes it slower.
- Early: 158 leaves (813 sinks) below 335 ps, mostly the gated branches of ``u_account``'s limit and entry
  registers, at 327 to 330 ps.

The tree stage trims leaves on placement estimates, and nothing balances the tree again on routed wires: the ECO
moves clock only for failing setup paths. Bringing the spread near 50 ps needs a balance on extracted parasitics
(trim buffers out of late leaves, into early ones, each guarded by the paths on both sides) and a faster feed for
the north-edge branch that carries the state banks' gates. Neither is in this release.

Open
----

- Clock skew 83.6 ps, against about 50 ps (above).
- Setup +5.4 ps at SS and hold +3.0 ps at FF, below release 1.3's +9.3 and +6.8 ps, which were aimed at. Hold at FF
  sits at the ECO's 3 ps floor, on a scan path; the useful skew stops once setup is met.
- The state banks' read gates take the registered superset; their exact enables (about 3.8 mW less) were not
  timed (runs/memory-gates.rst).
- The per-gate subtrees of the register clock gates were not changed (runs/revision-b-layout.rst).
- Sign-off's power leaves out about 3.2 mW on the macros' address and data pins; both figures are given.
