Release 1.3 rebuilt by one make
===============================

Release 1.3 was rebuilt by one ``make signoff`` from an empty build in a clean clone at tag ``v1.3`` (commit
df90f92). That one command built both levels: release 1.2's database from the RTL to GDS with its sign-off, own
checks and hand-off views, then metal revision 1's patched copy, its resynthesis, the ECO, its final views, sign-off,
own checks and views. No other make or sign-off command ran in that build. Every slack, the power and the IR drop
rest on the macros' typical-only views, so they are estimates.

How it was run
--------------

Sign-off's lock check ran on the clone and passed at both levels. Its ``build/`` was a link to an empty folder, and
the flow ran at the release's thread counts: 8 for the stages and both ECOs, 12 for the release's detailed routing,
and ``-j 8`` for sign-off::

    git clone REPOSITORY && cd skyros-mcg && git checkout v1.3
    make signoff

The command started at 02:07:22 UTC and ended at 06:33:22 with exit status 0, after 4 hours 26 minutes (4:25:59
of wall time, at most 23.6 GB resident). Other work shared the machine's 15 cores: simulations, mutant and
coverage runs, and two CI runs of the main line, with at most about 16 threads beside the build.

================================================== =========== ========
step                                               ended (UTC) minutes
================================================== =========== ========
synthesis to detailed placement                    02:22:09    15
scan stitching and clock trees                     02:39:33    17
global routing                                     02:52:31    13
detailed routing and fill                          03:44:07    52
timing ECO                                         04:27:08    43
final database, GDS and records                    04:30:04    3
release sign-off                                   04:56:27    26
own checks and hand-off views                      05:06:28    10
patched copy of the tree                           05:09:06    3
metal ECO with its detailed routing                05:42:29    33
ECO's final database and GDS                       05:43:30    1
resynthesis of the patched RTL, ECO's records      05:48:10    5
ECO sign-off                                       06:16:31    28
ECO's own checks and hand-off views                06:33:22    17
================================================== =========== ========

Release 1.3's first build took 3 hours 44 minutes for the release level alone, beside the ECO's development runs
(runs/release-1.3.rst).

Verdicts
--------

As printed at the end of each sign-off run:

- Release level: ``SIGNOFF PASS skyros_mcg: 30 passed; not applicable: frozen, antenna, levels, faults``.
- Metal revision 1: ``SIGNOFF PASS skyros_mcg_eco1: 31 passed; not applicable: antenna, levels, faults``.

The record check compares each run's main figures with ``runs/signoff.csv`` at the tag. At the release level all 20
figures equal the recorded ones (setup +8.7 ps, hold +6.9 ps, power 116.54 mW, wire length 423,950 um, 43,048
synthesized cells and the rest). At metal revision 1 all 20 equal those of release 1.3's ECO
record run as well (setup +9.3 ps, hold +6.8 ps, power 116.55 mW, wire length 424,655 um, 43,204 cells in the
resynthesized patched RTL). The ECO's frozen-layers comparison with the rebuilt release database found no change in
base layers, placement, ports, pins, pin order or outline, and its goals of no cell added, moved or resized held.

Base layers and records
-----------------------

=================================================== ====================================== ==========
built                                               committed at the tag                   result
=================================================== ====================================== ==========
release database's base-layer digest                ``doc/base_layers.txt``                equal
release database's spare inventory                  ``doc/spare_inventory.txt``            equal
release database's scan chain description           ``doc/scan_chains.txt``                equal
ECO database's base-layer digest                    ``doc/base_layers.txt``                equal
ECO's spare inventory (used spares marked)          ``doc/eco1/spare_inventory.txt``       equal
ECO's scan chain description                        ``doc/eco1/scan_chains.txt``           equal
=================================================== ====================================== ==========

Sign-off's ``rebuilt`` check made the same comparisons and passed at both levels. The release level's own checks
passed: scan shift through all 16 chains, the four-state reset of the RTL and the netlist, targets, the IR
restatement, BIST through the TAP on the final netlist and the spare check. So did the ECO's own checks on its database: scan shift, the four-state reset of the
patched RTL and the ECO netlist, targets, the IR restatement, BIST through the TAP, the spare check with the used
spares exempt, and the base-layer comparison (``BASE LAYERS PASS``, 1,108 lines). The standalone SDC of every mode
and corner, read back with the ECO's netlist and parasitics, gave sign-off's WNS, TNS and endpoint counts.

What this shows and what it does not
------------------------------------

One command at the tag now makes both levels' masks from the committed files, and they are the released ones:
the ECO database's digest, chain description and spare inventory equal the committed copies line for line, so the
metal revision is reproduced, not only the base layers under it. Both levels' figures equal the recorded ones, so
the build is repeatable at these thread counts.

The first build's databases were still on the machine, so the two builds were compared file by file. The final
DEF of each level is byte-equal to the first build's. Each GDS differs only in the dates of its library and structure
headers (191 records of 9.56 million at each level), read record by record. The hand-off views were written but not
compared with the first build's. The power figures of both levels equal those of the first
build to the last digit of the power baseline's tables (runs/power-baseline.rst).
