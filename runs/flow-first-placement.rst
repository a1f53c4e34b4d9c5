First placement of the full RTL
===============================

This run took the full RTL through the whole flow for the first time: synthesis in OpenROAD-flow-scripts at the
slow corner, then the project's own stages (floorplan, scan flop swap, power grid, global placement, timing repair
and detailed placement), and the flow checks of CI. Every figure below comes from this run, with the macros timed
from their typical-only Liberty, so the slacks are estimates. Run it with ``make place flow-ci``. The layout picture
``runs/flow-placed.png`` is made from this run's placed database by ``make flow-picture`` (``flow/picture.tcl``).

Results
-------

========================================= =======================================================
Figure                                    Value
========================================= =======================================================
Cells after synthesis                     38,065, of which 12 macros and 2,938 buffers
Flops after synthesis                     8,261, of which 8,180 swapped to SDFH
Clock gates (ICGx1)                       286
Die                                       292.680 x 65.070 um (aspect 4.498)
Core                                      290.520 x 62.910 um
Channels between facing macros            22.14 um
Utilization at floorplan, after the swap  53.99% (cells 5,932.7, taps 79.6, macros 3,855.9 um2)
Instances after placement                 43,131 standard cells (2,729 of them taps and end caps)
Cell area after placement                 6,185 um2, 15,804 LVT, 27,327 RVT, no SLVT
Setup at SS, func, after global placement WNS -241 ps, TNS -139.1 ns
Setup at SS, func, after repair           WNS -108 ps, TNS -52.6 ns, 912 endpoints failing
========================================= =======================================================

Setup is taken with ideal clocks, 5% OCV, 30 ps uncertainty and the scan flops in place. Hold was not judged, since
the clock tree is not built yet. The chains are not stitched, so the 8,180 scan inputs are open.

Worst endpoints after repair, by register:

==========================================  =========  ==========
Register                                    Slack, ps  Endpoints
==========================================  =========  ==========
``u_account.p3_charge_fit``                 -108       14
``u_account.pool_occupancy``                -107       384
``u_account.ac_new_count_held``             -94        1
``u_account.up_fit_if``                     -88        27
``u_account.p3_held``                       -87        12
``u_counters.d_word``                       -83        64
``u_meter.p3_product_low``                  -82        9
==========================================  =========  ==========

The missing 108 ps lies in the logic depth of the accounting stages and the counter update, which repair at this
stage cannot remove. They go back to the RTL.

Problems met on the way
-----------------------

``dbInst swapMaster`` refused every flop (``ODB-0045 Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L ->
SDFHx1_ASAP7_75t_L``), because SDFH has two more pins than DFFHQN. The swap now deletes each flop and creates its scan
twin under the same name with the same connections, and puts its scan enable on ``scan_en``.

The kit cells that the RTL instantiates were first marked ``dont_touch`` in the floorplan. ``global_connect`` then
skipped them (``ODB-0383 ... is marked do not touch and will be skipped in global connections``), and the layout check
found their supply pins open. The marking also stopped timing-driven placement from buffering ``trst_n``
(``RSZ-3006 Failed to insert buffer before loads for net trst_n``). It now comes in the repair stage, after the
electrical repair and after the supplies are connected, and only for the wrappers' cells named ``u_cell``.

The buffers that timing-driven placement adds had no supply connection (``FAIL: place934/VDD is not connected``).
Both placement stages now end with ``global_connect``.

``repair_design`` left ``scan_en`` unbuffered, with one buffer driving 8,467 scan enables, because the functional
constraints hold it at 0. A tie cell also drove 682 set pins. The repair stage now frees the test controls for the
electrical repair, which then put 123 buffers on five nets, and the floorplan runs ``repair_tie_fanout``.

========================================  ==========  =========
Net                                       Before      After
========================================  ==========  =========
Largest fanout on ``scan_en``             8,467       repaired
Largest fanout of a tie cell              682         1
========================================  ==========  =========

In shift mode OpenSTA passes no clock through a clock gate whose test enable is held at 1, so the constraints check
first reported the gated registers and ``apb_prdata`` as unconstrained. The check now holds the gates' test enables
at 0 in its own session. The first stage of the APB side's core reset synchronizer has, in scan modes, only the path
from ``rst_n``, which a maximum delay bounds and which has no hold check. The check counts such an endpoint apart
when it has a finite setup slack.

From a clean build, ``make flow-ci`` (synthesis through global placement and the three flow checks) took 4 min 35 s
on 8 threads, and ``make place`` another 3 min. A second run gave the same slacks.

Not checked
-----------

Hold, clock tree, routing, the scan chains and the SLVT share are later stages. ``signoff run --early`` on the
globally placed database passed lock, placement, exceptions, constrained and sdc, with a ``[[timing.port]]`` entry
for ``*`` (driver ``BUFx2_ASAP7_75t_R``, 3 fF, 0.35 ns in, 0.4 ns out) added to a copy of the sign-off
configuration. The scan false paths in the func, capture and bist constraints match no path until the chains are
stitched.
