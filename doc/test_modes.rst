Skyros-MCG test modes
=====================

Skyros-MCG has full scan with 16 chains and a March C- memory BIST that covers all 12 SRAM macros. Both are
controlled through the block's IEEE 1149.1 TAP, which runs on ``tck`` with its own reset ``trst_n``. The TAP, the
``bist_mode`` flop and the reset synchronizer flops hold the test setup, so they are not on the scan chains.

This guide gives the procedures for the tester. The ports and the register map are in the interface specification;
the chain order is in the scan chain description, which the flow writes when it stitches the chains.

Test modes
----------

=========== ========== ============= ============= =================================================
mode        scan_en    scan_mode     bist_mode     what runs
=========== ========== ============= ============= =================================================
func        0          0             0             traffic, APB, TAP
shift       1          1             0             16 chains at 100 MHz, clock gates open
capture     0          1             0             one capture at the functional periods
bist        0          0             1             March C- on all 12 macros at ``clk``
=========== ========== ============= ============= =================================================

``scan_en`` is a port. ``scan_mode`` and the BIST request are the two bits of the TAP's TEST_CTRL register.
``bist_mode`` is a ``clk`` flop that the block sets itself once it has drained its traffic after a BIST request.
The TAP passes the BIST request on only while ``scan_mode`` is 0, and ``bist_mode`` is forced to 0 while ``scan_mode``
is 1, so a BIST request has no effect during a scan test. TEST_CTRL written with both bits set causes no drain, no
run and no sweep.

TAP access
----------

The TAP has a 4-bit instruction register. Capture-IR loads 0b0001. Data shifts in at ``jtag_tdi`` least significant
bit first, and appears at ``jtag_tdo`` in Shift-IR and Shift-DR. Drive ``jtag_tms`` and ``jtag_tdi`` on the falling
edge of ``tck``. The block launches ``jtag_tdo`` on the rising edge of ``tck``, one half period before the falling
edge on which you sample it.

=========== ======== ======= ============================================================================
instruction code     length  data register
=========== ======== ======= ============================================================================
IDCODE      0b0001   32      0x0534D001 in release 1.2, 0x1534D001 in release 1.3, 0x2534D001 in
                             revision B, 0x3534D001 in revision C (version field [31:28] 0 to 3),
                             selected in Test-Logic-Reset
TEST_CTRL   0b0010   2       [0] BIST request, [1] ``scan_mode``; updated on the rising edge of ``tck`` that
                             leaves Update-DR, read back at Capture-DR
BIST_STATUS 0b0011   14      [0] done, [1] BIST mode active (0 while ``scan_mode`` is set), [13:2] fail bits
BYPASS      0b1111   1       bypass bit, captures 0; every code not listed also selects it
=========== ======== ======= ============================================================================

From Run-Test/Idle an instruction load takes 10 ``tck`` cycles, and a data register scan of n bits takes n + 5
cycles, both ending in Run-Test/Idle. A BIST_STATUS poll therefore takes 19 cycles (380 ns at 50 MHz).

TEST_CTRL is cleared by ``trst_n`` and in Test-Logic-Reset. Five ``tck`` cycles with ``jtag_tms`` high, or ``trst_n``
low, therefore end a scan test or a BIST run. Keep ``trst_n`` high and leave the TAP in Run-Test/Idle (``jtag_tms``
low) for as long as a test mode must hold. ``tck`` may stop there.

Scan test
---------

Selecting scan mode
~~~~~~~~~~~~~~~~~~~

1. Release ``trst_n`` with ``jtag_tms`` high, then take the TAP to Run-Test/Idle with one cycle of ``jtag_tms`` low.
2. Load TEST_CTRL and shift in 0b10. ``scan_mode`` rises at Update-DR.
3. Return to Run-Test/Idle and keep the TAP there for the whole test.

``scan_mode`` is static during the test, so it enters the ``clk`` and ``pclk`` logic without a synchronizer. It
bypasses both reset synchronizers, so ``rst_n`` and ``presetn`` reach the flops' reset logic directly and a pattern
can control them. Hold them high wherever a capture should see the functional logic.

Shift
~~~~~

Drive ``clk`` and ``pclk`` in phase at 100 MHz (10 ns) and hold ``scan_en`` high. Every register clock gate is an
ICGx1 cell whose test enable is ``scan_en``, so all gated registers shift. In revision B the memory clock gates take
the same test enable (see Memory clock gates below). The shift timing allows the tester 3 ns after the
clock edge to change ``scan_in`` and 3 ns before the next edge to sample ``scan_out``.

The chains run from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge. In releases 1.0 to 1.2
each holds 632 or 633 flops. In release 1.3 the three spare flops that metal revision 1 joins to the logic are
stitched into chain 8 beside the interrupt registers of the accounting unit, so that chain holds 635 flops and the
others are unchanged. The flops are SDFH cells, whose only output is QN, so a bit is inverted at every flop it passes.
The scan chain description lists each chain's flops in shift order with their clocks, and gives each chain's overall
polarity: a chain of an even number of flops delivers its scan-in data true, one of an odd number inverted. Use the
description of the release under test. For release 1.3 it is ``doc/eco1/scan_chains.txt`` at tag ``v1.3``, which the
ECO writes from release 1.2's description with the spare flops in their places. For release 1.4 (revision B) it is
``doc/scan_chains.txt`` at tag ``v1.4``: 16 chains of 632 to 633 flops.

A chain that passes from the ``pclk`` flops to the ``clk`` flops has a DLLx1 lockup latch between the two runs. The
latch is clocked by ``pclk`` and is transparent while it is low, so it holds the last ``pclk`` bit through the
rising edge at which the first ``clk`` flop takes it. The latch costs no shift cycle and is not counted in the
chain length. It works only with the two clocks in phase, which is why they must be driven so.

Each ``scan_out`` leaves its chain through an AND gate with ``scan_mode``, so it reads 0 until TEST_CTRL has set
``scan_mode``. In functional mode the chains end on flops that no reset clears, and the gate keeps an unknown value
from leaving the block.

Capture
~~~~~~~

Lower ``scan_en`` and give one pulse of each domain's clock at its functional period (``clk`` 909 ps, ``pclk`` 5 ns),
then raise ``scan_en`` again for the unload. Capture mode is timed at these periods.

Pulse the two domains one after the other, and give the pattern generator that order. A path between ``clk`` and
``pclk`` is timed as an asynchronous crossing, bounded at 909 ps with no hold check, so a capture of both domains
on one edge is not timed. The timing holds ``scan_en`` constant in each mode, so its own transition is checked in
none. Change it while the clocks are stopped, or at least one shift period (10 ns) before the next edge.

Cycle counts
~~~~~~~~~~~~

The longest chain sets the shift count: 633 flops in releases 1.0 to 1.2 and 635 in release 1.3. The TAP setup is
one cycle to Run-Test/Idle, the TEST_CTRL load and its 2-bit scan. The unload of one pattern overlaps the load of the
next.

====================== =================================== ==================================
step                   cycles                              time
====================== =================================== ==================================
TAP setup              18 ``tck`` cycles                   360 ns
load (first pattern)   633 shift cycles (635 in 1.3)       6.33 us (6.35 us in 1.3)
capture                one pulse of each clock             set by the tester
unload and next load   633 shift cycles (635 in 1.3)       6.33 us (6.35 us in 1.3)
====================== =================================== ==================================

Leaving scan mode
~~~~~~~~~~~~~~~~~

Load TEST_CTRL with 0b00, or reset the TAP. Every flop on the chains then holds pattern data. Assert ``rst_n`` and
``presetn`` before functional traffic. After ``rst_n`` rises the block runs its 256-cycle initialization sweep, which
writes zeros to every configuration, state and counter word, and raises the ready outputs at its end.

Memory BIST
-----------

The March C- sequencer tests all 12 macros at once at ``clk``, each macro wrapper comparing its own read data. The
elements are: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0). Each read and each write
takes a cycle on every macro, so the sequence runs over 256 addresses in 10 x 256 = 2,560 cycles. A macro with
fewer words takes no part at addresses beyond its depth. The 1R1W macros are written through their write port and
read through their read port, so both ports are tested.

Running BIST
~~~~~~~~~~~~

Start from Test-Logic-Reset with ``rst_n`` released and the initialization sweep finished.

1. Take the TAP to Run-Test/Idle, load TEST_CTRL and shift in 0b01.
2. The request is synchronized into ``clk``. The block lowers both ready outputs, at the fourth rising edge of ``clk``
   after the rising ``tck`` edge that updates TEST_CTRL, and drains: each accepted copy gets
   its verdict, the pipeline and counter pipeline finish, and an APB access already taken completes. Copies that
   wait for a free table entry are dispatched as drops. Each is counted, refills and stamps its session and counts a
   reserved-type error for type 3, as any dropped copy does. It takes no entry and ends the sibling link, so the
   next copy of its original is taken as a new original. The block then sets ``bist_mode``, which switches the macro
   inputs to the sequencer.
3. Load BIST_STATUS and poll it until bit 0 (done) reads 1. Bit 1 reads 1 while BIST mode is active.
4. Read the fail bits [13:2]. A set bit marks a macro that failed.
5. Load TEST_CTRL and shift in 0b00 to leave BIST mode.

While the block drains and while it is in BIST mode, every APB access completes at once with ``apb_pslverr`` and
has no effect. A request withdrawn during the drain, before BIST mode is entered, lets the block resume as it was,
with no sweep, because no macro has been touched.

=========== ==================
status bit  macro
=========== ==================
2           ``u_cfg0``
3           ``u_cfg1``
4           ``u_fifo_cpy``
5           ``u_fifo_rel``
6 to 9      ``u_state0`` to ``u_state3``
10 to 13    ``u_count0`` to ``u_count3``
=========== ==================

The TAP samples the fail bits once, as it sees done rise. They keep that result until the next run's done or until
``trst_n``. BIST_STATUS shows done from the same sample, so every capture that shows done carries that run's fail
bits, and the fail bits read 0 until the first run's done. Done and active return to 0 when the request is
withdrawn.

Run time
~~~~~~~~

The bound is 5,000 core cycles, counted on an idle block from the rising ``tck`` edge that updates TEST_CTRL with the
request to the BIST_STATUS capture that first reads done, with back-to-back polls. In a port-level RTL simulation at commit
80d57d6 that span is 2,795 cycles with ``clk`` at 1.1 GHz and 3,050 at 1.2 GHz, on the seventh poll, and done rises inside
the block 2,572 cycles after the update, 2,566 of them in BIST mode. In the BIST simulation on the final netlist of the first full pass, with no
traffic, ``bist_mode`` rose 4 core cycles after the request and stayed set for 2,566 cycles before done rose: the
2,560 cycles of the sequence and the sequencer's pipeline and flush. The TAP saw done 3,146 cycles after the request,
on its seventh poll. The self-checking testbench on the RTL measures 2,681 cycles (``bist_cycles``) from the last poll before BIST
mode to the poll that finds done. Both figures rest on the project's behavioural macro models.

Leaving BIST and the state afterwards
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the request is withdrawn the block leaves BIST mode. March C- has overwritten every macro, so the block resets
its FIFO pointers, the in-flight table, the sub-pool occupancies and its error counts, and runs the 256-cycle
initialization sweep. The ready outputs rise at the end of the sweep, at the 260th rising edge of ``clk`` after the
rising ``tck`` edge that updates TEST_CTRL with 0b00, so the first word is taken at the 261st.
Every configuration, state and counter word then reads zero, so software must write the session configuration
again. The sub-pool limits are cleared only by ``rst_n`` and keep their values.

Memory clock gates
------------------

In revision B each of the 22 memory clock pins is driven by a clock gate of its own inside the memory wrapper. The
``clk`` pin of each configuration macro has one, and each FIFO, state bank and counter bank has one on ``rclk`` and
one on ``wclk``. The gates are ICGx5_ASAP7_75t_SL cells whose test enable is ``scan_en``, like every register clock
gate. Earlier releases clock every macro pin in every cycle. The gates add no flop to the chains, and the
procedures in this guide and the BIST cycle counts do not change with them.

While ``scan_en`` is high every memory gate is open, so each macro pin sees every shift edge, as in release 1.3. The
macros' enables then come from flops that are shifting, so a shift can write any word into any macro. The macros'
contents after a scan test are undefined, and the initialization sweep after ``rst_n`` clears them.

In capture each memory gate follows its functional enable, which the loaded pattern sets, and a macro pin receives
the capture pulse only when that enable is 1. Every gate opens on its port's own access enable, except the read
gates of the four state banks. Each of those opens when a waiting copy or release head, a latched APB
configuration commit or state read, or a due or forced refresh has its session in that bank, so it can be open in a
cycle without a read. The macro's own enables still decide whether the port is accessed.

In BIST mode a memory gate opens only in the cycles in which the sequencer accesses its port. A 1R1W macro's read
pin is clocked on the reads of each element and its write pin on the writes, and neither is clocked at addresses
beyond the macro's depth. A configuration macro is clocked on every access of the sequence. The sequence, its
length and the fail bits are the same as in release 1.3.
