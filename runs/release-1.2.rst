Release 1.2
===========

Release 1.2 adds 126 spare clusters to the base layers of release 1.1, records them in a spare inventory and the
base layers in a digest that sign-off compares, and is signed off again. The RTL, the constraints and the outline
are those of release 1.1. All slacks, the power and the IR drop rest on the macros' typical-only views, so they are
estimates.

How the build was made
----------------------

One build from an empty ``build/`` in a clean clone of this repository, made by three make invocations:

=========================================== ======== ===================== ==========================================
command                                     commit   ran (UTC)             stages
=========================================== ======== ===================== ==========================================
``make signoff SIGNOFF_ARGS=--record``      88620e6  14:10:39 to 16:48:46  synthesis to detailed routing; stopped
                                                                           as the ECO began
``make base-records``                       9f059be  17:01:42 to 18:04:52  the ECO, final views, spare inventory and
                                                                           base-layer digest
``make signoff SIGNOFF_ARGS=--record``      3bb0101  18:05:46 to 19:04:05  bumps, sign-off, own checks, hand-off
                                                                           views
=========================================== ======== ===================== ==========================================

The first invocation was stopped when its ECO began, because a first build of the same stages from its own empty
build (the flow of commit e0eac7f, run beside it) had failed sign-off's electrical check on one data pin's slew and
read setup +3.8 ps, below release 1.1's +5.5 ps (runs/flow-eco.rst, section "On the first build with spare cells").
Commits 9870e29 and 9f059be change only ``flow/eco.tcl``, and the stage checksums left every stage before the ECO
as built. Commit 3bb0101 adds the generated records, a test script and documents. The routed databases of the two
builds, digested by ``flow/base_records.py``, match line for line (``all 264535
e6750353afa4b5a9f679a98e4805c60b``), so the stages up to detailed routing repeat exactly from an empty build.

The three invocations took 2 h 38 min, 63 min and 58 min. The first ran beside the first build and its sign-off,
on the same 15 cores, and its detailed routing took about 70 minutes against 25 on release 1.1's run. A single
``make signoff`` from an empty build at the release commit was not run, so this release gives no single wall time
for one. The digest that sign-off compared was written by this same build; no second build has reproduced the
final database's digest.

Verdict
-------

The record run at 3bb0101 ended:

.. code-block:: text

   SIGNOFF PASS skyros_mcg: 29 passed; not applicable: frozen, antenna, levels, faults, record

and wrote its figures to runs/signoff.csv, committed in a31c5d2. ``signoff run signoff/skyros_mcg.toml --release -j
8 --out build/signoff/release`` then ran on that build at commit a31c5d2, which changes only records and documents,
from 18:44:22 to 19:21:50 (2,247 s):

.. code-block:: text

   SIGNOFF PASS skyros_mcg: 30 passed; not applicable: frozen, antenna, levels, faults

Under the release bars nothing may be open, and nothing was. The record check compared all 20 figures with
runs/signoff.csv and passed; the lock check passed 2 of 2 items in the clone; ``rebuilt`` passed 4 of 4 items, the
spare inventory and the base-layer digest among them. It ran beside the record run's own checks and hand-off views
and a run of the CI checks, so its time is longer than release 1.1's 1,241 s. The tag v1.2 names commit a31c5d2.

Before and after
----------------

=============================================== ======================== ========================
figure                                          release 1.1              release 1.2
=============================================== ======================== ========================
setup at SS, func and capture                   +5.5 ps                  +8.7 ps
setup at SS, BIST                               +9.2 ps                  +22.8 ps
hold at FF, worst of all modes                  +3.6 ps (shift)          +6.9 ps (func, shift, capture)
clock skew (clk)                                47.1 ps                  44.0 ps
port registers from the mean arrival            19.3 ps                  12.0 ps
clock pin slew at TT, worst                     51.2 ps                  52.7 ps
IR drop at the workload's power                 1.80%                    1.80%
power at the workload                           116.5 mW                 116.5 mW (90.8 mW in the macros)
synthesized cells                               43,048                   43,048
placed cells                                    53,576                   55,247 (1,638 of them spares)
cell area                                       8,523.8 um2              8,754.7 um2
wire length                                     421,273 um               423,952 um
utilization of the frozen core at floorplan     54.59%                   54.59%
SLVT share of instances                         10.27%                   10.53%
=============================================== ======================== ========================

No figure is worse by more than its rounding except the clock pin slew at TT (+1.5 ps, still under the 60 ps
limit), the placed cells, the cell area and the wire length, which grow by the spares and by the cells that
placement and repair moved around them. Setup and hold both gain: the ECO now swaps within an 8 ps margin in rounds
until none is left (runs/flow-eco.rst), which took the worst path of the first spare build, at
``u_meter.p2_charge[4]``, off the top, and took the tree into ``u_account.table_full`` from +3.6 to +8.5 ps in the
ECO's own estimate. The ECO made 94 threshold swaps (one of them for slew), moved one clock leaf buffer to its
registers and split three other leaves.

Spare cells
-----------

126 clusters of 13 cells on a grid of 25 columns by 6 rows, 12.219 x 11.070 um apart over the core; the 24 grid
points inside macros have none, and 31 clusters stand off their grid point after legalization. By kind: 252 INVx2,
252 NAND2x2, 252 NOR2x2 and 126 each of AOI22x1, OAI22x1, XOR2x1, BUFx4f, HB4xp67 and SDFHx1, all LVT, with 126
TIELO cells. Together 1,638 cells and 226.0 um2: 1.11% of the core and 2.65% of the logic cells' area. The own
spare check on the release database: SPARES PASS, every kind within 15 um of each of 53,609 logic cells; the worst reach is 13.9 um (the flop,
at a cell beside the ``count3`` macro), the means 4.5 to 5.6 um. Every spare is FIRM, on its cluster's tie net, with
its outputs open, and all but the flops are ``dont_touch``.

The stitcher left the 126 spare flops off the chains: 16 chains of 632 or 633 flops and 3 lockup latches, as on
release 1.1; the order along the chains changed with the placement.

Base-layer digest
-----------------

``doc/base_layers.txt`` gives, for each of the 1,102 rows, the count and a SHA-256 (first 32 hex digits) of its
instances' names, masters, places and orientations, fill and taps included, then one line for the 12 macros and
one over all 264,493 instances. Sign-off's ``rebuilt`` check compares it with the digest of the rebuilt final
database. ``make check-base-layers`` is the gate that a metal-only change starts from.

Shown to fail on a scratch copy of the first spare build's final database, with that build's digest
(``tests/bad/run_bad_inputs.sh``):

- one filler moved a site east (``FILLER_245_5457``): "BASE LAYERS FAIL: 2 lines of ... differ", naming row
  ``ROW_245_12`` and the ``all`` line;
- one logic cell swapped to SLVT (``_39673_``, an LVT cell): the same, naming ``ROW_106_3`` and ``all``;
- a missing digest: "does not exist".

Every other bad-input case was caught in the same run, among them three columns of spare clusters removed (6,295
logic cells without an inverter spare within 15 um) and one spare swapped to RVT. The bad-input run was made on the first spare build's database, not on the release database.

Exception census
----------------

The census of the release database (``doc/exception_census.rst``, in the constraints guide) gives the same table as
release 1.1's: 83,016 endpoints timed over the four modes and 12,952 covered by an exception. The largest rows are
the bound and the hold false path on ``rst_n`` in shift and capture (``constraints/crossings.sdc`` lines 29 and 30),
6,112 endpoints each, then ``trst_n`` with the TAP's 72 asynchronous pins in every mode and the APB crossings with 36
to 51. Sign-off counts 82,964 timed and 25,964 excepted endpoints, as on release 1.1.

Own checks
----------

``make own-checks`` ran in the record run on the release database and passed: scan shift through all 16 chains
at their stated lengths, with ``bist_mode`` held at 0; four-state reset on the RTL and the routed netlist; targets
(54.59% utilization of the frozen core at floorplan, 10,116 scan flops all on the chains and 126 spare flops off
them, ``scan_en`` at all 10,514 scan flops and clock gates, SLVT 5,815 of 55,247 instances, 10.53%); the IR
restatement (1.798% at the workload, 2.248% at 1.25 times the power against 3%); BIST through the TAP on the routed
netlist (2,566 cycles in BIST mode, fail bits 000); and the spare check above.

What stays open
---------------

- One ``make signoff`` from an empty build at the release commit was not run; the release build was made by three
  invocations at three commits, as above, and the digest of its final database has not been reproduced by a
  second build.
- 98 clock leaves have their buffer more than 15 um from the centre of their registers, mostly gated leaves whose
  clock gate stands away from its registers. They were counted on the first build with spares (commit d77345f),
  whose stages up to the ECO are those of this build; the ECO moved or split the four that were over 54 ps of pin
  slew at TT. This is a weakness of the clock tree stage, found by reading, not a failed check.
- S2 and S3 of the design review (spare flop clocking and the timing of a fix through spares) are covered only by
  the first metal-only change, which is not made here.
- The margins rest on the macros' typical-only views.
