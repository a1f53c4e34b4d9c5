Closing run
===========

One ``make signoff JOBS=8`` from a clean clone of commit 75303fe, with ``build/`` an empty folder, on this machine
(15 cores). It started at 18:20:14 and ended at 19:57:12, 5,818 s (1 h 37 min), with exit status 2: sign-off
failed and so did the first own check. The flow stages ran on 8 threads and detailed routing on 12.

Stage times
-----------

=========================================== ========== =====================================================
stage                                       minutes    result
=========================================== ========== =====================================================
synthesis                                   2.5        43,048 cells
floorplan, scan swap, power grid            0.2        54.59% of the frozen core
global placement                            4.0
placement and repair                        2.1        WNS +21.9 ps, TNS 0, 3.4% SLVT
scan stitching                              0.1        16 chains, 4 lockup latches
clock trees and repair (three modes)        8.9        func +17.7 / hold +9.2 ps; shift hold +11.7; BIST +19.5 / +12.0
global routing and repair                   7.6        -42.5 ps, TNS -134 ps, hold +6.8 ps, no overflow
detailed routing and fill                   33.5       0 markers at the end
ECO                                         4.6        -31.1 to -26.1 ps, 118 threshold swaps
final views and GDS                         0.7
bump feed points                            1.5
sign-off (-j 8)                             21.8       FAIL, see below
own checks                                  3          scan shift FAIL (stale chain description)
hand-off views                              6          all 24 SDC read-backs within 0.000 ps
=========================================== ========== =====================================================

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL skyros_mcg (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, rebuilt, record;
   open: electrical; not applicable: frozen, antenna, levels, faults

================================ ============================== ==============================
item                             first full pass                closing run
================================ ============================== ==============================
setup, func SS                   -90.2 ps, 528 endpoints        -26.1 ps, 1 endpoint
setup, BIST SS                   -369 ps                        +9.0 ps
hold, FF (all modes)             shift -163 ps, BIST -7 ps      +0.4 ps (func, shift, capture); BIST +4.2 ps
clock skew (sign-off figure)     94.7 ps                        79.3 ps
port skew                        55 ps (limit 45)               19.7 ps
clock pin slew at TT             67 ps, 5 pins                  118 ps, 17 pins
slew over the limit              56 to 81 pins, 1.19 ns         41 to 95 pins, 0.357 ns
IR drop VDD / VSS                2.43% / 2.91%                  1.80% / 1.74%
crossings, constrained           2 and 3 items failing          pass
power                            113 mW                         116.2 mW
placed cells                     51,653                         52,653
================================ ============================== ==============================

The failures, each with its cause:

- routing, drc, lvs: the ECO's database streamed a GDS with thousands of minimum-area and corner-spacing markers
  and 12 wire pieces missing. The same routed database without the ECO passed LVS (7 of 7) in a scratch build.
  The ECO is now off the way to the final views (runs/flow-eco.rst).
- slack: one path, ``u_account.ac_entry_write`` to ``table_full``, launched 53 ps after its capture by a trimmed
  leaf against an early one.
- clocks: 17 clock pins over 60 ps of slew at TT, worst ``u_meter.u_state0.rd_data[41]`` at 118 ps.
- electrical: the ``scan_en`` inputs of scan flops in ``u_account.entry[15]`` at up to 0.336 ns at SS against
  0.32 ns.
- rebuilt: the committed chain description was the previous stitch's. The own scan shift check read the same
  stale file and failed on every chain, so make stopped before the other own checks. The description is now
  the one this run built.
- record: the figures moved from runs/signoff.csv, which held the first full pass.

Hold buffers: 2,949 in the functional repair after the tree, 261 in shift mode and 8 in BIST mode (7,013 in all on
the first full pass).
