Revision C closing run
======================

The closing run is one build from an empty ``build/`` of the mended RTL (80d57d6) with the flow of 6350ac2, closing at
833 ps (level ``skyros_mcg_1g2``), followed by ``make signoff SIGNOFF_ARGS=--record`` at 94c2bfc, which signs off both
levels on its one final database. Every slack is setup at SS in functional mode with 5% OCV and 30 ps of uncertainty,
and hold at FF, on the macros' typical-only views, so all are estimates.

Stages
------

The first attempt stopped in global routing. The last slew repair of flow/route.tcl runs while the router is in its
incremental mode, and there it ended the run::

    [ERROR GRT-0183] Net net19141: heap underflow during 3D maze routing.
    Error: route.tcl, 78 GRT-0183

This is a known fault of the router's incremental 3D maze search, which depends on the placement; the same script had
passed on the kept trial's RTL. The incremental session now ends before that repair, which runs on placement
estimates, and flow/route_final.tcl routes every net again and repairs slew on the final routes as before. The second
attempt, restarted from the clock tree's database, went through.

================================= ========== ========== ========== ==========================================
stage                             WNS (ps)   TNS (ps)   hold (ps)  notes
================================= ========== ========== ========== ==========================================
synthesis                         --         --         --         43,060 cells; utilization at floorplan 54.63%
detailed placement                -2.8       -3         --         11,725 um2
clock tree, with its repairs      -2.8       -4         +7.7       12,635 um2; BIST mode +1.2 ps
first global routes, repaired     -19.0      -93        +0.4
final global routes, repaired     -7.1       -16        +12.0      worst end u_account.up_fit_if[21] (P3)
detailed routing                  --         --         --         0 violations, 12,729 um2
ECO, on its extraction            -4.5       -8         +6.9       before the ECO
ECO, after 27 threshold swaps     +5.6       0          +6.9       then 9 balance trims, 1 useful-skew trim,
                                                                   2 launching flops to SLVT, 13 cells added
ECO result                        +5.6       0          +7.2       22 nets routed again
hold pass                         +5.6       0          +7.6       final database, 12,731 um2
================================= ========== ========== ========== ==========================================

The final global routes read 19 ps worse than placement estimates on the same database on the worst P3 path
(runs/revision-c-place.rst gives the same effect on the kept trial); the extraction read 2.6 ps better than the
final global routes. The ECO's setup target of 10 ps was not reached: its useful skew found one leaf to move, and the
worst remaining paths were already on SLVT cells.

For comparison, the RTL before the mends (ca8cf8c) with the earlier flow/route.tcl ran in a build of its own to the
hold pass: placement +8.7 ps, tree -6.1, final global routes +1.4, extraction -18.3, after the ECO +2.2 and after the
hold pass +5.9 ps with hold +7.6 ps. It was stopped there, before its final stage, since its hold pass and the
closing run's detailed routing together needed more memory than the machine has.

Sign-off
--------

Before sign-off, the build's scan chain description and base-layer digest were copied into doc/ and committed
(94c2bfc), as ``make views`` does; the spare inventory and the bump feed points were unchanged. Both levels then read
``SIGNOFF PASS``, 29 checks passed each, with frozen, antenna, levels, faults and record not applicable (``--record``
wrote runs/signoff.csv).

=========================== ================= ==================== =====================
figure                      ``skyros_mcg``    ``skyros_mcg_1g2``   release 1.4
=========================== ================= ==================== =====================
period                      909 ps            833 ps               909 ps
setup, func at SS           +81.6 ps          +5.6 ps              +10.9 ps
setup, capture and BIST     +83.1 ps          +7.1 ps              +10.9 ps
hold at FF, every mode      +7.6 ps           +7.6 ps              +7.6 ps
clock skew                  45.1 ps           45.1 ps              54.3 ps
port registers              16.3 ps           16.3 ps              26.1 ps
clock pin slew at TT        40.2 ps           40.2 ps              49.3 ps
power at the workload       70.7 mW           74.7 mW              71.1 mW
IR drop                     1.23%             1.33%                1.69%
placed cells                55,958            55,958               56,096
=========================== ================= ==================== =====================

The own checks passed on the final database: scan shift through the 16 chains of 633 to 634 flops, four-state reset
on the RTL and the netlist, targets (utilization 54.63% at floorplan, SLVT 11.15%), the IR restatement at both levels
(1.53% and 1.66% at 1.25 times the power), BIST through the TAP on the final netlist (2,566 cycles in BIST mode, done
seen 3,146 cycles after the request), spares (every kind within 13.9 um of every logic cell) and clock leaves (worst
10.3 um). The fast grade's setup is under the ECO's 10 ps target, which the ECO did not reach.

Not run: ``signoff run --release``, a second build from empty to compare the committed records, and the state banks'
exact read enables.
