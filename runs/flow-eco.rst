Timing ECO on the routed database
=================================

The ECO stage (``flow/eco.tcl``) starts from the routed and filled database of the first full pass, the layout
judged in the record "First full pass and sign-off run". The routed wires are extracted with the kit's rules,
which gives the same functional-mode figures as sign-off (worst setup -90.15 ps at SS, worst hold +2.81 ps at FF).
The stage repairs on those parasitics and writes ``6_4_eco.odb``, from which the final stage builds the views.
Since the closing run, the extraction is a separate OpenROAD run (``flow/eco_extract.tcl``) that writes only the
SPEF, as described in the last section. Every run below took ``6_3_route.odb`` of its pass as input and ran
OpenROAD 26Q2 on 4 threads in its own build folder. All slacks rest on the macros' typical-only views, so they are
estimates.

Result
------

The stage as it stands: threshold swaps on the failing setup paths in functional and BIST mode, which keep every
wire, so the extracted parasitics stay exact; swaps on paths that then fail hold (judged with ``scan_en`` free) are
undone. Each clock leaf with a pin over 54 ps of slew at TT gets a second buffer, hold is patched where needed, and
the changed nets alone are routed again (last section). The stage stops with an error if a cell other than its own
new ones was added, removed, moved or changed outline, if hold falls below its floor, or, where no net was changed,
if the wire of any routed net differs from the database as read.

The first version of the stage repaired setup by threshold swaps alone, and stopped with an error on any added cell
or changed wire. The figures below are from its last run (4 min 15 s, 2.8 GB peak). Functional mode is timed
with both corners loaded, as in the stage; the shift and BIST rows come from one session a corner on the same
wires, with the current mode constraints, before and after.

=================================== ============ ============
check                               before       after
=================================== ============ ============
setup WNS, functional, SS           -90.15 ps    -75.40 ps
setup TNS, functional, SS           -11.23 ns    -3.99 ns
failing setup endpoints             528          254
hold WNS, functional, FF            +2.81 ps     +2.50 ps
hold WNS, shift, SS and FF (ps)     +26.9, +3.7  +21.3, +3.5
setup WNS, BIST, SS (ps, endpoints) -369.1 (465) -369.1 (243)
hold WNS, BIST, FF (ps, endpoints)  -7.2 (4)     -3.1 (1)
routing markers                     0            0, no wire changed
SLVT cells                          3,704, 7.17% 4,055, 7.85%
design area                         12,153 um2   12,153 um2
=================================== ============ ============

The stage swapped 351 cells, after undoing 13 swaps that broke hold. The worst path still runs from
``u_account.p2_limit[8]`` to ``u_account.p3_charge_fit[23]``, and its long rebuffered wire is beyond the reach of
a threshold swap.

Cause and fix
-------------

On a design whose every net has wires, ``repair_timing`` switches to the detailed-routing parasitics source and
builds its buffer trees from the global router's routes. A session that reads a detail-routed database has no
such routes, which gave the segmentation fault in ``UnbufferMove`` and the first RSZ-0074 of the earlier trials.
A fresh global route before the repair did not help, because its routes of wired nets do not reach every pin:

.. code-block:: text

   [WARNING EST-0026] Missing route to pin u_account.up_extra_not\[13\]$_SDFF_PN0_/D in net _14758_.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_69078_/Y' and net '_14758_' at grid
   (214035, 19665): found route to 1 pins, expected 2

With incremental global routing started ahead of the repair, the router's callback stopped it instead
(``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.``). Without any
estimate, the resizer gave each changed net no wire at all (``EST-0027 no estimated parasitics. Using wire load
models.``) and built no buffer tree (``RSZ-0075 makeBufferedNet failed``, 1,000 times).

The repair then ran to its end on placement estimates, read over by the extracted parasitics, with
``design_is_routed`` answering no while ``repair_timing`` ran. It removed 29 buffers, inserted 68 and 106 hold
buffers, resized 429 cells and cloned 16. Legalization with every unchanged cell locked moved 255 cells by at most
3.6 um, and 586 nets lost their wires. Detailed routing of that change did not stay local. Its first iteration
assigned tracks to every net, grew to 23.8 GB on 4 threads (the whole first route took 21 GB on 12), and counted
markers as if every net were routed again:

.. code-block:: text

       Completing 20% with 0 violations.
       elapsed time = 00:04:01, memory = 20659.88 (MB).
       Completing 30% with 689519 violations.
       Completing 60% with 1106583 violations.
       elapsed time = 00:11:22, memory = 23758.16 (MB).

Keeping the guides of the untouched nets (incremental global routing after the repair, with each cell on a
changed net set down on its own place to mark the net) gave the same growth, 20.5 GB at 20% of the first iteration.
That run was stopped when the machine fell under 8 GB of free memory. Neither detailed route was finished, so a
repair that changes nets is left open until the router can route only the changed nets.

The resizer's own threshold swaps (``-sequence vt_swap``) were tried next. Each swap made the resizer estimate the
swapped nets again in place of their extracted values, so it judged its swaps on the wrong numbers: it reported
-82.6 ps, and the extracted parasitics read back gave -90.21 ps with 412 failing endpoints. The stage therefore
swaps the cells itself with ``replace_cell`` and times each round on the extracted parasitics.

Trials
------

Times are wall-clock minutes. A stopped run was ended by hand or by the memory guard.

===== =============================================== ================================================ =========
trial change                                          outcome                                          time
===== =============================================== ================================================ =========
1     full global route before the repair, no         RSZ-0075 1,000 times, no buffer placed; setup    stopped
      estimate                                        -73.9 ps on wire-load nets; routing started      after 17
2     global-route estimate under the extracted       RSZ-0074 in repair_design after 1,000 EST-0026   4 min
      parasitics
3     placement estimate; incremental global route    GRT-0703 in repair_timing                        4 min
      started before the repair
4     as 3, full global route after the repair        repair done; detailed route at 1.1 million       stopped
                                                      markers and 23.8 GB by 60% of its first pass     after 30
5     as 4, incremental global route after the        20.5 GB at 20% of the first pass; stopped by the stopped
      repair                                          memory guard                                     after 22
6     resizer's threshold swaps only                  -90.21 ps, TNS -9.05 ns (stage stopped on its    4.5 min
                                                      own check, which counted the fill; fixed)
7     own swaps, logic cells only                     -75.40 ps, TNS -3.99 ns, hold +2.50 ps           4.5 min
8     own swaps, flops too                            -57.79 ps, TNS -1.49 ns, hold +0.0 ps            4.5 min
9     as 8, swaps undone up to the hold slack found   stopped by its own check: five rounds of         4.5 min
                                                      undoing left hold at +0.0 ps, against +2.81
10    as 9, logic cells only                          stopped by a Tcl error (extra characters after   4.5 min
                                                      close-brace) at hold +2.50 ps; cause not found
11    as 7, the stage as it stands                    as trial 7                                       4 min
===== =============================================== ================================================ =========

Not done
--------

Hold, slew and capacitance are not repaired, since each needs new buffers and so a detailed route. The slew misses
of the input database remain (``scan_out_gate_*/B`` at 1.19 ns and the ``scan_en`` pins up to 44 ps over 320 ps
at SS), as does the BIST setup miss, which the functional paths do not cover. Sign-off was not run on the result,
and the final stage was not run from ``6_4_eco.odb``. Implant spacing next to the swapped cells is checked only by
the deck at sign-off. The shift-mode hold figures above do not reproduce sign-off's -163 ps on this layout, which
was judged with the mode constraints of that time. A repair that adds buffers stays open until detailed routing
can be kept to the changed nets; the stage's detailed route of trials 1, 4 and 5 was never finished.

On the first rebuild
--------------------

The stage ran again, unchanged but for the setup margin and the hold floor below, on the routed database of the
first rebuild (new P3 logic and trimmed tree), which read -20.23 ps of setup at SS in functional mode:

================================= ============ ============ ============ ============
run                               setup before setup after  hold after   swaps
================================= ============ ============ ============ ============
swaps on paths with slack < 0     -20.23 ps    +0.02 ps     +2.19 ps     87
swaps on paths with slack < 5 ps  -20.23 ps    +6.18 ps     +2.19 ps     107
================================= ============ ============ ============ ============

The stage now swaps on the paths within 5 ps of failing, to cover small differences between its extraction and
sign-off's, and it stops only when the swaps leave hold worse than it was before them, or below zero if it was
met. The final stage starts from its database, so ``make signoff`` passes through it.

On the closing run
------------------

The closing run passed through the stage: setup at SS went from -31.09 ps (6 endpoints) to -26.08 ps (1 endpoint,
``u_account.ac_entry_write`` to ``table_full``, which a clock skew of 53 ps decides) with 118 swaps, and hold
stayed met. But the final views built from its database failed sign-off's layout checks, where the same routed
database without the ECO passed them (its LVS run in a scratch build: 7 of 7 items):

.. code-block:: text

   FAIL  lvs      fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS: on M2 at
                  132.816 18.315 um, on M2 at 84.936 20.637 um, ...
   FAIL  routing  rules/Min_Area/M2: 15939 ... rules/Corner_Spacing/M3: 3655 ...
   FAIL  drc      rule/V1.M2.EN.2: 13218 of 'enclosure of V1 by M2 on one side : 5nm' ...

The missing pieces sit at flops that were not swapped, so the swaps alone don't explain them. The DEF written from
the ECO's database already differs from the one written from the routed database in the wiring of its first net
(segments missing). The stage was taken off the way to the final views, and release 1.0 is built from the routed
database without it. The next section gives the cause and the fix.

Wiring lost to the extraction
-----------------------------

The extractor rewrites the wires of the database that it works on. The stage extracted in the same OpenROAD run
that later wrote ``6_4_eco.odb``, so the database that it wrote carried the extractor's wires in place of the
router's. On the release routed database, a DEF written before and after ``extract_parasitics`` shows the loss:

============================================ ============ ============
routed database of release 1.0               before       after
============================================ ============ ============
RECT patches in the DEF's NETS               90,990       280
DEF NETS lines that differ                   (none)       1.12 million
wire shapes of routed nets in the database   2,595,851    480,389
nets whose wire checksum changed             (none)       53,553 of 53,553
============================================ ============ ============

The router adds such patches to meet minimum area and spacing, so their loss matches the Min_Area and
Corner_Spacing markers on M2 to M6 and the V1.M2.EN.2 enclosure errors of the closing run. The sign-off command's
layout help says the same in its section "routing": write the database and the DEF before
``extract_parasitics``, which drops the router's patches. The final stage already does so.

The extraction now runs on its own in ``flow/eco_extract.tcl``, which reads ``6_3_route.odb``, writes
``6_4_eco.spef`` and never writes a database. ``flow/eco.tcl`` reads the routed database afresh, reads that SPEF
at the slow and fast corners, and keeps its checks on cells and hold. Before it writes its database, it also
compares a CRC-32 of each routed net's wire (every opcode and data word, patches included) with the one taken just
after reading, and stops with an error if any net differs. ``make eco`` runs both scripts, and their content
checksums share the stage's stamp. ``6_final.odb`` depends on ``6_4_eco.odb`` again, and the final stage reads it
(``FINAL_INPUT=6_4_eco.odb``).

Trial on the release routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both scripts and the final stage ran on a copy of release 1.0's ``6_3_route.odb`` in a scratch build, with the
environment of ``make eco`` and 4 threads. Sign-off then ran on the result with
``--only routing,drc,lvs,slack -j 4``. The "before" column is release 1.0's own sign-off run, on the same routed
database without the ECO.

.. code-block:: text

   ECO: 53553 routed nets read
   ECO: 118 swaps, setup -2.6083468718240965e-11 s, hold 4.0686898294950424e-13 s
   ECO: 118 threshold swaps, every cell kept its outline and place
   ECO: all 53553 routed nets kept their wires

   PASS  lvs          7 of 7 items passed, 146 s
   OPEN  slack        82 of 84 items passed, 610 s
           fail setup/func/SS: -0.026084 ns (at least 0), u_account.ac_entry_write$_SDFF_PN0_/QN to
           u_account.table_full$_SDFF_PN0_/D; 1 of 21591 endpoints miss, by 0.02608 ns in all
   PASS  routing      5 of 5 items passed, 800 s
   PASS  drc          3 of 3 items passed, 956 s

======================================= ================ ================
check                                   before           after
======================================= ================ ================
setup WNS, functional and capture, SS   -31.09 ps        -26.08 ps
failing setup endpoints, SS             6                1
setup TNS, functional, SS (stage)       -71.99 ps        -26.08 ps
setup WNS, functional, TT               +195.8 ps        +203.0 ps
setup WNS, BIST, SS                     +2.8 ps          +9.0 ps
hold WNS, worst mode, SS                +23.7 ps         +23.7 ps
hold WNS, functional, FF                +4.22 ps         +0.41 ps
routing, sign-off                       pass, 5 of 5     pass, 5 of 5
DRC, sign-off                           pass, 3 of 3     pass, 3 of 3
LVS, sign-off                           pass, 7 of 7     pass, 7 of 7
signal wire length                      413,450 um       413,450 um
vias                                    574,319          574,319
SLVT share of the final netlist         9.07% (4,776)    9.29% (4,894)
======================================= ================ ================

The stage swapped 118 cells (101 in the first round) and undid none. Its own figures, on the separate extraction,
equal those of the closing run and sign-off's before and after. The extraction took 24 s (0.46 GB peak), the ECO
3 min 51 s (2.8 GB peak), the final stage 1 min 57 s and the sign-off subset 16 min.

The one setup miss left is ``u_account.ac_entry_write`` to ``table_full``, which the clock skew of 53 ps decides
and a threshold swap can't reach. Hold at FF fell to +0.41 ps in functional, shift and capture modes, on
``u_intake.cpy_slot0[37]`` to the read enable of ``u_meter.u_state1``. It still meets the stage's floor and
sign-off, but with almost no margin, and it ends at a macro whose view is typical only.

Hold floor
~~~~~~~~~~

The stage's hold floor then became 3 ps, or the hold as read where that is less, in place of 0 ps: the cells on
hold paths below the floor are swapped back. The same trial with that floor kept 116 of the 118 swaps; setup stayed
at -26.08 ps on one endpoint and hold at FF in functional mode rose from +0.41 to +4.22 ps, its value before the
ECO. Every routed net kept its wire.

Check of the wiring guard
~~~~~~~~~~~~~~~~~~~~~~~~~

The guard was run once on a bad input: the unchanged stage, with an extraction put back into the same run ahead
of its first ``read_spef`` by this wrapper script in a scratch build:

.. code-block:: tcl

   rename read_spef read_spef_file
   proc read_spef {args} {
     global platform_dir
     if {![info exists ::extracted]} {
       define_process_corner -ext_model_index 0 X
       extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
       set ::extracted 1
     }
     read_spef_file {*}$args
   }
   source flow/eco.tcl

The swaps and timing came out as in the trial, and the stage then stopped before writing its database (exit
status 1, no ``6_4_eco.odb``):

.. code-block:: text

   Error: eco_inprocess.tcl, 12 the ECO changed the wires of 53553 of 53553 routed nets, first _00000_ _00001_
   _00002_ _00003_ _00004_

Not checked
~~~~~~~~~~~

The guard covers the wires of signal and clock nets, and not the supply nets' special wires, which the stage only
connects to the new fill. It compares the database in memory before ``write_db`` and does not read the written file
back. The DRC deck ran on 44 of the die's 217 windows, as in the release run, and 49,031 markers in the 18 rules
that stock blocks break too were not judged (the same count as release 1.0). The rest of sign-off (electrical,
clocks, power, IR and the other groups) was not run on the ECO's views, and ``make eco`` itself was not run: the
scripts were started by hand with its environment, because the scratch build holds no earlier stages.

Clock moves, hold patches and routing again (clock moves off by default)
------------------------------------------------------------------------

With the wiring kept intact, the stage gained a second part for what threshold swaps can't reach. Where setup or
hold still fails after the swaps and ``ECO_ROUTE=1`` is given, it (the hold patches and the routing also run,
without ``ECO_ROUTE``, when a clock leaf is split; see the next section):

- moves clocks for the failing setup paths: where a path is launched from a leaf with a trim buffer just ahead of
  it, that trim buffer comes out; where it is still short, a trim buffer goes in ahead of the leaf that captures
  it. A move is made only where the paths on the leaf's other side keep the failing path's slack plus twice a trim
  buffer's delay (22 ps), and only on leaves that clock registers alone;
- patches hold below 3 ps, judged with ``scan_en`` free, with one delay cell ahead of each endpoint, the least
  delay (``BUFx2``, then ``HB1`` to ``HB4``) that lifts its hold to 3 ps and keeps its setup;
- swaps again for setup, places the new cells with every other cell locked, destroys the wires of the changed nets,
  routes them globally (incremental) and runs the detailed router, whose markers stay in the database for sign-off.

The clock moves are off by default: neither trial of their detailed route finished.

===================================== =============================================== ==============================
database                              edits and timing on extracted parasitics        detailed route
===================================== =============================================== ==============================
release 1.0, routed (setup -31.1 ps)  118 swaps, then ``clock_trim_11`` out ahead of  stopped by hand in pin access
                                      the launch leaf of ``ac_entry_write`` (+22 ps)  and guides at 21.3 GB, with
                                      and a trim buffer in ahead of the capture leaf  another route at 21.9 GB
                                      of ``table_full``, 1 hold patch, 6 more swaps:  beside it and 5 GB left
                                      setup +6.0 ps, hold +4.1 ps
trial C of the tree (runs/            74 swaps (setup +12.6 ps), 1 hold patch at the  stopped after 25 min with
flow-clock-tree.rst), routed          scan input of ``cpy_slot0[6]``: hold -9.8 to    DRT-1231, a pin without
                                      +5.0 ps                                         access point, on
                                                                                      ``entry[15].pending[0]/SE``,
                                                                                      whose net it had not changed
===================================== =============================================== ==============================

The closing help of the sign-off command reports the same stop on another block and a way past it (destroy the
wires of the named nets too and route again, about 15 minutes a round). The stage now does so (next section),
but no run has stopped there since, so that path has not been exercised. The second trial also
reported one net to route again where the patch changed two (the endpoint's net and the new cell's), which was not
explained before the run stopped. The global-route stage now patches such hold endpoints itself, on its final
routes, so that the ECO's swaps are left to finish the last picoseconds of setup.

Clock leaf splits (on the way to the final views)
-------------------------------------------------

The second closing run left one item open: 6 clock pins over 60 ps of slew at TT, worst 66.8 ps at
``u_account.entry[57].charge[2]``, on the gated leaf ``clknet_1_0__leaf_u_account.entry[57].count_clock`` (14
registers, ``BUFx24`` at 13 ps). Its extracted network at TT, read from sign-off's SPEF, holds 19.6 fF and 2.4 kohm
of wire and vias between the buffer and the far registers, about 20 ps of Elmore delay; the route runs 95 um, 28 of
them on M2 and M3, with 71 vias. Its registers lie in three groups over 30 um by 27 um, so the tree stage's cut at a
gap (leaves over 55 um with a gap over 12 um) does not reach it, and cutting every leaf over 40 um had cost 23 ps of
setup (runs/flow-clock-tree.rst, trial D).

The ECO now answers the slew on the routed database, where the wires are known:

- ``flow/eco_slew.tcl`` times the routed database on the ECO's own extraction with the TT libraries alone and lists
  each clock net with a clock pin over 54 ps (``clock_slew_split_limit`` in ``flow/eco_settings.tcl``, 10% under
  sign-off's 60 ps). On the second closing run's routed database it read 10,212 clock pins on 1,053 nets, worst
  66.8 ps, the same figure as sign-off's, and listed that one leaf.
- ``flow/eco.tcl`` gives each listed leaf a copy of its buffer, fed from the same net and placed at the centre of
  the far sinks: the sinks fall into two groups by distance, one around the leaf buffer and one that starts at the
  worst sink and follows its centre. The new cell is placed with every other cell locked and two free sites on each
  side, so that its neighbours' pin access stays as routed. Hold is then patched to 3 ps with ``scan_en`` free, the
  threshold swaps run once more, and the changed nets are routed again (incremental global route, detailed route).
- If the detailed router stops with DRT-1231 (a pin without access point) on a net that the ECO did not change,
  that net's wires are destroyed and the router runs again, up to four rounds. The real router has not stopped so
  since this was written; the handler was run only against a stand-in (below).

Trial on the second closing run's routed database, in a copy of its build (8 threads, 31 min, 22.7 GB peak in
detailed routing):

.. code-block:: text

   ECO: 1 clock leaves over 54.0 ps of slew at TT
   ECO: clock_slew_split_1 (BUFx24_ASAP7_75t_SL) takes 10 of the 14 sinks of
        clknet_1_0__leaf_u_account.entry\[57\].count_clock, centred at 114.28 23.09 um
   ECO: 45 threshold swaps, 1 cells added and 0 removed; every other cell kept its outline and place
   ECO: 3 nets to route again
   ECO: routing violations after detailed routing: 0
   ECO: antenna violations after detailed routing: 0
   ECO: 3 nets routed again; the detailed router changed the wires of 0 other nets

The detailed router found 40 markers after its first pass over the whole die, 1 after the second and none after
the third (19 min). No hold patch was needed: hold with ``scan_en`` free stayed at +7.75 ps and setup at +5.5 ps on
the extracted parasitics of the unchanged nets. The final stage and a whole sign-off run on that database (without
``--record``) then read:

.. code-block:: text

   SIGNOFF FAIL skyros_mcg (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna,
   levels, faults
           fail pending/slew/*: nothing fails under the pending row skyros_mcg:clocks:slew/*: remove the row

The clock pin slew at TT passed at 51.2 ps at worst (``u_account.entry[67].handle[18]``, 0 of 10,200 pins over),
and every other check passed: setup +5.5 ps (func and capture, SS), +9.2 ps (BIST, SS), hold +3.6 ps (shift, FF),
clock skew 47.1 ps, port registers 19.3 ps from the mean, IR 1.80%, power 116.5 mW. The split leaf's pins read
12.3 to 21.8 ps at TT, where they had read up to 66.8 ps. The pending row was then removed; the third closing run
(runs/closing-3.rst) is the run of record.

Check of the DRT-1231 handler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``route_eco`` was taken from ``flow/eco.tcl`` and run in OpenROAD on the trial's ECO database, with
``detailed_route`` replaced by a stand-in that raises the router's message for the pin of the earlier trial's stop
(``u_account.entry\[15\].pending\[0\]$_SDFF_PP0_/SE``). The script lies outside the repository; its cases and
what the handler printed:

===================================== ===========================================================================
stand-in router                       result
===================================== ===========================================================================
stops once with DRT-1231, then routes the pin's net ``scan_enable_net_396`` lost its wire and was listed to route
                                      again; the router was called a second time and the stage went on
stops with another error (DRT-9999)   error: ``detailed routing of the ECO stopped: DRT-9999``
DRT-1231 on a pin not in the database error: ``... stopped at pin no_such_cell/A, which is not in the database``
stops with DRT-1231 every time        four rounds, then error: ``... stopped at pins without access point in four
                                      rounds``
===================================== ===========================================================================

This checks the handler's reading of the message and its rounds, not whether the real router then routes clean.

On the first build with spare cells
-----------------------------------

The first build with the spare clusters (commit e0eac7f's flow, from an empty build) ran the ECO as on release 1.1
and then sign-off. Two findings changed the ECO; both are scripted in ``flow/eco.tcl``.

Leaf buffer away from all its registers. The leaf ``entry[44].handle_clock`` read 131.5 ps of clock pin slew at TT:
its BUFx12f stood 41 um from its 13 registers, so every register was nearer the far sink than the buffer and no
split existed. The ECO now moves such a buffer to its registers' centre, legalizes it with the added cells and
routes its two nets again. On that build it moved from (87.26, 48.33) to (53.54, 41.08) um; three other leaves were
split as before.

Slew at a data pin. Sign-off's electrical check failed at SS in all four modes on one pin,
``u_account.p2_apb_error$_DFF_P_/D``, 328.3 ps against the 320 ps limit: a placement buffer (BUFx3, RVT) 101 um
from its only load, 38.0 fF of wire. The ECO now swaps the driver of every pin over its slew limit to SLVT, which
keeps the outline, place and wires, and stops if a pin stays over or hold falls below the floor. On that build's
final database and extraction the swap took the pin to 284.4 ps, with setup and hold unchanged (+4.2 and +6.9 ps,
the ECO's estimate). The report parser was given a line with a non-numeric slew and stopped with "unparsed line in
the slew report".

Setup margin and rounds. Sign-off read setup +3.8 ps at SS (release 1.1: +5.5 ps) at ``u_meter.p2_charge[4]``, a
path of RVT and LVT cells that the ECO's extraction put at +6.1 ps, above its 5 ps swap margin; the next path,
into ``u_account.table_full``, read +4.4 ps. Each round of swaps takes only the worst path to each endpoint, and the
tree into ``table_full`` gathers the counters of all 92 entries, so each round uncovers the next entry's path; two
rounds left it at +3.6 ps. On the routed database of that build, read in OpenROAD with the ECO's extraction:

=================================== ============ ============ ============
swap margin, rounds                 swaps        setup (ps)   hold (ps)
=================================== ============ ============ ============
5 ps, two rounds (as before)        51           +3.6         +6.9
8 ps, two rounds                    72           +3.6         +6.9
8 ps, until none is left (five)     93           +8.5         +6.9
=================================== ============ ============ ============

The ECO now swaps within 8 ps, in rounds until a round finds nothing to swap, at most six, in functional and BIST
mode and after the leaf changes. Sign-off's figures with it are in runs/release-1.2.rst.

Clock balance, setup target and the hold pass
---------------------------------------------

Release 1.4's first build signed off with 83.6 ps of clock skew (sign-off's figure: the spread of the ``clk``
register clock pins' latency at SS; macro pins are not in it), +5.4 ps of setup at SS and +3.0 ps of hold at FF.
Reading that build's clock arrivals on sign-off's SS extraction (the release 1.4 record) showed the tails: the
latest pins, ``u_account.entry[1].pending``, sat behind an RVT x1 clock gate that drove 14 um of wire and took
94 ps; two leaves on the north-edge split net ``clock_split_14`` and one other arrived 20 ps late behind trim
buffers that the tree stage had put in on placement estimates; the leaves of the split net ``clock_split_13``
arrived 385 to 389 ps, after 17 ps of wire on that net. The earliest were the gated branches of the sub-pool limit
and handle registers, 327 to 331 ps, against a median of 349 ps. Trying the SLVT flavour of the gate in a scratch
session on that database took its pins from 414.9 to 378.1 ps; the x2 and x3 sizes, which would need a new
placement, to 351.7 and 344.4 ps.

Three changes to the ECO followed, each run on release 1.4's routed database (the stages before the ECO unchanged),
with 8 threads:

- Clock balance (commit fea9cc3, ``balance_clock`` in ``flow/eco.tcl``), before the useful-skew moves: a register
  leaf whose latest pin is later than the median plus 33 ps loses the trim buffer ahead of it, or gets the SLVT
  flavour of a clock gate up to three levels above it, or moves up to the input net of the buffer that drives its
  net (at most six); a leaf buffer whose earliest pin is earlier than the median less 17 ps gets a trim buffer.
  Each move keeps the setup of the paths on the side that it costs, with the ECO's 8 ps setup margin beside the
  shift, and a move earlier keeps hold at ports, macro pins and untouched cells. On the release database it took 5
  trim buffers out, swapped 1 gate, moved 4 leaves up (29 to 39 ps earlier as timed without their new wire) and put
  70 trim buffers in; one early leaf was left, its launched paths' slack being short.
- Setup target and hold margin (commit c30f0ec): the useful-skew moves run while setup is under 10 ps rather than
  under 0, within the balance's window; the registers that launch the paths still under 10 ps take the SLVT
  flavour; and hold is patched to 7.5 ps rather than 3 ps. Release 1.3's aims were +9.3 and +6.8 ps at sign-off.
- Hold pass (commits fad7b47, 024cc36, ``flow/eco_hold.tcl``): the ECO's routed database is extracted in a run of
  its own and hold is patched on that extraction, at register and macro pins in functional mode with ``scan_en``
  free and in BIST mode, with the ECO's own procedures; the changed nets alone are routed again.

========================================= =============== =============== ===============
figure                                    balance         with the target with the pass
========================================= =============== =============== ===============
useful-skew moves, trims out and in       3 and 4         2 and 10        --
launching flops to SLVT                   --              3               --
hold patches, register and macro pins     17 and 1        67 and 3        14 and 0
cells added, removed; nets routed again   95, 8; 169      153, 7; 232     14, 0; 14
setup at SS, final extraction             +2.97 ps        +10.91 ps       +10.91 ps
hold at FF, final extraction              +0.58 ps        +0.25 ps        +7.57 ps
clock skew, sign-off                      49.7 ps         54.3 ps         54.3 ps
sign-off                                  PASS but        PASS (own       PASS but
                                          ``rebuilt``     output folder)  ``rebuilt``
========================================= =============== =============== ===============

The first column is the record build of commit fea9cc3 in the working checkout; the second, commit c30f0ec in a
worktree of its own, with sign-off run into an output folder of its own; the third, the hold pass on the second's
ECO database, which is release 1.4's build (runs/release-1.4.rst). "Final extraction" is the final stage's timing
on its own extraction, in functional mode, which gave sign-off's setup and hold at the first two columns' sign-off
to within 0.01 ps. Detailed routing of the changed nets read 0 violations in each run.

What the pass found. The ECO had patched hold to +6.0 ps on its own extraction, yet the final extraction read +0.3
ps on a scan path, ``u_meter.u_state2.rd_data[53]`` to the scan input of ``rd_data[54]``. The balance had hung
three more leaves on the trunk net ``clknet_4_7__leaf_clk_regs``, whose wire the ECO then routed again; the new
route brought ``clock_split_14``, below it, 15 ps earlier at FF, and with it the launching leaf. The ECO times its
clock moves with the changed nets unextracted, so a move on a trunk net changes the timing of every load on it
after the ECO has judged it. The pass patches what that leaves, on the routed wires themselves.

The useful skew that the target allows puts trim buffers ahead of capturing leaves, which made the latest register
pin 4.6 ps later than with the balance alone (54.3 against 49.7 ps of skew): its window check reads the capturing
leaf without its new wire. A window a few ps narrower for the useful skew alone is the next step, not yet run.
