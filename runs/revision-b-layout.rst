Revision B, first layout with gated memory clocks
==================================================

This is the first layout of revision B (release 1.4), with each of the 22 memory clock pins behind its own clock
gate. All slacks, the power and the IR drop rest on the macros' typical-only views, so they are estimates.

How the build was made
----------------------

One build in ``build/flow`` of the working checkout, stage by stage, with 8 threads (detailed routing 12):

============================  ==========  =================================================================
stage                         commit      note
============================  ==========  =================================================================
synthesis to global place     7ecdd1b     RTL with the gates; the floorplan's utilization is 54.49%
placement                     b4ffac7     gates placed beside their pins, table of the gates
scan stitching, clock trees   b4ffac7     16 chains of 632 to 633 flops, 3 lockup latches
global routing                4030abd     two runs (below); the second run was made in a scratch folder with the
                                          committed script at 8 threads and its database taken over
detailed routing              4030abd     0 violations, 0 antenna violations
timing ECO and final          2894ec2     three ECO runs (below)
sign-off and own checks       4fda40d
============================  ==========  =================================================================

The table of the memory gates at placement and after the tree is in runs/memory-gates.rst.

Global routing
--------------

The first global route had no overflow, but after the repairs on it (about 600 hold and 480 slew buffers) the
incremental router ended with overflow (GRT-0116). A full route of the same placement, in a run of its own, had
none. Routing every net again in the same run, right after the incremental one, did not overflow either, but the
resizer then stopped with EST-0104 (inconsistent parasitics state) at the hold patches, and setup read -191 ps: the
first repair had taken a repeater out of the 180 um P3 charge-fit net (``p2_rate`` to ``p3_product``) on its
incremental route, and on the full route that net alone took 253 ps.

The stage is now two runs. ``flow/route.tcl`` repairs on the first routes with the repeaters kept
(``-skip_buffer_removal``) and ends its incremental routing with the overflow allowed. ``flow/route_final.tcl``
routes every net again (0 overflow), repairs setup and hold in functional mode on those routes, and patches the last
hold endpoints. A BIST-mode repair there stopped the incremental router (GRT-0228), and the resizer's legalization
needs the placer read in first in a new run (a floating-point exception in ``dpl::Opendp::pointOffMacro`` without
it), so both are now in the script.

=========================================  ==========  ==========
point                                      setup (ps)  hold (ps)
=========================================  ==========  ==========
after the tree's repair, estimated         -39.0       +11.1
first global route                         -83.3       -19.8
after its repair, incremental routes       -27.7       --
every net routed again                     -98.1       -29.1
after the repair on the final routes       -15.8       +6.5
after the hold patches (2 cells)           -15.8       +8.2
=========================================  ==========  ==========

The ECO
-------

On the extracted routed database setup read -8.5 ps and hold -6.1 ps (functional mode, scan_en free for hold).
The ECO's threshold swaps (93) brought setup to -2.3 ps. Three runs of the ECO were needed:

- The first stopped at a slow leaf whose only far sink was a single register (``rel_slot0`` behind its clock
  gate): the split required two. A far group of one sink now gets its own buffer.
- The useful-skew moves, off by default since the closing runs, are now on (``ECO_ROUTE=0`` turns them off). They
  took one trim buffer out ahead of a launching leaf and put one in ahead of a capturing leaf: setup +6.0 ps. The
  earlier launch left a state bank's write data and address pins at -8.9 ps of hold, where the hold patch does not
  go, since it places its cell at the load's origin. A new patch puts a delay cell beside each macro input pin that
  is short of hold, outside the halo, in rounds, since a cell on one load of a bus net speeds up the others (11
  cells). A trim now comes out only where the leaf's paths to ports, macro pins and untouched cells keep their
  hold.
- After the patches: setup +6.0 ps and hold +3.2 ps on the ECO's extraction; 26 cells added, 38 nets routed again.

Six leaves had a clock pin over 54 ps of slew at TT (worst 80.2 ps), against one in release 1.3. Each got a second
buffer near its far sinks.

The clock tree
--------------

The tree was read on the tree stage's database by the clock leaf check's trace (``flow/power_tree.tcl``). Of its
2,253 ``clk`` buffers, 1,738 sit below the 398 register and memory clock gates, three to five below each gate, and
they clock 5,709 registers, 6.8 to a leaf on average. The 4,498 free-running registers take 199 leaves of 22.6
registers on average. The builder gives each gated net a tree of its own, of two levels even for 4 to 24 registers,
and then balances levels by adding buffers, and 499 of the 621 trim buffers also sit below gates. That structure,
not the wire along the strip, is where the count comes from. The 296 BUFx16f buffers of the free-running tree clock
every cycle and carry most of the group's power (5.9 mW of the 9.3 mW in release 1.3).

==================================  ===========  ==========
tree at the clock tree stage        release 1.3  revision B
==================================  ===========  ==========
``clk`` buffers                     2,591        2,253
clock gates                         396          418
BUFx4f buffers (trims)              933          621
twin buffers for macro pins         22           0
leaves over 15 um from registers    44           0
==================================  ===========  ==========

Release 1.3's column is from the power baseline's trace of its final database, revision B's from the tree stage
here. The changes made: the twin buffers are gone, since each memory gate takes a leaf buffer's place, and every leaf
driver, buffer or register clock gate, more than 4 um from the centre of its registers moves there after the tree
(217 moved), which also leaves fewer early leaves to trim. The per-gate subtrees were not changed in this build. A
gate that drives its registers through one buffer, or an x4 gate that drives them directly, would remove most of
the 1,738 buffers; it changes the tree's levels and its hold repair, and is left for a later build.

Where the memory pins' clock arrives
------------------------------------

The memory gates take a leaf buffer's place, but the tree stage also put them into the runs that split a long
last branch, so several of them hang behind a split buffer that carries no register. One such buffer
(``clock_split_16``) drives the state banks' gates at the north edge with 58.6 ps at FF, against 14 to 18 ps for the
split buffers that drive leaf buffers. State bank 2's write clock then arrives 77 ps after the registers that
write it at FF, which is what took its write data and address below hold after the useful-skew move. The fix is in
the tree stage: keep the memory gates on the branch net and out of the split runs, so that they are one gate
delay below the branch like the leaf buffers. It was found after routing and was not made in this build.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record JOBS=8`` on this build at commit 4fda40d (19:10 to 19:45 UTC for the sign-off
run) read::

    FAIL  slack        83 of 84 items passed, 675 s
            fail hold/bist/FF: -0.003582 ns (at least 0), u_mbist.bist_addr[0]$_DFF_P_/QN to
            u_counters.u_count0.u_macro/waddr_in[0]; 1 of 17537 endpoints miss, by 0.003582 ns in all
    SIGNOFF FAIL skyros_mcg (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels,
    faults, record

Every other check passed, the goals among them (``power_mw`` 71.2 mW and 74.4 mW with the bus pins' estimate,
against 85). The one miss is the late memory clock of the section above, in BIST mode: the ECO patches hold at macro
pins in functional mode only, and BIST drives the counter banks' write address from ``u_mbist.bist_addr``. The next
build needs the tree fix above, or the macro hold patch run in BIST mode too. The run table that ``--record`` wrote
was not kept, since a release must compare with a passing build; release 1.3's stays in ``runs/signoff.csv``.

======================================  ======================  ======================
figure                                  release 1.3             revision B, this build
======================================  ======================  ======================
power at the workload                   116.54 mW               71.22 mW
with the bus pins' 3.2 mW estimate      119.7 mW                74.42 mW
macro group                             90.82 mW                45.51 mW
clock group                             9.32 mW                 9.02 mW
sequential, combinational               8.64, 7.76 mW           8.62, 8.07 mW
internal, switching, leakage            81.57, 9.19, 1.78 mW    36.48, 8.95, 1.78 mW
setup at SS, func and capture           +8.7 ps                 +6.0 ps
setup at SS, BIST                       +22.8 ps                +6.0 ps
hold, worst of all modes                +6.9 ps (FF)            -3.6 ps (BIST, FF)
hold, func, capture and shift           +6.9 ps (FF)            +2.1 ps (FF)
clock skew (sign-off's figure)          44.0 ps                 105.2 ps
port registers from the mean arrival    12.0 ps                 29.6 ps (limit 45.5)
clock pin slew at TT                    52.7 ps                 52.6 ps
IR drop at the workload                 1.80%                   1.70%
cells synthesized, placed               43,048, 55,247          42,914, 55,854
wire length                             423,952 um              429,357 um
twelve runs' RTL simulation             31.3 s                  25.9 s (this run)
======================================  ======================  ======================

Release 1.3's column is its release level as rebuilt (runs/rebuild-1.3.rst, runs/power-baseline.rst). The power
fell by 45.3 mW, close to the baseline's estimate for exact gating with the state banks' reads on registered enables
(71.3 mW from the RTL's clocked pin cycles at 2.69 pJ each). The clock skew is sign-off's figure over every clock
pin, the macros' among them, and the late memory pins set it; the port registers, the registers' slew and the tree
check pass. All figures are estimates.

Own checks and views
--------------------

``make own-checks`` on the final database, in the same make:

======================  ============================================================================
check                   result
======================  ============================================================================
scan shift              pass, every chain
four-state reset        pass on the RTL and on the netlist
targets                 pass: utilization at the floorplan 54.49%, 16 chains of 632 to 633 flops
                        (3 lockup latches), SLVT 10.96% of 55,854 instances
IR restatement          pass: 1.70% at the workload, 2.12% at 1.25 times its power (limit 3%)
BIST through the TAP    pass on the final netlist, IDCODE 0x2534D001
spare cells             pass: every kind within 13.0 um of every logic cell (54,216 cells)
clock leaves (E2)       pass: 0 of 1,068 leaves over 15 um, 3 over 10 um, worst 10.8 um
======================  ============================================================================

The memory pins' clocked and needed cycles and the power by group, kind and clock cell, beside release 1.3's, are
in runs/revision-b-power.rst (``make power-record``).

Afterwards
----------

The tree fix of "Where the memory pins' clock arrives" and a BIST-mode pass of the macro hold patch were made in
commit b1d6112. The build with them met every sign-off check and was first released as release 1.4 at 2d03d0f.
Release 1.4 is now the build whose ECO also balances the clock tree on the routed wires and patches hold again after
it (runs/release-1.4.rst).
