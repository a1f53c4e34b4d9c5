Skyros-MCG design review
========================

The plan was checked against the requirements before any design work, and again later. Each finding below was worked
through as a concrete case. The table gives the failing case, its severity, the fix (or the reason for none) and the
test or run that covers it. Test names are
runs of the top-level testbench (``+test=NAME``) or of the directed-case bench, and are listed in the README with
their current results.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The FIFO read pointer moved at DS and the data arrived two cycles later, so one stream alone gave about one
       event in three cycles, and the third copy of a burst into an idle block left after 14 cycles.
     - serious
     - Each FIFO bypasses its macro when empty and otherwise reads ahead on credit into a three-word prefetch.
       Uncontended latency is 9 cycles.
     - ``workload`` (events_per_kcycle), ``single``, ``latency`` (verdict_latency_max)
   * - R2
     - The token loop had no clamp. One session hit every cycle with a rate above its consumption grew past its burst
       and wrapped the 24-bit field after about 2 ms.
     - serious
     - UP computes ``T + r - B``, ``T + r - c`` and ``B - c`` in parallel and clamps to the burst before taking the
       charge.
     - ``hammer``, with tokens read back over APB
   * - R3
     - The 16-bit stamp wraps after 61 ms, so a session idle for 65,537 ticks was refilled for one tick and dropped a
       trap that its burst covered. A session enabled long after reset got an arbitrary first refill.
     - serious
     - A refresh scheduler visits every session within 16,416 ticks (bound 2^15), forcing a slot only after 2^15
       cycles without an idle one. A configuration commit with enable set fills the bucket and stamps it.
     - refresh unit testbench, ``late_enable``
   * - R4
     - A release could overtake a later copy of the same original: the release freed the entry and sent free, and the
       copy then took a new entry and was charged again. Copies that reserved an entry each also stalled intake at 58
       originals.
     - serious
     - Interface rule 2 (a release only after every copy of its original has its verdict), asserted by the testbench.
       Only a copy of a new original needs an entry, so only it can wait.
     - ``table_full``
   * - R5
     - With one sub-pool per entry, a truncated copy in sub-pool 2 and a full copy of the same 9,000-byte original in
       sub-pool 9 either underflowed sub-pool 2 or were judged against the wrong pool.
     - serious
     - Changed by row N1 below: an original is charged to one sub-pool, that of its first copy's session, and every
       copy adds only what it adds to the original's largest charge there. The occupancy therefore always returns to
       zero.
     - ``two_pools``, directed cases
   * - R6
     - ``bist_mode`` came straight from the TAP and switched the macro multiplexers asynchronously, so an event in
       flight read a March word and queued requests were overwritten.
     - serious
     - The BIST request is synchronized, the block drains, and only then the ``bist_mode`` flop is set. Leaving BIST
       re-initializes as after reset.
     - ``bist``
   * - R7
     - Sub-pool limits and error counts were in ``pclk``. A limit changing from 0x7FFF to 0x8000 was sampled torn by a
       verdict, and an error burst of 11 events in 10 ns counted as one.
     - serious
     - Every register lives in ``clk`` in the unit that uses it, and each APB access is a dispatched event.
     - ``apb_traffic``
   * - R8
     - TDO launched on the falling edge missed a 10 ns budget against the rising edge by construction, and taking it
       against the falling edge credited time that no receiver gives.
     - serious
     - Every JTAG budget is taken against the rising edge, TDO is launched on the rising edge, and the chip-level TAP
       logic makes the falling-edge change (integration notes).
     - signoff timing on ``jtag_tdo`` in every mode
   * - R9
     - UP held about 1.5 ns of logic: the table lookup, the AC bypass, the reconciled extra charge and the sub-pool
       compare in series with the token loop.
     - serious
     - The release lookup moves to RD and P1, copies find their entry at intake, the extra charge is precomputed in
       P3 for both outcomes of the event ahead, and UP keeps parallel loops of about 600 ps.
     - placed timing at SS, UP paths in the run record
   * - R10
     - The refill multiply had no margin in two stages (about 1.29 ns listed for P2).
     - serious
     - A third stage, P3. Latency stays 9 cycles through the bypass, and forwarding is six deep.
     - placed timing at SS, P1 to P3 paths in the run record
   * - R11
     - Static IR: about 1.9 W/mm2, two thirds in the macro row, read about 3.2% with one feed point a bump against the
       2.4% limit.
     - serious
     - Feed points over each bump pad, M8 and M9 straps covering a third of the area a rail, two bump rows of each
       rail across the strip, and the power window on the sustained part of the workload.
     - signoff ``ir``: 1.80% on the closing runs (2.247% restated at 1.25 times the power, against 3%), and again
       on release 1.2 (runs/release-1.2.rst)
   * - R12
     - The sizing parameter moves the count by about 4,000 cells, and an estimate of 26,000 cells at depth 64 left the
       design far from 50,000 at any depth.
     - serious
     - Count cells at the first synthesis with hold buffers, set ``INFLIGHT_DEPTH`` within 32 to 96 to come nearest,
       and correct the planned size if it is still far off. Never pad.
     - first synthesis run record

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Ready was registered with a synchronous reset, so a transfer completed at the first edge after ``rst_n``
       asserted.
     - moderate
     - Ready is gated by the asynchronously asserted core reset.
     - ``resets``
   * - L2
     - Registers with a synchronous reset behind a clock gate did not reset from an all-ones start.
     - moderate
     - Each clock gate's enable includes the reset.
     - gate-level simulation from all ones
   * - L3
     - After ``rst_n`` alone, releases of copies admitted before it subtracted from a cleared session occupancy.
     - moderate
     - Such releases find no entry, count a release error and change nothing.
     - ``resets``
   * - L4
     - An APB access during a core reset hung the bus on a stopped clock.
     - moderate
     - It completes at once with ``apb_pslverr``.
     - ``resets``
   * - L5
     - Counters and session occupancy wrapped in well under a second at full rate.
     - moderate
     - Counters saturate with a sticky interrupt bit, and the occupancy saturates at zero. The specification gives
       the read interval.
     - directed cases (saturation itself is out of reach of a short run)
   * - L6
     - A FIFO write accepted when full in the same cycle as a pop read and wrote one address.
     - moderate
     - Registered ready counts every word already accepted and never lets a word into a full FIFO.
     - ``random``, ``workload``
   * - L7
     - The table-full stall and the DS arbiter were combinational, and the BIST broadcast crossed the strip in one
       cycle.
     - moderate
     - Both come from registers, and the broadcast is registered once mid-strip.
     - placed timing at SS

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - Entries were reserved by handle but keyed by {handle, sub-pool}. With all entries held, a copy of a held
       original for a session in another sub-pool hit on its handle, was dispatched, and needed an entry at AC that
       did not exist.
     - serious
     - One entry an original, found by order at intake and by handle for releases, with the sub-pool recorded when
       the entry is taken.
     - ``two_pools``, directed cases
   * - N2
     - Moving a session to another sub-pool with copies held made their releases miss, so entries, charges and
       occupancy leaked until intake hung.
     - serious
     - A release takes the sub-pool recorded in its entry, never the session's current configuration.
     - ``two_pools``
   * - N3
     - The unscanned ``bist_mode`` flop is fed from flops on the chains, so a shifted pattern could set it and the
       capture would run through the BIST multiplexers.
     - serious
     - ``bist_mode`` is forced to 0 while ``scan_mode`` is 1, by a gate after the flop and before its named buffer.
     - scan capture simulation with random chain contents (planned with the chains)
   * - N4
     - A dropped first copy returned its reserved entry while a sibling behind it relied on it, so a new original
       could take the same entry.
     - serious
     - An entry stays in use while its pending number (copies in the pipeline) is not zero.
     - directed cases, testbench run for a dropped first copy
   * - N5
     - BIST entry deadlocked with the table full: the drain waited for the copy FIFO, which waited for a release that
       the lowered ready kept out.
     - serious
     - During the drain a copy that needs an entry and finds none is dispatched as a drop.
     - ``bist``
   * - N6
     - With the copies of different originals interleaved, the first copy of a 65th original stalled the stream ahead
       of second copies whose verdicts the release rule waited for, so both sides hung.
     - serious
     - Interface rule 1: all copies of one original are consecutive on the copy stream. The testbench asserts it.
     - every testbench run (assertion on the stimulus)

Found during the work
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The interface specification had ``apb_pready`` high while ``presetn`` was asserted, so a transfer could
       complete while the slave was in reset.
     - moderate
     - ``apb_pready`` is low in reset and for the two cycles of the synchronizer; the specification was corrected.
     - ``resets``
   * - W2
     - A table entry costs about 220 cells, not 130, so the plan's depth estimate was off by a third.
     - minor
     - The depth was set from measured synthesis counts (92).
     - first synthesis run record
   * - W3
     - The configuration bank select fanned out to 100 loads across the strip in P1, and the sub-pool and token
       loops had adders after the admit decision, so placement missed the clock by 89 ps at depth 92.
     - serious
     - Registered one-hot selects, and both outcomes summed before the admit.
     - placed timing record
   * - W4
     - Chains 10 to 13 end on counter read-data capture flops without reset, so ``scan_out[13:10]`` is unknown after
       reset in functional mode.
     - minor
     - Each ``scan_out`` leaves its chain through an AND gate with ``scan_mode``, so it is 0 in functional mode.
     - four-state netlist simulation (no unknown sample on the clock-tree database of commit 5a01ad8)
   * - W5
     - The ``clk`` tree's skew at the gated branches (149 ps at SS) put about 4,160 hold buffers on scan inputs, and
       the first detailed route left 20,639 markers, mostly on M2 and M3.
     - serious
     - Hold repair takes the HB delay buffers, the chains keep each clock gate's flops together within 20 um
       windows, each macro is clocked from its own leaf buffer twin, and global routing keeps more of M2 and M3.
       The next detailed route finished with no marker after four iterations.
     - runs/flow-scan-hold.rst, runs/table.rst
   * - W6
     - ``trst_n`` released ``done_previous`` and ``fail_sample`` in the TAP while their next state followed the
       unreset BIST done synchronizer, so a release within two ``tck`` cycles of a finished BIST could leave a
       partial status sample.
     - moderate
     - Both registers hold in Test-Logic-Reset, and the integration notes ask for ``jtag_tms`` high while
       ``trst_n`` is released.
     - sign-off crossings check (TAP reset entry), ``bist``
   * - W7
     - A chain passed to another clock right after ``u_apb.u_core_ready_sync.first``, so the synchronizer's first
       stage drove a lockup latch as well as its second stage.
     - moderate
     - The stitching script moves a synchronizer's first stage back from the end of every clock run.
     - sign-off crossings check on the stitched netlist
   * - W8
     - Scan shift pulses ``clk`` and ``pclk`` in phase, but functional-mode hold repair never sees the paths between
       them, which missed hold by up to 54 ps at FF in shift mode.
     - moderate
     - A shift-mode hold repair session follows the functional repair after the clock tree.
     - runs/flow-scan-hold.rst

Reading the first full pass
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The stock clock tree spread ``clk`` over 126 ps at SS (sign-off: 94.7 ps of skew). Its last H-tree branches
       drove leaves up to 72 um away, which drove the hold buffers (7,013 on that pass), the router's first-pass
       markers on M2 and M3 and the port register ``bm_handle[8]`` at 55 ps from the mean arrival.
     - serious
     - SLVT clock buffers in clusters of 24 sinks within 30 um, level balancing, and a trim that delays every leaf
       more than 10 ps ahead of the 75% quantile of the sink arrivals. Late arrival spread 80.8 to 27.9 ps, hold
       buffers at the tree 2,416 to 962, on the same placement.
     - runs/flow-clock-tree.rst, sign-off clocks
   * - C2
     - The design had no setup margin against synthesis noise. Placed WNS at SS moved from -3.1 to -67.9 ps over
       RTL changes of no function, and the routed layout missed by 90 ps on the P3 charge-fit path
       (``p2_limit[8]`` to ``p3_charge_fit``, 25 levels after a 90 ps rebuffer).
     - serious
     - P3 adds the limit, the charge and the held charge in one carry-save step for both sources of the held charge
       and selects after the adders; the sub-pool occupancy is written a cycle later from ``pool_last``. Placed WNS
       -67.9 to -3.6 ps with no margin; placement and the tree now repair with 40 and 20 ps of margin.
     - placed and routed WNS, runs/rtl-timing.rst, sign-off slack
   * - C3
     - Flat synthesis merged the wrappers' BIST compare registers (``expect_ready``, ``check_ready`` and their
       pending bits) into one or three copies, so BIST compare paths crossed the strip and missed by 369 ps at SS.
       The same merge took the meter's pipeline copies into the accounting unit's and three more pairs.
     - serious
     - Each wrapper's BIST registers and each unit's pipeline copies are kept by a keep attribute on their
       ``always`` blocks. ``u_mbist.issue_read`` and ``bist_read`` still merge into ``issue_check`` and
       ``bist_check``, which carry the same signal to the same wrappers and are not copies.
     - netlist search of the synthesized registers, sign-off slack in BIST mode
   * - C4
     - The IR check counts each macro's own Liberty power (about 5.6 mW at 1.1 GHz from its clock pins) plus the
       specification's 2 mW, about 7.6 mW a macro and 91 of the 113 mW in all.
     - moderate
     - The limit stands. The plan states how the check's macro power differs from the specification's assumption,
       and the grid is sized for the check's figure.
     - sign-off ir, plan (power grid)
   * - C5
     - The floorplan derived the outline from the netlist's cell area, so any netlist change after freeze would
       move the die.
     - moderate
     - The floorplan takes the frozen core of 305.478 x 66.420 um and reports the utilization that results.
     - sign-off goal ``die_area_um2``, own targets check
   * - C6
     - The table depth of 92 was chosen by counting estimated hold buffers toward the planned 50,000 cells. Hold
       buffers serve no function and fall with a better tree.
     - lesser
     - The sizing is restated at synthesis without hold buffers: about 43,100 cells at 92 and 44,100 at 96, the
       largest legal depth. The depth stays 92 and the planned size is about 43,000 cells.
     - runs/synth-depth.rst
   * - C7
     - The ECO stage had never completed on a routed database, so the last fixes had no scripted stage.
     - moderate
     - The stage now completes: threshold swaps on the failing paths, timed on extracted parasitics, with no new
       cell. On the closing run it took setup from -31.1 to -26.1 ps, but the final views built from its database
       failed routing, DRC and LVS. The cause was its extraction (C12); since that fix it is on the way to the
       final views again.
     - runs/flow-eco.rst, runs/closing.rst
   * - C8
     - No ``make signoff`` had run as one from a clean checkout.
     - moderate
     - One closing run from a clean checkout with ``build/`` empty: 1 h 37 min on 15 cores.
     - runs/closing.rst
   * - C9
     - The BIST drain took the core as drained from the previous cycle's idle state while the core's ready and the
       APB grant were still open, so an APB read granted in the drain's first cycle ran after BIST mode had started
       (``COUNT_ADMIT`` returned a stale word without ``pslverr``), and a copy accepted the cycle before had no
       verdict before BIST mode.
     - serious
     - The drained flag also needs the core's ready register low, so it is taken only once ready has been closed
       for a cycle. BIST mode starts at most two cycles later.
     - ``bist`` (the drain race sweeps, also ``+test=drain_race`` alone)
   * - C10
     - The global router keeps only the clock tree's upper nets on M4 and up (the clock layer range applies to
       nets that drive no register) and routes the leaves as signals on M2 and M3. A leaf of 24 registers in two
       groups 27 um apart, driven from BUFx24 at 13 ps, reached 118 ps of slew at TT once extracted (limit 60 ps),
       where every other leaf stayed under 41 ps.
     - moderate
     - A leaf longer than 55 um whose registers lie in two groups more than 12 um apart is cut at the gap, each
       group with its own leaf buffer; shorter long leaves keep BUFx24.
     - sign-off clocks (clock pin slew at TT)
   * - C11
     - The resizer's repeaters on ``scan_en`` drove 60 to 90 scan inputs a net, which passed on estimated and
       global-route wires and reached 0.34 to 0.36 ns once extracted, against 0.32 ns.
     - moderate
     - The scan enable gets its own buffer tree after stitching: its loads grouped by place, at most 16 to a
       buffer, in three levels below the port buffer (703 buffers in place of 144 repeaters).
     - sign-off electrical
   * - C12
     - The ECO stage extracted parasitics in the run that then wrote its database. The extractor rewrites the
       wires and drops the router's patches (90,990 fell to 280), so the closing run's GDS failed routing, DRC and
       LVS.
     - serious
     - The extraction runs on its own and writes only the SPEF; the ECO reads the routed database afresh and
       compares a checksum of every net's wire before it writes. The ECO is back on the way to the final views.
     - runs/flow-eco.rst, sign-off routing, drc, lvs
   * - C13
     - The BIST drain (C9) holds only while the synchronized BIST request does not fall and rise again within about
       two core cycles: a drained flag left from a first drain then lets ready reopen for a cycle and an APB access
       be granted as BIST mode starts. The TAP raises its TEST_CTRL bits only at Update-DR, at most every 22 core
       cycles at 50 MHz, so it cannot make that sequence. This was found by a bounded proof of the intake and BIST
       controller in a scratch folder, which is not part of the project's checks.
     - lesser
     - None in the RTL. The integration notes state that the BIST request must stay high for at least 16 core
       cycles once raised.
     - integration notes (Test modes)
   * - C14
     - After the leaf cut of C10, one gated leaf of 14 registers in three groups over 30 um by 27 um,
       ``entry[57].count_clock``, still reached 66.8 ps of slew at TT once routed and extracted: 2.4 kohm of M2/M3
       wire and vias between its ``BUFx24`` and the far registers. No gap cut reaches it, and cutting every leaf
       over 40 um at the tree had cost 23 ps of setup.
     - moderate
     - The ECO times the routed database at TT on its own extraction and gives each leaf with a clock pin over
       54 ps a copy of its buffer at the centre of the far registers, then routes the three changed nets again.
       The leaf's pins read 12.3 to 21.8 ps afterwards.
     - sign-off clocks (clock pin slew at TT), runs/flow-eco.rst

Reading release 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The base layers hold no spare cells, so a logic fix found after the masks are made needs a full respin.
     - serious
     - Spare clusters on a 12 um grid in the base layers (release 1.2), reconnected in metal for later fixes. The
       spare inventory is generated from the final database and compared by sign-off.
     - release 1.2 sign-off (``rebuilt``), own check ``check-spares``
   * - D2
     - Sign-off counts 25,964 excepted endpoints of 82,964 timed, and no document says which exception covers
       which. A reset bound in the scan modes can't be told from a blanket.
     - moderate
     - A census of the exceptions, each with its mode, the endpoints that it covers and its reason, generated from
       the final database.
     - census table in the constraints guide, from the release 1.2 database
   * - D3
     - Row R11 still named the IR run as not yet run, though the closing runs give 1.80%.
     - lesser
     - The row's covering column now names the closing runs and release 1.2.
     - this table
   * - D4
     - Sign-off margins are thin (setup +5.5 ps at SS, hold +3.6 ps at FF in shift mode), on typical-only macro
       views, and a respin with spares can lose them.
     - moderate
     - Release 1.2 keeps both at least at release 1.1's figures, or its run record gives the cause of each loss.
     - runs/release-1.2.rst (before and after table)

Spare cells
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Spare scan flops placed before stitching are taken as chain flops. The stitcher stops on a clock pin tied
       to TIELO, then on a tied SI, and the final scan check fails an SDFH on no chain.
     - serious
     - The stitcher, the own scan checks and the chain description skip ``spare_*`` by name.
     - release 1.2 stitching (126 spare flops left off), ``check-targets`` and ``check-scan-shift``
   * - S2
     - A spare flop joined to the nearest leaf often lands on an unrelated gated leaf or on ``pclk``, and its new
       flop-to-flop links need hold delay, while a new delay cell would change the base layers.
     - serious
     - The flop takes its clock from a leaf of its own domain and gating and is stitched beside a flop on that
       leaf. Each cluster carries an HB4xp67, and the change writes its own chain description.
     - release 1.3 (metal revision 1): the spare flops joined the interrupt registers' own free-running leaves,
       were stitched beside them into chain 8, and the ECO wrote its own chain description. The new links needed
       no delay cell: their worst hold was +22.4 ps at FF in release 1.3's sign-off, in every mode.
   * - S3
     - RVT x1 spares are slower than the LVT logic they stand in for, on a block closed at +5.5 ps, and a threshold
       swap changes implant masks.
     - moderate
     - LVT spares with NAND2x2 and NOR2x2. A fix on a path with less slack than the detour costs is a base-layer
       change.
     - release 1.3's sign-off timing (metal revision 1): setup +9.3 ps and hold +6.8 ps overall, the change's own
       paths at +74.9 ps setup at worst. The ECO uses LVT spares only and stops if any cell's master, place or
       orientation changed, so no threshold swap can enter.
   * - S4
     - Listing spares as exceptions to a frozen-layers comparison can only hide a spare that was moved, resized or
       swapped, and the flow's repairs free ``dont_touch`` cells and swap thresholds.
     - moderate
     - No spare is such an exception. The spares' masters and places are compared through the inventory, and the
       tree's and the electrical repair's freeing of ``dont_touch`` cells skips them.
     - release 1.2 inventory (``rebuilt``), ``check-spares``
   * - S5
     - Routed databases aren't committed, so the release's database is whatever make rebuilds, and a change that
       wrote over the release's final database would make start and result one file.
     - serious
     - A committed base-layer digest compared by sign-off. A metal-only change starts only when the rebuilt
       database matches it (``make check-base-layers``), with its own configuration and outputs.
     - release 1.2 ``rebuilt``, the digest's bad-input cases

Reading release 1.2
-------------------

Release 1.2 as built (its run record, README, sign-off configuration, spare inventory, exception census and layout
picture) was read for faults. No flow was run for this reading. The release 1.3 runs named in this table and the
next are recorded in runs/release-1.3.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The release 1.2 database came from three make invocations at three commits, and no second build has given
       its base-layer digest again. A metal change on a rebuilt database could then start from masks other than the
       released ones, and only the frozen-layers comparison at its end would show it.
     - serious
     - Metal revision 1 starts from one ``make signoff`` of release 1.2 from an empty build, and the ECO stage stops
       unless that database's base-layer digest equals the committed one. A mismatch is traced to its cause (a
       thread count, an unordered loop) and never accepted. The rebuild's wall time is recorded.
     - release 1.3's base rebuild (one ``make signoff`` from an empty build; digest compared with the committed
       one)
   * - E2
     - 98 clock leaves have their buffer more than 15 um from the centre of their registers, most of them gated
       leaves whose clock gate stands apart. Such a leaf costs clock power and skew, and a spare flop joined to it is
       clocked through a long, slow net.
     - moderate
     - Each spare flop of metal revision 1 takes, among the leaves of the interrupt registers, the one whose buffer
       is nearest, and the ECO logs that distance. Placing clock gates and leaf buffers by their registers moves
       cells, so it is not done in a metal revision.
     - release 1.3's ECO log: each spare flop's leaf buffer distance
   * - E3
     - The exception census covers 12,952 endpoints, 25,904 with setup and hold counted apart, while sign-off
       reports 25,964 excepted: 60 endpoints are not accounted for.
     - lesser
     - None beyond keeping the census current. The constraints guide states the difference and that sign-off's
       counting rules were not read.
     - the census, made again at each release

Metal revision 1
----------------

The plan of release 1.3 was worked through case by case against release 1.2 as built. No fault was shown in the
reach or number of spares, the chain balance, the choice of clock leaf or the frozen and rebuilt comparisons.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Software writes 0x8 to ``IRQ_ENABLE``. The write data is 24 bits wide at P1 but only 3 bits from P2 to AC
       (``p2_apb_wdata`` to ``ac_apb_wdata``), so bit 3 has no net where the interrupt registers load. Carrying it
       down the pipeline costs four more spare flops, and wiring P1's bit to AC against a reference that carries it
       fails equivalence.
     - serious
     - The patched RTL takes bit 3 from ``p1_apb_wdata[3]`` at AC. This is correct because the APB slave holds the
       request word until the access is acknowledged, so P1 still holds the write's word when it reaches AC. An
       assertion checks it on every interrupt register write, and the path is timed as a normal single-cycle path.
     - equivalence of the ECO netlist with the resynthesized patched RTL (passes in release 1.3); assertion in the
       patched RTL, never seen to fail in the bench
   * - M2
     - The four-state reset bench and the BIST-through-TAP netlist bench both expect ``ID[31:16]`` = 0x4D01 and
       IDCODE 0x0534D001, so two of the project's own checks fail on a correct metal revision.
     - serious
     - Every bench and check that reads ``ID`` or IDCODE is part of the patch.
     - own checks on the ECO netlist (four-state reset, BIST through the TAP and scan shift pass in release 1.3)
   * - M3
     - If bit 3 is set in every cycle of a full table, a handler that clears it is entered again at once for as
       long as the table stays full, and every APB access takes an intake cycle. A release 1.2 driver that writes
       ones to unlisted ``IRQ_ENABLE`` bits also enables it without knowing.
     - lesser
     - Bit 3 is set on the rising edge of the table-full flag, with a third spare flop holding the flag's value of
       the cycle before. The integration notes ask drivers to write unlisted bits as 0 and give the version field
       that tells the releases apart.
     - directed cases in the patch
   * - M4
     - On the ECO database the spare check fails every reconnected spare (inputs off the tie net, outputs driven)
       and still counts used spares toward reach, and the targets check counts every spare flop as off the chains.
     - lesser
     - The ECO's spare inventory marks each spare that it uses. The spare check exempts exactly those from the tie
       and open-output rules and measures reach over the free ones, and the targets check counts joined spare flops
       as chain flops from the ECO's chain description.
     - own checks on the ECO database, and the spare check's bad input (a used spare left unmarked must fail); both
       as stated in release 1.3
   * - M5
     - On the first run of the ECO the three nearest spare flops, in neighbouring clusters, left 103 logic cells
       15.1 to 17.6 um from a free flop, and the first repeater's buffer left 3 cells 15.6 um from a free buffer,
       so the spare check failed its reach over the free spares. Found by running the ECO.
     - lesser
     - The ECO takes the nearest free spare of each kind whose use keeps that kind's free spares within 15 um of
       every logic cell, and logs each spare that it passes over. The change then uses spares up to 18.4 um from
       the logic that they join, which its slack allows.
     - own spare check on the ECO database (free spares within 14.9 um in release 1.3)
   * - M6
     - The assertion on bit 3 of the write data compares ``p1_apb_wdata[3]`` with the word that the intake stage
       holds in the same cycle, not with the word as it was dispatched, so a word that changed and changed back
       between dispatch and AC would pass it. Found by reading the patched RTL.
     - lesser
     - None: the APB slave holds the request word until the access is acknowledged, so no such change can occur, and
       the bench checks bit 3 of every IRQ register read against the reference model.
     - the patched bench's reads of ``IRQ_STATUS`` and ``IRQ_ENABLE``

Reading release 1.3
-------------------

Release 1.3 as built (its run record, README, the ECO's sign-off configuration, patch and log excerpts, the layout
picture, the memory wrappers and the memories' Liberty) was read for faults. No flow was run for this reading.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Release 1.3's ECO level was made by later make invocations in the release build, and no build had made the
       ECO's database again, so the metal revision's masks had never been rebuilt by one ``make signoff`` from a
       clean checkout.
     - serious
     - One ``make signoff`` from an empty build at tag ``v1.3`` in a clean clone, both levels, with its wall time,
       both verdicts, the record check, and the digest, chain description and spare inventory compared with the
       committed ones.
     - runs/rebuild-1.3.rst
   * - G2
     - A new set of base layers built from the main line's RTL would lose ``IRQ_STATUS[3]`` and the revision fields,
       because release 1.3's function existed only as a patch on a copy, so software written for 1.3 would break.
     - serious
     - The RTL, reference model, testbench, directed cases and own benches carry the function as ordinary source,
       with revision B's fields (``ID[23:16]`` 0x03, IDCODE 0x2534D001). Bit 3 of the write data is carried down the
       pipeline, so the P1 tap and its assertion (row M6) are gone. The metal-only level left the main line and
       release 1.3 is built from its tag.
     - the bench's twelve runs, the directed cases and the four-state reset of the RTL on revision B's RTL
   * - G3
     - Every memory clock pin is clocked in every cycle: 22 pins at 1.345 pJ an edge draw 65.1 mW of 116.6 mW, while
       the workload needs 5 to 9 of them in a cycle.
     - serious
     - Revision B gates each memory clock pin by its port's access. The baseline measures each pin's share of
       needed cycles first.
     - runs/power-baseline.rst; the gating waits for revision B's second step
   * - G4
     - The set and the write-1-to-clear of ``IRQ_STATUS[3]`` in one cycle were covered only by the testbench's
       sweep, because the case format could not place an APB write in the cycle of the table filling.
     - lesser
     - A directed case places the write in that cycle, with the case format extended for it.
     - the directed case ``irq_fill_clear``

Revision B
----------

The plan of revision B was worked through case by case against release 1.3 as built (the memory wrappers, intake,
meter, counters, configuration and their Liberty). It confirmed the plan's power arithmetic (1.345 pJ an edge, 22
pins, 65.1 mW) and showed no fault in read data while a clock stops, the power check's activity source, a latch-based
gate in gate-level simulation, equivalence, or the gates' test enable in shift and BIST.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The project's clock gate is the kit's x1 cell. Driving one 25 fF macro clock pin it gives a 329 ps edge at SS,
       over the kit's 320 ps and the macro's 227 ps limits, and about 190 ps of delay, at all 22 pins.
     - serious
     - A gate of enough drive for the memories (x4 gives about 65 ps at that load), or a clock buffer after the gate,
       with its delay counted in the enable budget. Done with no buffer: every pin is driven by a gate of its own in
       the memory wrapper, an ICGx5 that placement swaps to its SLVT flavour and places beside the pin.
     - closed at revision B's second step: pin slew 45 to 46 ps at SS after the clock tree at all 22 pins (the
       memory gate table of the flow at commit b4ffac7); sign-off's slew and clock pin slew figures in the release
       1.4 record
   * - B2
     - Ten of the 22 enables (state reads, configuration macros, FIFO read and write) depend on the same cycle's
       arbiter grant, and a gate's setup is taken at its own clock pin, earlier than the macro's by the gate's delay.
       The path into a state bank's read enable had +109 ps at placement, so an x1 gate would leave it near -100 ps.
       Deciding a cycle earlier would move arbitration, latency and the FIFO credit, which the fixed testbench
       checks.
     - serious
     - Enables from registers gate exactly. The ten gate exactly only where placed timing meets the gate's setup
       with margin, else by a registered enable that covers every access of the next cycle, while the macro's own
       enable pins still decide exactly. The extra clocked pins are counted in the power estimate. As built, the
       configuration macros and the FIFO ports gate exactly, and only the four state bank read pins take a
       registered superset (``ds_bank_open``, the banks of the waiting heads, a latched APB commit or state read
       and a due or forced refresh).
     - closed at revision B's second step: the enable table at placement and after the clock tree, 18 exact and 4
       registered, worst enable slack 112.0 ps at placement and 63.8 ps after the tree in release 1.4's build
       (80.5 ps in the first layout's); power 71.1 mW at the workload in the release 1.4 record
   * - B3
     - The plan had the bench count internal memory pins and add cases as new runs. Sign-off's bench reads only the
       top's ports and allows twelve runs (all used) within 40 s, and an extra bench counts at no release and runs
       on no netlist.
     - moderate
     - The new cases are folded into the twelve runs within 40 s, and pin use is counted by a script of the
       project's own on the workload's activity.
     - the bench's twelve runs and their time; runs/power-baseline.rst for pin use
   * - B4
     - A split of the macros' 90.8 mW by Liberty pin class, closed by subtraction, would credit data pins with the
       24 mW that the specification adds for IR (2 mW a macro), and send the other power work after nothing.
     - moderate
     - The baseline lists the 24 mW allowance on its own row. Gating cannot reduce it.
     - runs/power-baseline.rst
   * - B5
     - The 1R1W model samples the write pins on ``rclk`` with a comment that both clocks are one net. Once the ports
       are gated apart the comment is false, though the read-during-write check still sees aligned edges.
     - lesser
     - The models clock each port on its own pin and say so.
     - closed at revision B's second step: the register-file models read on ``rclk`` and write on ``wclk``, and a
       read and a write of one address at one instant leave the read data unknown (commit 7ecdd1b); sign-off's
       gate-level simulation on the final netlist passes in the release 1.4 record

Reading revision B's first step
-------------------------------

Revision B's first step as it stands on the main line was read for faults: the RTL of the fold-in, the record of
release 1.3 rebuilt by one ``make signoff``, the power baseline, the README and the testbench's list of cases. No
flow was run for this reading. The fold-in carries release 1.3's function, the rebuild made both levels' masks again,
and the baseline adds up to sign-off's report.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A gated memory clock is safe only while every access of a port falls in a cycle in which its gate is open.
       The testbench reads only the ports, and two accesses cannot be seen there (a FIFO written and read at one
       address in adjacent cycles, and the one-cycle counter stall), so a registered superset enable one cycle short
       could pass the fixed bench.
     - serious
     - Each memory wrapper asserts that its macro's own enable at a clock edge finds that port's gate open. The
       assertions are in the RTL, so every RTL run checks them. The gated RTL's ports are compared with step 1's
       cycle by cycle, and a bench of the wrappers drives the two cases that the ports cannot show.
     - the wrapper assertions, active in every RTL run, sign-off's bench included; ``make check-ports`` (the ports
       against step 1 over the twelve runs and the directed cases); ``make check-memory-gates`` (the wrapper
       bench); a run with one enable a cycle short, which fails the assertion
   * - H2
     - Sign-off's power holds no internal energy for the macros' address and data pins, about 3.2 mW at the
       workload, so the reported figure reads low by that much whether the clocks are gated or not.
     - moderate
     - The power goal of 85 mW is set on ``power_mw`` in the sign-off configuration, once on the reported figure
       and once with the 3.2 mW added.
     - sign-off's two power goals; 71.1 mW and 74.3 mW in the release 1.4 record
   * - H3
     - Under the workload both FIFOs always hold words, so a registered superset would clock both FIFO read pins in
       every cycle: 8,000 extra edges each in 16,000 cycles, about 3 mW of the superset's 8.2 mW.
     - moderate
     - The FIFO read pins gate on their exact enables, which meet the gate's setup with margin, so the refill read
       was left as it was.
     - enable slack of the two FIFO read gates 178.4 and 189.0 ps after the clock tree (the memory gate table of
       release 1.4's build); each FIFO pin clocked only in its 8,000 needed cycles of 16,000 in the release 1.4
       power record
   * - H4
     - The clock tree has 2,591 buffers and 396 gates for 10,326 registers and 22 macro pins, about one buffer for
       four sinks, and draws 9.3 mW, the largest group left after the macros once they are gated.
     - moderate
     - The tree's structure (sink clustering, buffer sizes, the wire along the 4.5:1 strip) is read, and changed
       only where a cause is found, keeping skew and setup at least at release 1.3's, without a sweep.
     - the reading in the first layout's run record: 1,738 of the 2,253 ``clk`` buffers sit below the 398 gates,
       three to five a gate, which the builder adds for every gated net; twin buffers gone and far leaves moved
       (0 over 15 um); the per-gate subtrees not yet changed; clock group 8.97 mW (est.) and skew 54.3 ps in the
       release 1.4 record, after the ECO's balance (row K2)
   * - H5
     - The twelve runs take 31 to 32 s of the 40 s that sign-off allows on an idle machine, and gate models and
       assertions in the RTL add to that.
     - lesser
     - The bench time on the gated RTL is recorded and kept within the limit with margin for a loaded machine. The
       testbench stays as fixed at step 1.
     - sign-off's bench on the gated RTL at commit 7ecdd1b, ``rtl_simulation_s`` 23.2 s; 15.0 s in the release 1.4
       record

Reading revision B's first layout
---------------------------------

Revision B's first routed layout (the first layout's run record) and release 1.4's first build (the release 1.4
record) were read for faults: their tree stage logs, ECO logs and sign-off reports, and the clock arrivals of that
build's final database at SS on sign-off's extraction. Row K4 comes from the build that fixed K2 and K3 (the ECO's
run record, section "Clock balance, setup target and the hold pass").

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The tree stage counted the memory clock gates, which join the tree after it is built, as loads of the long
       branches that it splits. One split buffer took only gates, and the counter banks' macro pins were clocked up
       to 77 ps after the registers that feed them at FF: hold failed by 3.6 ps on the BIST address into counter
       bank 0, a path that the ECO's hold patch did not see, since it ran in functional mode only.
     - serious
     - The gates join the tree after the splits, on the input net of their nearest register's leaf buffer. The ECO
       also patches hold at macro pins in BIST mode, with each cell checked against the pin's functional setup.
     - sign-off of release 1.4's first build: hold +3.0 ps at FF in every mode, the BIST address path met without
       a patch
   * - K2
     - Sign-off's skew is 83.6 ps, against about 50 ps aimed at. Sign-off's figure is the spread of the ``clk``
       register clock pins' latency at SS, macro pins left out. The tree stage trims early leaves on placement
       estimates and nothing balanced the tree on routed wires: the latest pins sat behind an RVT x1 clock gate that
       drove 14 um of wire (94 ps in the gate), two leaves on the north-edge split net behind trim buffers, and the
       leaves of another north-edge split net after 17 ps of its wire; the earliest were the gated branches of the
       sub-pool limit and handle registers, 327 to 331 ps against a median of 349 ps.
     - moderate
     - The ECO balances the tree on its extraction before its useful-skew moves: trim buffers out of late leaves
       and into early ones, the SLVT flavour for a slow clock gate above a late leaf, and a late leaf moved up a
       level, each within a 50 ps window around the median and guarded by the paths on the side it costs.
     - the release 1.4 record: sign-off's skew 54.3 ps, 4.3 ps over the aim (49.7 ps with the balance alone, in
       the ECO's run record); the narrower window for the useful skew is not yet run
   * - K3
     - Release 1.4 met setup by 5.4 ps at SS and hold by 3.0 ps at FF, below release 1.3's 9.3 and 6.8 ps. Hold
       sat at the ECO's 3 ps floor on a scan path, and the ECO's useful skew stopped once setup was met.
     - lesser
     - The ECO's useful-skew moves run while setup is under 10 ps, within the balance's window; the registers that
       launch the paths still under it take the SLVT flavour; hold is patched to 7.5 ps.
     - the release 1.4 record: setup +10.9 ps at SS in func, capture and BIST, hold +7.6 ps at FF in every mode
   * - K4
     - The ECO times its clock moves with the changed nets unextracted, and routing a changed trunk net again
       changes the delay to every load on it. With the balance, the trunk net above ``clock_split_14`` was routed
       again and that split buffer came 15 ps earlier at FF: the ECO had patched hold to +6.0 ps, and the final
       extraction read +0.3 ps on a scan path below it.
     - serious
     - A hold pass after the ECO extracts the ECO's routed database and patches hold on it, at register and macro
       pins, in functional mode with ``scan_en`` free and in BIST mode.
     - the ECO's run record: hold +0.3 ps on the final extraction without the pass, +7.6 ps with it, as sign-off
       read it

Reading release 1.4
-------------------

Release 1.4 as built (the README, the release record, the memory gate table, the ECO's run record, the memory
wrapper RTL, the floorplan picture and the stage paths) was read for faults, with the faster grade of revision C in
view. No flow was run for the reading itself.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - A clone of the repository holds no release tags, so ``git checkout v1.4`` (and v1.1 to v1.3) fails for a
       recipient, and only release 1.4's commit was named beside its tag.
     - moderate
     - The README names every release's commit beside its tag and builds each release from its commit.
     - the README's release table
   * - J2
     - Setup at SS read -20.6 ps at placement, -35.3 ps after the tree's repair, -120.4 ps once every net was
       routed again, -34.2 ps after repair on those routes and -18.2 ps on the extraction. The estimates that
       placement and the tree repair work on miss the routed wire by about 100 ps on the worst paths, which at
       833 ps the routed ECO cannot absorb.
     - serious
     - The gap is measured path by path (per-layer resistance and capacitance, layer assignment, detours) and the
       estimate or the layer assignment corrected, so that repair before routing sees the routed wire.
     - the wire trial (runs/wire-trial.rst): the estimate stands, and the detours were the full global route's;
       the router is resistance-aware; the closing run read -7.1 ps on its final global routes, -4.5 ps on the
       extraction and +5.6 ps at sign-off after the ECO (runs/revision-c-closing.rst)
   * - J3
     - The exception census in the constraints guide is from the release 1.1 and 1.2 database, and a census of
       release 1.4's differs by a few dozen endpoints.
     - moderate
     - The census is generated on each release's final database and committed with it.
     - doc/exception_census.rst, regenerated on revision C's closing database
   * - J4
     - The exact enable of ``u_cfg0``'s memory clock gate had +63.8 ps at 909 ps and would miss by about 12 ps at
       833 ps. The state banks' read gates on a registered superset cost about 3.8 mW.
     - moderate
     - Each gate's enable kind is decided again at the new clock from its slack at the gate.
     - the closing run after the tree at 833 ps: 18 exact enables, worst +98.4 ps; the state banks' exact read
       enables stay open
   * - J5
     - The tree has 2,324 buffers (692 of them BUFx4f trims) for 10,207 register pins, a median insertion of
       326 ps at SS, and draws 9.0 mW. At 833 ps that insertion is 39% of the period, and the part that launch and
       capture do not share is derated by 5% on each side. Clock gates sit 98 to 117 ps earlier in the tree than
       the registers (the stage table at 833 ps), which costs their enables that time.
     - moderate
     - A shorter tree, with trims only where a measured imbalance needs them, and the insertion and the uncommon
       part of the worst paths' clock reported.
     - open; the closing run's tree, unchanged in kind, reads a clock latency of 310 ps at SS by sign-off's figure and draws 9.5 mW
       at 1.2 GHz
   * - J6
     - Skew is 54.3 ps against the 50 ps aimed at, because the useful skew's window check reads a capturing leaf
       without its new wire.
     - lesser
     - The window check reads the leaf with its new wire, or a narrower window.
     - not changed; the closing run reads 45.1 ps of skew at sign-off

Review of revision C
--------------------

The plan of revision C was worked case by case against the requirements and release 1.4 as built (its records,
constraints, the fixed testbench and the cases bench). Passing at 833 ps implies passing at 909 ps for every timing
check: inputs keep 512 ps inside the block against 559 ps, outputs 466 ps against 509 ps, the port-register window
41.6 ps against 45.5 ps, and hold does not depend on the period. Power and IR drop are lower at the standard grade.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A latency that grows toward the bound of 12 fails the fixed testbench, which checks the uncontended verdict
       latency as exactly 9 cycles (the ``latency`` run and a lone copy in ``single`` and ``bist``), as the
       interface specification states.
     - serious
     - Nine cycles stay. Work may move between stages with slack, and no stage is added.
     - the fixed testbench at both levels (``bench_verdict_latency_max`` 9); the RTL of this step adds no stage
   * - F2
     - The stage slacks that the earlier stage table gave come from a placement before the RTL freeze and are no
       guide at 833 ps.
     - serious
     - The stage table is rebuilt at 833 ps from release 1.4's placed database and after its tree.
     - runs/stage-table-833.rst: P2 is the worst row (-96.6 ps placed, -109.6 ps after the tree), then UP and the
       admit path
   * - F3
     - The loops cannot be pipelined or helped by useful skew, and a hand-written prefix adder was re-mapped by
       synthesis as a ripple chain: the worst UP path runs through seven MAJx2 carry cells, with its other cells
       already SLVT.
     - serious
     - A trial synthesis and placement at 833 ps shows how the adder structure survives synthesis.
     - the adder trial (runs/revision-c-place.rst): kept carry trees for the ten admit signs and kept adders for
       P2's two row sums; the placement at 833 ps reads +8.7 ps, TNS 0
   * - F4
     - Utilization at floorplan must stay within the project's check of 54% plus or minus one point; release 1.4 is
       at 54.49%, and one added stage of 1,158 to 2,085 flops would put it at 56.6% to 58.2%.
     - serious
     - No stage is added, and the area that the loops or sizing add is counted against the check.
     - the targets check on each trial's floorplan (runs/revision-c-place.rst): 54.65% for the kept RTL; the trial
       with every adder kept read 56.01% and was not kept
   * - F5
     - Splitting the AC stage's table update moves the table's write four events after its read at P2, while its
       forwarding compares cover three: a release four slots after another release of the same original reads a
       stale count.
     - serious
     - Every read-to-write pair is listed with its window and the compares or history that cover it, and any work
       moved between stages keeps every window covered.
     - runs/forwarding-windows.rst; this step moves no work between stages, and the port comparison against
       release 1.4 passes
   * - F6
     - New masks with release 1.4's ``ID`` and IDCODE could not be told apart from release 1.4's by software or
       the tester.
     - moderate
     - ``ID[23:16]`` reads 0x04 and IDCODE 0x3534D001 in both grades: in the RTL, the model, the testbench's two
       constants and the cases that read them.
     - sign-off's bench and the cases at this step; the testbench is then fixed again
   * - F7
     - At 1.2 GHz the power is about 78.7 mW with the bus-pin estimate before any change, and each added stage of
       about 1,200 flops would cost about 2.3 mW.
     - moderate
     - No stage is added, and each change's power is counted against the 85 mW goal.
     - release 1.4's database at 1.2 GHz: 75.25 mW reported, 78.75 mW with the 3.5 mW bus-pin estimate (est.);
       the closing run at sign-off: 74.7 mW, 78.2 mW with the bus-pin estimate (est.)
