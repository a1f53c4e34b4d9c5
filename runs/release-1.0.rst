Release 1.0
===========

Release 1.0 is built from the routed database of the closing run (runs/closing.rst), a clean ``make signoff`` from
an empty ``build/`` at commit 75303fe. That run's ECO corrupted the routed wiring, so the ECO was taken off the way
to the final views (commit 3b49785), and the same build was brought up to date by ``make signoff
SIGNOFF_ARGS=--record JOBS=12`` at that commit. Make rebuilt only the final database and its views from the routed
database, ran the whole sign-off with ``--record``, the own checks and the hand-off views, in 1,176 s, and ended
with status 0. The recorded figures were committed as runs/signoff.csv, and the release run proper,
``signoff run signoff/skyros_mcg.toml --release``, ran on commit d4593bc, which is tagged v1.0.

The block is not signed off.

Sign-off of the release database
--------------------------------

.. code-block:: text

   SIGNOFF OPEN skyros_mcg (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen,
   antenna, levels, faults, record

The release run at d4593bc (867 s on 12 cores), with the release bars, under which an open item fails:

.. code-block:: text

   SIGNOFF FAIL skyros_mcg (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen,
   antenna, levels, faults

The record check passed there: its figures equal the ones committed from the run above.

Every failing item is a row of ``signoff/pending``:

==================================== ============================================================================
item                                 figure and cause
==================================== ============================================================================
slack setup/func/SS, capture/SS      -31.1 ps on 6 endpoints, TNS -72 ps; worst ``u_account.ac_entry_write`` to
                                     ``table_full``, launched 53 ps after its capture (a trimmed leaf against an
                                     early one)
clocks slew/\*/TT                    118 ps on 17 clock pins against 60 ps, worst ``u_meter.u_state0.rd_data[41]``
electrical slew/\*                   41 to 95 pins over 0.32 ns, worst ``scan_en`` at the scan inputs of
                                     ``u_account.entry[15]`` (0.336 ns at SS, 0.357 ns at FF)
==================================== ============================================================================

Figures: setup at SS +2.8 ps in BIST mode, hold +4.2 ps at FF in every mode, clock skew 79.3 ps, port registers
within 19.7 ps of the mean arrival, IR drop 1.80% on VDD and 1.74% on VSS, power 116.2 mW (90.8 mW in the macros,
an estimate from their typical-only views), 43,048 synthesized and 52,653 placed cells, die 21,097.8 um2. Routing,
DRC and LVS are clean.

Own checks
----------

============================================== ===============================================================
check                                          result
============================================== ===============================================================
scan shift through every chain                 SCAN SHIFT PASS: 16 chains of 632 or 633 flops
four-state reset, RTL and routed netlist       FOUR STATE PASS on both
targets                                        TARGETS PASS: 54.59% of the frozen core, SLVT 9.07%
IR at 1.25 times the workload's power          IR PASS: 2.247% against 3%
BIST through the TAP on the routed netlist     BIST NETLIST PASS: every macro passes, 2,566 cycles in BIST mode
============================================== ===============================================================

The BIST check's bad inputs, run with ``make check-bist-netlist-bad`` on the release netlist, each put one stuck
bit into one macro model; the BIST reported that macro alone:

=============================================== =========================
stuck bit                                       fail bits reported
=============================================== =========================
``u_fifo_rel`` (1R1W) write port, bit 45 at 0   0x008
``u_count3`` (1R1W) read port, bit 0 at 1       0x800
``u_cfg1`` (single port) bit 31 at 1            0x002
=============================================== =========================

Hand-off views
--------------

``make signoff`` wrote them under ``build/views/``. All 24 standalone SDC read-backs (four modes, three corners,
setup and hold) matched sign-off's WNS and TNS to 0.000 ps with equal endpoint counts.

=================================================== ==========
view                                                size
=================================================== ==========
``gds/skyros_mcg.gds``                              86.7 MB
``verilog/skyros_mcg.v``, ``skyros_mcg.pg.v``        6.7 MB, 8.2 MB
``lef/skyros_mcg.lef``                              49.7 KB
``lib/skyros_mcg.{SS,TT,FF}.lib``                   188 KB each
``spef/skyros_mcg.{SS,TT,FF}.spef``                 95.0 MB each
``sdc/skyros_mcg.MODE.CORNER.sdc`` (12 files)       6.4 to 7.8 KB each
=================================================== ==========

Not done
--------

The release was not built by one ``make signoff`` from an empty ``build/`` at the tagged commit: its routed
database is the closing run's, and only the final views were rebuilt. One mutant survives (``read_pending`` stuck
at 1 in ``u_counters.u_count0``), with no test that kills it. The Liberty abstracts were not timed against the
netlist.
