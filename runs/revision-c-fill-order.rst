Revision C: IRQ_STATUS[3] in dispatch order and the TAP's status synchronizers
===============================================================================

Two faults of the main line at 67b5abb were mended in one RTL change (704d49d) and laid out in one new build at 833 ps
(level ``skyros_mcg_1g2``), restarted once in global routing, then signed off at both levels by ``make signoff
SIGNOFF_ARGS=--record`` at 18d154f. Every slack is setup at SS in functional mode with 5% OCV, and hold at FF, on the
macros' typical-only views, so all are estimates.

Faults and mends
----------------

``IRQ_STATUS[3]`` was set one cycle after the table-full flag rose, two cycles after the DS of the copy that took the
last entry, while ``IRQ_STATUS`` reads and writes act at their own AC, six cycles after their slot. A write of 1
dispatched one to four slots before the filling copy cleared the bit that the fill had just set, so that fill's
interrupt was lost with the table still full, and a read in that span returned the bit set. The fill is now carried
five cycles (``table_filled_carry``, cleared with the bit by a core reset and at the end of BIST) and sets the bit in
the filling copy's AC. Bits 2:1 are set at AC and bit 0 is read and cleared four cycles after AC, where its event
arrives (80d57d6), so every ``IRQ_STATUS`` bit now follows dispatch order. ``STATUS`` keeps its documented window.

The TAP's done and active synchronizers had become two-flop chains written in ``mcg_tap`` when they were given an
asynchronous clear by ``trst_n`` (80d57d6). They are now instances of ``cell_sync_clear``, a two-flop synchronizer
with an asynchronous clear beside ``cell_sync``, so the flow's synchronizer pattern (``*_sync.first*``) and the
crossing list name them as the others.

Tests that fail before the mend
-------------------------------

=================================== ============================================= ================================
test                                on 67b5abb                                    on 704d49d
=================================== ============================================= ================================
directed case ``irq_fill_order``    12 checks fail: writes and reads 1 to 4 slots pass
                                    before the filling copy, and the lost
                                    ``apb_irq`` of those writes
``irq_fill_clear`` (offset -1, 4    read 8, expected 0; bit 0 after the write,    pass
slots before the copy)              expected 8
testbench ``table_full``, seed 5    ``IRQ_STATUS[3] reads 1 at offset 1``         pass, 42 sweep trials
``make check-sync-wrappers``        fails at ``u_tap.done_sync[0]`` and           pass, 100 crossing bits in 14
                                    ``u_tap.active_sync[0]``                      registers
=================================== ============================================= ================================

The synchronizer check also fails on a copy in which ``u_apb.u_irq_sync`` is replaced by two plain flops. The new
wrapper gives sign-off's mutation check a new survivor, ``u_tap.u_done_sync.first`` never reset, which neither
sign-off bench can reach (it needs a failing macro). The port-fault bench catches it: after a run with a failing
macro, ``trst_n`` and the TAP leaving Test-Logic-Reset at the first ``tck`` edge, the stale first stage makes the TAP
see done rise and reload the old fail bits (``BIST_STATUS reads 0080 after trst_n, before any run``). ``make
check-port-faults-bad`` applies that mutant to a copy at run time and passes only when the bench fails on it.

Global routing
--------------

The first attempt stopped in flow/route_final.tcl, in the full route of the repaired placement::

    [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total
    overflow can be increased.
    M4              463312        200140           43.20%             1 /  0 / 26
    M6              388293        123805           31.88%             2 /  0 / 95
    [ERROR GRT-0116] Global routing finished with congestion.

108 of the 114 congested gcells lie over state bank 0 (x 129 to 135 um, y 34 to 65 um). The bank obstructs M1 to
M4, and its pins face east, so the nets to them from the west and the nets crossing it share M6 alone there. The
first route of the same run, before the repair's buffers, had no overflow. The final route now derates M4 and M6 less
(0.15 and 0.10 against 0.20 and 0.15). Two trials from the repaired database decided the values:

================================== =========== ============= ================== ===================
final route                        overflow    wire (um)     after routing (ps) after repair (ps)
================================== =========== ============= ================== ===================
M4 0.20, M6 0.15 (before)          121         563,449       --                 --
M6 0.10                            0           529,593       -1.6               -3.3
M4 0.15, M6 0.10 (kept)            0           526,229       -4.1               +0.7, hold +12.0
================================== =========== ============= ================== ===================

The kept trial's database is the build's global routing result (the committed script sets the same adjustments),
and the build went on from detailed routing.

Stages
------

================================= ========== ========== ========== ==========================================
stage                             WNS (ps)   TNS (ps)   hold (ps)  notes
================================= ========== ========== ========== ==========================================
detailed placement                -7.5       -25        --         11,749 um2
clock tree, with its repairs      +3.1       0          +5.9       12,657 um2; BIST mode +3.2 ps
first global routes               -16.0      -227       +6.0       0 overflow
final global routes, repaired     +0.7       0          +12.0      0 overflow (second attempt)
detailed routing                  --         --         --         0 violations after 8 iterations, 21 min
ECO, on its extraction            -10.3      -61        +7.8       9 setup endpoints
ECO result                        +9.4       0          +7.8       98 threshold swaps, 1 trim buffer, 1
                                                                   launching flop to SLVT, 3 cells added
hold pass                         +9.6       0          +7.7       nothing to patch; 12,770 um2
================================= ========== ========== ========== ==========================================

Sign-off
--------

Before sign-off the build's scan chain description and base-layer digest were copied into doc/ (18d154f), as ``make
views`` does; the spare inventory and the bump feed points were unchanged.

Both levels read ``SIGNOFF PASS``, 29 checks passed each, with frozen, antenna, levels, faults and record not
applicable (``--record`` wrote runs/signoff.csv)::

    SIGNOFF PASS skyros_mcg: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS skyros_mcg_1g2: 29 passed; not applicable: frozen, antenna, levels, faults, record

=========================== ================= ==================== =======================
figure                      ``skyros_mcg``    ``skyros_mcg_1g2``   run before (94c2bfc)
=========================== ================= ==================== =======================
period                      909 ps            833 ps               909 / 833 ps
setup, func at SS           +85.6 ps          +9.6 ps              +81.6 / +5.6 ps
setup, BIST at SS           +87.5 ps          +11.5 ps             +83.1 / +7.1 ps
hold at FF, every mode      +7.7 ps           +7.7 ps              +7.6 ps
clock skew                  33.8 ps           33.8 ps              45.1 ps
port registers              16.0 ps           16.0 ps              16.3 ps
clock pin slew at TT        32.4 ps           32.4 ps              40.2 ps
power at the workload       70.8 mW           74.9 mW              70.7 / 74.7 mW
with the bus-pin estimate   74.0 mW           78.4 mW              73.9 / 78.2 mW
IR drop                     1.97%             2.15%                1.23 / 1.33%
synthesized cells           43,509            43,509               43,048
placed instances            56,204            56,204               55,958
=========================== ================= ==================== =======================

The worst setup path at both levels ends at a table entry's count clock gate enable
(``u_mbist.mode[1]`` to ``u_account.entry[88].u_count_gate``), and in BIST mode at P3's product
(``u_meter.p2_rate[4]`` to ``u_meter.p3_product_high[19]``). The IR drop rose by 0.8 points at both levels; its worst
point is on VSS at ``clock_split_36`` (263.4, 31.9 um), a buffer that the tree stage adds to cut a long clock net. Its
cause was not examined. The synthesized count rose by 461 cells for five flops and a few gates of RTL; the
difference was not traced.

The own checks passed on the final database: scan shift through the 16 chains of 633 to 634 flops, four-state reset
on the RTL and the netlist, targets (utilization 54.89% at floorplan, SLVT 11.00%, 4 lockup latches), the IR
restatement at both levels (2.46% and 2.69% at 1.25 times the power, against 3%), BIST through the TAP on the final
netlist (2,566 cycles in BIST mode, done seen 3,146 cycles after the request), spares (every kind within 13.1 um of
every logic cell) and clock leaves (0 of 1,058 over 15 um, worst 10.6 um). The memory gates' worst exact enable read
+116.6 ps after the tree. The fast grade's setup, +9.6 ps, is 0.4 ps under the ECO's 10 ps target.

A second build, ``make base-records`` from an empty ``build/`` in a fresh clone at 5accf0f, took 6,274 s
(1 h 45 min at 8 threads, detailed routing at 12). It read the same figures stage by stage (placement -7.5 ps, final
global routes +0.7 ps, ECO +9.4 ps, final +9.6 ps and hold +7.7 ps), and its scan chain description, base-layer
digest and spare inventory equal the committed ones byte for byte, as do its final DEF and netlist and this build's.
Sign-off was not run on it.

Not run: ``signoff run --release`` and the state banks' exact read enables. The exception census was regenerated on this database (8bb17a8); the rows that changed were not
traced to their endpoints.
