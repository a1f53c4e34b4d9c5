Timing ECO on the routed database
=================================

The ECO stage (``flow/eco.tcl``) starts from the routed and filled database of the first full pass, the layout
judged in the record "First full pass and sign-off run". It extracts the routed wires with the kit's rules, which
gives the same functional-mode figures as sign-off (worst setup -90.15 ps at SS, worst hold +2.81 ps at FF),
repairs on those parasitics and writes ``6_4_eco.odb``. Every run below took ``6_3_route.odb`` of that
pass as input and ran OpenROAD 26Q2 on 4 threads in its own build folder. All slacks rest on the macros'
typical-only views, so they are estimates.

Result
------

The stage now repairs setup by threshold swaps alone. They keep every wire, so the extracted parasitics stay
exact, no net is routed again and the routing keeps its 0 markers. The swapped cells are those on the 400 worst
setup paths, taken to SLVT in two rounds. Swaps on paths that then fail hold (judged with ``scan_en`` free) are
undone. The stage stops with an error if a cell was added, removed, moved or changed outline, or if hold fails.

The figures below are from the last run of the stage (4 min 15 s, 2.8 GB peak). Functional mode is timed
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
(segments missing); the cause was not found in this pass. The stage is therefore off
the way to the final views again (``make eco`` still runs it), and the release is built from the routed database
without it. The next trial should write only the swapped masters back onto an untouched copy of the routed
database, and compare its wires with the input's before streaming.
