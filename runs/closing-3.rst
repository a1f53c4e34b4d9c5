Third closing run
=================

The third closing run rebuilt the block from a clean clone with ``build/`` an empty folder, on this machine (15
cores; 8 flow threads, 12 for detailed routing, sign-off with ``-j 8``), in two makes:

1. ``make route`` at commit ee86cb2 (the flow of the second closing run, runs/closing-2.rst), from the empty build
   to the routed database;
2. ``make signoff SIGNOFF_ARGS=--record`` at commit 0feb63b in the same build. By the content checksums only the
   ECO, whose scripts had changed, and what follows it were redone: the final views, sign-off, the own checks and
   the hand-off views.

The one change of the flow since the second closing run is in the ECO: it now times the routed database at TT on
its own extraction and gives each clock leaf with a pin over 54 ps a second buffer near its far registers, then
routes the changed nets again (runs/flow-eco.rst, section "Clock leaf splits"; design review row C14). The second
commit also removed the pending row of the clock pin slew. The RTL is that of release 1.0.

Stage times
-----------

=========================================== ========== =====================================================
stage                                       minutes    result
=========================================== ========== =====================================================
synthesis                                   2.9        43,048 cells
floorplan, scan swap, power grid            0.3        54.59% of the frozen core
global placement                            7.3
placement and repair                        3.7
scan stitching                              0.1        16 chains of 632 or 633 flops
clock trees and repair (three modes)        14.8
global routing and repair                   10.9       no overflow
detailed routing and fill                   41.3       0 markers
ECO (extraction, slew at TT, ECO)           28.5       45 threshold swaps, 1 leaf split, 3 nets routed again
final views and GDS                         2.3
sign-off (-j 8)                             19.4       SIGNOFF PASS, 28 passed
own checks and hand-off views               10.9       all pass
=========================================== ========== =====================================================

The first make ran from 02:53:28 to 04:14:48 (81 min). A copy of the previous build was running the ECO trial and
a sign-off run beside it meanwhile, so its global placement, tree and detailed routing took longer than in the
second closing run (4.5, 11.8 and 30.4 min there). Its detailed router's log equals the second closing run's in
every violation count, wire length and via count. The second make ran from 04:30:36 to 05:31:45 (61 min, status 0); sign-off's verdict came at 05:20:50.

The ECO listed one leaf over 54 ps at TT, ``clknet_1_0__leaf_u_account.entry[57].count_clock`` (66.8 ps), and gave
10 of its 14 registers a copy of its ``BUFx24`` (``clock_slew_split_1``). No hold patch was needed (hold with
``scan_en`` free +7.75 ps, setup +5.5 ps on the extracted parasitics of the unchanged nets). The detailed router
left 40 markers after its first pass over the die, 1 after the second and none after the third (17 min, 22.7 GB
peak), and changed the wires of no net besides the three routed again.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS skyros_mcg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every check that applies passed. Not applicable: lock (the clone holds no locked limits beside it; the same
check in the project's own checkout, ``signoff run --only lock``, passed 2 of 2 items against the locked limits),
frozen (the configuration freezes nothing), antenna (the kit has no antenna rules), levels (no hardened block),
faults (no fault listed) and record (18 figures written to runs/signoff.csv, not compared).

================================ ============================== ==============================
item                             second closing run             third closing run
================================ ============================== ==============================
setup, func and capture SS       +5.5 ps                        +5.5 ps
setup, BIST SS                   +9.2 ps                        +9.2 ps
hold, worst of all modes         +3.6 ps (shift, FF)            +3.6 ps (shift, FF)
clock skew (sign-off figure)     47.1 ps                        47.1 ps
port registers from the mean     19.3 ps                        19.3 ps
clock pin slew at TT             66.8 ps, 6 pins (open)         51.2 ps, none over 60 ps
slew, capacitance, fanout        met                            met
IR drop (sign-off figure)        1.80%                          1.80%
power                            116.5 mW                       116.5 mW
placed cells                     53,575                         53,576
wire length                      421,250 um                     421,273 um
SLVT share (own targets check)   10.27%                         10.27% (5,504 of 53,576)
================================ ============================== ==============================

The worst clock pin slew is now ``u_account.entry[67].handle[18]`` at 51.2 ps in functional, shift and capture
mode and 46.8 ps in BIST mode; the split leaf's registers read 12.3 to 21.8 ps (read on the same database in a
copy of the previous build, runs/flow-eco.rst). Sign-off's longest check took 1,163 s.

The own checks passed on the closing database: scan shift through all 16 chains (632 or 633 flops, 3 lockup
latches), four-state reset on the RTL and the routed netlist, targets (54.59% of the frozen core, SLVT 10.27%),
the IR restatement (2.247% at 1.25 times the power, against 3%) and BIST through the TAP on the routed netlist
(2,566 cycles in BIST mode, fail bits 000). All 24 standalone SDC read-backs matched sign-off's setup and hold
figures with equal endpoint counts. The GDS is 84.2 MiB.

All slacks, the power and the IR drop rest on the macros' typical-only views, so they are estimates. The figures
are recorded in runs/signoff.csv.

One make from an empty build
----------------------------

Since the closing run above came in two makes, the whole chain then ran once more as one: ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit 1d41d16 (the flow of 0feb63b; the commits between change only
records and documents) with ``build/`` an empty folder. It ended with status 0 after 6,574 s (05:30:31 to
07:20:05), sign-off's verdict at 07:11:22, 1 h 41 min from the start:

.. code-block:: text

   SIGNOFF PASS skyros_mcg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

=========================================== ========== =====================================================
stage                                       minutes    result
=========================================== ========== =====================================================
synthesis                                   2.4        43,048 cells
floorplan, scan swap, power grid            0.3
global placement                            5.1
placement and repair                        2.7
scan stitching                              0.1
clock trees and repair (three modes)        12.5
global routing and repair                   9.1        no overflow
detailed routing and fill                   25.1       0 markers
ECO                                         24.8       1 leaf split, 3 nets routed again, 0 markers
final views, GDS and bump feed points       2.1
sign-off (-j 8)                             16.6       SIGNOFF PASS, 28 passed
own checks and hand-off views               8.7        all pass; 24 of 24 SDC read-backs match
=========================================== ========== =====================================================

The release run of release 1.1 shared the machine for the first 27 minutes. The 18 figures that this run wrote to
runs/signoff.csv equal those committed from the closing run above, and its detailed router and ECO logs give the
same marker counts (40, 1 and 0 in the ECO's route).

