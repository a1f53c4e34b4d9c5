Second closing run
==================

The second closing run rebuilt the block from a clean clone of commit f5f0b47 with ``build/`` an empty folder, by
``make signoff SIGNOFF_ARGS=--record`` (8 flow threads, 12 for detailed routing, sign-off with ``-j 8``), on this
machine (15 cores). The flow changes since the first closing run (runs/closing.rst) are: the ECO's separate
extraction and its place on the way to the final views (runs/flow-eco.rst), the scan enable's own buffer tree, the
leaves over 55 um cut at their gap, the tree's repair with 40 ps of setup margin, hold patches after the repair on
global routes and on the shift-mode clock crossings, and 35% of slew margin in the electrical repairs
(runs/flow-clock-tree.rst, design review rows C10 to C12). The RTL is that of release 1.0.

Stage times
-----------

=========================================== ========== =====================================================
stage                                       minutes    result
=========================================== ========== =====================================================
synthesis                                   2.3        43,048 cells
floorplan, scan swap, power grid            0.3        54.59% of the frozen core
global placement                            4.5
placement and repair                        2.3
scan stitching                              0.1        16 chains of 632 or 633 flops
clock trees and repair (three modes)        11.8       func +20.8 ps / hold +9.1 ps; shift hold +12.0 ps
global routing and repair                   9.6        -1.35 ps on one endpoint, hold +9.1 ps, no overflow
detailed routing and fill                   30.4       0 markers
ECO                                         4.6        35 threshold swaps: +5.5 ps, hold +7.7 ps (extracted)
final views and GDS                         2.3
sign-off (-j 8)                             26.4       FAIL, see below
=========================================== ========== =====================================================

From the start to sign-off's verdict: 1 h 34 min (23:51:47 to 01:26:11). The run was stopped during the own checks,
since the ECO was then changed (below).

The tree stage built the scan enable's tree (703 buffers for 10,514 loads, 144 repeaters taken out), split 15 last
branches with 37 buffers, drove 145 long leaves from ``BUFx24``, cut 27 leaves at a gap and added 873 trim buffers.
Hold buffers: 2,989 in the functional repair, 264 in shift mode and 9 in BIST mode after the tree, 3 on global
routes; hold patches: 18 delay cells on the shift-mode crossings and 1 on global routes.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL skyros_mcg (not signed off): 25 passed; failed: slack, electrical; open: clocks;
   not applicable: lock, frozen, antenna, levels, faults, record

- slack: setup in BIST mode at SS -17.3 ps on one endpoint, ``u_counters.u_count3.rd_data[30]`` to
  ``bist_fail``, a compare path of R-threshold logic inside the wrapper that the ECO, which swapped for functional
  mode only, did not reach. Setup in functional, capture and shift mode and hold in every mode passed.
- electrical: every slew, capacitance and fanout item passed; the item failed only because the pending row for the
  slew of ``scan_en`` no longer matched a miss.
- clocks: 6 clock pins over 60 ps at TT, worst 66.8 ps at ``u_account.entry[57].charge[2]``, on the gated leaf
  ``entry[57].count_clock`` (14 registers over about 50 um, ``BUFx24`` at 13 ps).

================================ ============================== ==============================
item                             release 1.0                    second closing run
================================ ============================== ==============================
setup, func and capture SS       -31.1 ps, 6 endpoints          +5.5 ps
setup, BIST SS                   +2.8 ps                        -17.3 ps, 1 endpoint
hold, worst of all modes         +4.2 ps                        +3.6 ps (shift, FF)
clock skew (sign-off figure)     79.3 ps                        47.1 ps
port registers from the mean     19.7 ps                        19.3 ps
clock pin slew at TT             118 ps, 17 pins                66.8 ps, 6 pins
slew over the limit              41 to 95 pins, 0.357 ns        none
IR drop VDD (sign-off figure)    1.80%                          1.80%
power                            116.2 mW                       116.5 mW
placed cells                     52,653                         53,575
wire length, vias                413,450 um, 574,319            421,250 um, 587,098
================================ ============================== ==============================

All slacks rest on the macros' typical-only views, so they are estimates.

The ECO change
--------------

The ECO now also swaps thresholds with the BIST mode buffer's case at 1 (commit 8eef957), and the pending rows for
setup and for the slew of ``scan_en`` were removed. ``make signoff SIGNOFF_ARGS=--record`` then ran again at that
commit in the same build: by the content checksums, only the ECO, the final views, sign-off, the own checks and the
hand-off views were redone. Its result is in the next section.

After the ECO change
--------------------

The ECO at commit 8eef957 made 35 threshold swaps for functional mode, as before, and 10 more for BIST mode, which
took BIST setup on its extracted parasitics from -17.3 to +9.2 ps; every cell kept its outline and place and every
routed net its wire. Sign-off then read:

.. code-block:: text

   SIGNOFF OPEN skyros_mcg (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, antenna,
   levels, faults, record

================================ ============================== ==============================
item                             release 1.0                    second closing run
================================ ============================== ==============================
setup, func and capture SS       -31.1 ps, 6 endpoints          +5.5 ps
setup, BIST SS                   +2.8 ps                        +9.2 ps
hold, worst of all modes         +4.2 ps                        +3.6 ps (shift, FF)
clock skew (sign-off figure)     79.3 ps                        47.1 ps
port registers from the mean     19.7 ps                        19.3 ps
clock pin slew at TT             118 ps, 17 pins                66.8 ps, 6 pins (open)
slew over the limit              41 to 95 pins, 0.357 ns        none
IR drop (sign-off figure)        1.80%                          1.80%
power                            116.2 mW                       116.5 mW
SLVT share (own targets check)   9.07%                          10.27% of 53,575 instances
================================ ============================== ==============================

Sign-off's longest check took 1,271 s with ``-j 8``. The own checks passed on the closing database: scan shift through all 16
chains (632 or 633 flops, 3 lockup latches), four-state reset on the RTL and the routed netlist, targets (54.59% of
the frozen core), the IR restatement (2.247% at 1.25 times the power, against 3%) and BIST through the TAP on the
routed netlist (2,566 cycles in BIST mode, fail bits 000). The figures are recorded in runs/signoff.csv. The lock
check had nothing to judge in the clone, which holds no locked limits beside it.

This second make took 2,346 s (01:30:49 to 02:09:55) and ended with status 0, the hand-off views included; all 24
standalone SDC read-backs matched sign-off's setup and hold figures.

The one open item is the clock pin slew at TT on the gated leaf ``entry[57].count_clock`` (runs/flow-clock-tree.rst).
