Skyros-MCG interface specification
==================================

This document gives what is seen at the ports and registers of Skyros-MCG. The behaviour behind them (verdict rules,
the in-flight table, the meter) is in the design specification. Times are in cycles of the port's own clock unless
stated.

It covers releases 1.2, 1.3, revision B (release 1.4) and revision C (release 1.5). Release 1.3 is metal revision 1 of release 1.2, made in
metal only on the same base layers. It adds the table-filled interrupt (``IRQ_STATUS[3]`` and its enable
``IRQ_ENABLE[3]``) and raises the version fields of ``ID`` and of the TAP's IDCODE. Revision B carries release 1.3's
function on new base layers and raises the version fields again. It also gates the memory clocks, each port of a
macro on its own clock gate, to save power. The gating is not seen at the ports or registers, and function, port
timing, latency and throughput are those of release 1.3. Revision C is a new set of masks, signed off in two speed grades: ``clk`` at 1.1 GHz with revision B's port budgets, and at 1.2 GHz with
each egress budget at the same share of the shorter period (integration notes, Port budgets). Its version fields are raised
again, the same in both grades. Its function differs from revision B's in six points, each given below as revision
C's: the BIST status after power-up and after ``trst_n`` (TAP), ``apb_pready`` while ``presetn`` is asserted (Resets
alone), TEST_CTRL written with both bits set (TAP), the limit of 511 admitted copies of one original (Egress streams)
and the order of ``IRQ_STATUS[0]`` and ``IRQ_STATUS[3]`` (Interrupts). Everything else is the same in all four, and where they differ the
release is named.
The integration notes give the power of release 1.3 and revision B.

======================= ============== ============== ============== ==============
field                   release 1.2    release 1.3    revision B     revision C
======================= ============== ============== ============== ==============
``ID[23:16]``           0x01           0x02           0x03           0x04
TAP IDCODE              0x0534D001     0x1534D001     0x2534D001     0x3534D001
``IRQ_STATUS[3]``       reads 0        table filled   table filled   table filled
``IRQ_ENABLE[3]``       reads 0        enable         enable         enable
memory clock pins       every cycle    every cycle    gated          gated
``clk``                 1.1 GHz        1.1 GHz        1.1 GHz        1.1 or 1.2 GHz
======================= ============== ============== ============== ==============

Ports
-----

================== ===== ====== ======= ====================================================================
port               dir   width  clock   meaning
================== ===== ====== ======= ====================================================================
``clk``            in    1              core clock, 1.1 GHz
``rst_n``          in    1              core reset, active low, asynchronous assertion
``eg_cpy_valid``   in    1      clk     copy request offered
``eg_cpy_ready``   out   1      clk     copy request taken when valid and ready are both high
``eg_cpy_session`` in    9      clk     session
``eg_cpy_type``    in    2      clk     0 mirror, 1 sample, 2 CPU trap, 3 reserved
``eg_cpy_length``  in    14     clk     original length in bytes
``eg_cpy_handle``  in    21     clk     original-packet handle
``eg_rel_valid``   in    1      clk     release offered
``eg_rel_ready``   out   1      clk     release taken when valid and ready are both high
``eg_rel_session`` in    9      clk     session of the released copy
``eg_rel_type``    in    2      clk     type of the released copy (not used)
``eg_rel_length``  in    14     clk     admitted length that the copy's verdict gave
``eg_rel_handle``  in    21     clk     original-packet handle
``bm_valid``       out   1      clk     verdict or free valid (no back-pressure)
``bm_kind``        out   2      clk     0 admit, 1 admit truncated, 2 drop, 3 free
``bm_session``     out   9      clk     session of the copy or release
``bm_type``        out   2      clk     type of the copy or release
``bm_length``      out   14     clk     admitted length (admit, truncated), requested length (drop), release length (free)
``bm_handle``      out   21     clk     original-packet handle
``pclk``           in    1              APB clock, 200 MHz (80 MHz at least)
``presetn``        in    1              APB reset, active low, asynchronous assertion
``apb_psel``       in    1      pclk    APB3 select
``apb_penable``    in    1      pclk    APB3 enable
``apb_pwrite``     in    1      pclk    APB3 write
``apb_paddr``      in    16     pclk    byte address; bits 1:0 are ignored
``apb_pwdata``     in    32     pclk    write data
``apb_prdata``     out   32     pclk    read data
``apb_pready``     out   1      pclk    transfer complete
``apb_pslverr``    out   1      pclk    transfer error
``apb_irq``        out   1      pclk    interrupt, high while an enabled status bit is set
``tck``            in    1              JTAG clock, 50 MHz
``trst_n``         in    1              TAP reset, active low
``jtag_tms``       in    1      tck     test mode select
``jtag_tdi``       in    1      tck     test data in
``jtag_tdo``       out   1      tck     test data out, launched on the rising edge of ``tck``
``scan_en``        in    1      clk     scan shift enable
``scan_in``        in    16     clk     scan chain inputs
``scan_out``       out   16     clk     scan chain outputs, 0 unless ``scan_mode`` is set
================== ===== ====== ======= ====================================================================

``bm_*`` fields other than ``bm_valid`` are undefined while ``bm_valid`` is low. ``jtag_tdo`` changes on the rising edge
of ``tck``. The falling-edge timing that IEEE 1149.1 requires at a chip's TDO pin is made by the chip-level TAP logic
(see the integration notes).

Egress streams
--------------

A word is transferred on a rising edge of ``clk`` where valid and ready are both high. Valid must not wait for ready.
Valid may fall before its word is taken, and a word that is withdrawn that way has no effect.
Each stream accepts one word per cycle while ready is high. Ready is low while ``rst_n`` is asserted (it falls in the
same cycle as ``rst_n``), during the 256-cycle initialization sweep after reset and after BIST, while the block drains
for BIST and while it is in BIST mode, and when the stream's FIFO has no room.

The egress pipeline must keep three rules. The block depends on them, and the testbench asserts them on its own
stimulus:

1. All copy requests of one original are sent one after another on the copy stream, with no copy of another original
   between them.
2. A release of a copy of an original is sent only after every copy request of that original has had its verdict on
   ``bm_*``. The two FIFOs let a release overtake an older copy request, so the block cannot order them itself.
3. An original is released at most once for each admitted copy, and its handle is not reused for another original
   before its free has been sent. An original none of whose copies was admitted gets no free. Its handle may be used
   again once a copy with another handle has been sent after its last copy, because until then a copy with the same
   handle is taken as its sibling, with its sub-pool. After ``rst_n`` or BIST the table is empty and no free comes for
   the originals that it held. Their handles may be used again once the egress pipeline has sent every release that
   it still sends for their copies (each counts a release error), because a release that comes after the reuse would
   be taken for the new original.

An original holds at most 511 admitted copies not yet released. A further copy of it is dropped: its verdict is drop,
its tokens are left unchanged, its length counts as dropped bytes and the table does not change.

With rule 1 at most one original in the table is still receiving copies. Without it the block can hang: with originals
1 to 65 each needing two copies and all first copies sent first, the first copy of original 65 waits for an entry, the
second copies wait behind it, and rule 2 forbids the releases that would free an entry.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The block takes one event a cycle, sustained, from either stream or both. When both streams offer words every cycle,
each gets half of the dispatch slots. The verdict of a copy request is on ``bm_*`` exactly 9 cycles after its transfer
when the copy FIFO is empty and no other event is waiting, and within 12 cycles when it is alone on the streams. An APB
access, a copy waiting for an entry, the sweep and a forced refresh each take a dispatch slot.

Outcomes where requests meet
----------------------------

============================================== ============================================================================
case                                           outcome
============================================== ============================================================================
copies of one session in consecutive cycles    each sees the tokens, occupancy and stamp that the one before left, exactly
                                               as if they were a cycle apart or more
a copy and a release of one session together   dispatched in the order given by the arbiter; each sees the other's effect
                                               in that order
a copy and a release of one original           cannot meet: rule 2 orders them on the ports
two releases of one original back to back      taken in order; the one that brings the count to 0 sends free
copies of one original from different sessions judged in order against the original's sub-pool; each adds only what it
                                               adds to the original's largest admitted charge
a session's sub-pool changed with copies held  originals already in the table keep their sub-pool; their releases return
                                               the charge there
a configuration write and traffic on that      events dispatched before the write use the old word, events after it the
session                                        new one; the write itself is an event in the same order
a sub-pool limit write under traffic           copies dispatched after the write are judged against the new limit
a counter read and traffic on that session     the read returns every increment of events dispatched before it, and the
                                               increments of later events count from zero; none is lost
an error count read and a new error            an error of an event dispatched after the read counts in the next read
a state read and traffic on that session       the read returns tokens and occupancy after every event dispatched before it
two macros addressed in one cycle              cannot happen: one event is dispatched a cycle, and each macro is
                                               addressed by at most one stage in a cycle
a FIFO written and read at one address         cannot happen: ready does not allow a word into a full FIFO
an ``IRQ_STATUS`` bit's event and a write      a write dispatched before the event leaves the bit set, and one dispatched
of 1 to that bit                               after it clears the bit, so no event is lost (bit 3 in earlier releases:
                                               see Interrupts)
============================================== ============================================================================

Resets alone
------------

======================== ===================================================================================
reset                    outcome
======================== ===================================================================================
``rst_n`` alone          Ready falls in the same cycle. Words in the FIFOs and the pipeline are lost without
                         verdicts, and ``bm_valid`` is low from the next rising edge of ``clk``. The table,
                         sub-pool occupancies, error counts, status and limits are reset, and the sweep
                         clears every configuration, state and counter word, the configuration staging
                         register and the dropped bytes held for COUNT_DROP. Ready rises at the 258th
                         rising edge of ``clk`` after ``rst_n`` rises, so the first word is taken at the
                         259th, for every phase of the release. Releases of copies admitted before the
                         reset find no entry and count release errors. An APB access waiting on the core
                         completes with ``apb_pslverr``, as does every access whose setup edge comes
                         earlier than 30 ``clk`` cycles less two ``pclk`` cycles before ready rises (19
                         ``clk`` cycles with ``clk`` at 1.1 GHz and ``pclk`` at 200 MHz). A later access
                         waits for the sweep and is carried out. The TAP and a BIST request held in it are
                         unaffected; a held request is served after the sweep.
``presetn`` alone        The APB slave returns to idle. Every register keeps its value. ``apb_irq`` falls
                         at the first ``pclk`` edge after ``presetn`` falls and shows the interrupt level
                         again from the fourth ``pclk`` edge after ``presetn`` rises. ``apb_pready`` is low while
                         ``presetn`` is asserted and for the two ``pclk`` cycles of its synchronizer, so no
                         transfer completes in reset, and is high from the first idle cycle after. An
                         access already passed to the core completes there (a write takes effect) and its
                         response is discarded. The first access after ``presetn`` rises is held with
                         ``apb_pready`` low until the core has finished the old one, then carried out. The
                         egress streams and the TAP are unaffected.
``trst_n`` alone         The TAP goes to Test-Logic-Reset with IDCODE selected, and ``scan_mode`` and the
                         BIST request fall. A BIST run in progress stops, the block leaves BIST mode and runs
                         the sweep as after any BIST. Traffic is otherwise unaffected.
======================== ===================================================================================

The first access after each reset ends, in the first cycle of its clock in which the interface can take it, behaves as
in normal operation.

APB registers
-------------

The APB slave is APB3 with wait states. Every access is passed to the core clock and is carried out as an event in the
dispatch order, so it costs intake one cycle and sees traffic in a defined order. An access takes 6 ``pclk`` cycles
from its setup edge, the first rising edge of ``pclk`` that samples ``apb_psel`` high, to the edge that completes it,
with ``clk`` at 1.1 GHz and ``pclk`` at 200 MHz, idle or under full traffic (5 when the setup edge falls just before a
``clk`` edge). With ``clk`` at 1.2 GHz it takes 5, and 6 for ``IRQ_STATUS`` and
COUNT_ADMIT reads. While the core is in reset, running its sweep, draining for BIST or in BIST mode, an access completes at once
with ``apb_pslverr`` high and has no effect. An access that the core has already taken when the drain starts completes
normally, and one that a core reset interrupts completes with ``apb_pslverr``. An access to an address that is not listed below, or a write to a
read-only or read-and-clear (RC) register, completes with ``apb_pslverr`` high and has no effect; a read then returns
0. Register bits not listed read as 0 and are ignored on writes.

============== ================= ===== ==========================================================================
address        name              type  content
============== ================= ===== ==========================================================================
0x0000         ID                RO    [31:24] 0x4D, [23:16] version (0x01 in release 1.2, 0x02 in release 1.3,
                                       0x03 in revision B, 0x04 in revision C), [7:0] ``INFLIGHT_DEPTH``
0x0008         STATUS            RO    [0] table full, [1] an original waits for an entry (see below)
0x000C         IRQ_STATUS        W1C   [0] a counter saturated, [1] reserved-type copy, [2] release error,
                                       [3] the in-flight table filled (from release 1.3)
0x0010         IRQ_ENABLE        RW    [3:0] enables for IRQ_STATUS, reset 0 (bit 3 from release 1.3)
0x0014         TICK              RO    [15:0] current tick
0x0020         ERR_RESERVED      RC    [15:0] reserved-type copies, saturating, cleared by the read
0x0024         ERR_RELEASE       RC    [15:0] release errors, saturating, cleared by the read
0x0100 + 4p    POOL_LIMIT[p]     RW    [23:0] sub-pool p limit in bytes, reset 0xFFFFFF
0x0140 + 4p    POOL_OCC[p]       RO    [23:0] sub-pool p occupancy in bytes
0x1000 + 8s    CFG_LO[s]         RW    configuration word of session s, bits 31:0 (write: staged)
0x1004 + 8s    CFG_HI[s]         RW    configuration word of session s, bits 63:32 (write: commits)
0x2000 + 8s    STATE_TOKENS[s]   RO    [23:0] tokens of session s after a refill at the read
0x2004 + 8s    STATE_OCC[s]      RO    [23:0] occupancy of session s
0x4000 + 8s    COUNT_ADMIT[s]    RC    admitted bytes of session s; the read clears the whole counter
                                       word and holds its dropped bytes for COUNT_DROP
0x4004 + 8s    COUNT_DROP[s]     RO    dropped bytes held by the last COUNT_ADMIT read (any session), cleared by
                                       ``rst_n``, kept through BIST
============== ================= ===== ==========================================================================

``apb_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero over bits 3:0 (bits 2:0 in release 1.2), seen
through a two-flop synchronizer into ``pclk``.
``STATUS`` gives both flags as they stand six cycles after the read's dispatch slot, so it can include copies
dispatched up to five slots after the read.
A write of the low configuration half changes nothing until the high half of any session is written, which commits
``{high, staged low}`` to that session. A committed word with the enable bit set also sets the session's tokens to its
burst and its stamp to the current tick. Reading a configuration half reads the stored word, not the staging register.
``rst_n`` clears the staging register, and BIST leaves it as it was.
To read a counter pair consistently, read COUNT_ADMIT and then COUNT_DROP with no other counter read between them.

Interrupts
~~~~~~~~~~

Each ``IRQ_STATUS`` bit is set by its event and stays set until software writes 1 to it. A write of 0 leaves the bit
as it is. ``rst_n`` clears every bit, and so does the block when it leaves BIST mode.

``IRQ_STATUS[0]`` is set by a counter add that is clamped at 2^32 - 1. Its reads and clears take effect in dispatch
order: a read returns the bit set exactly when the add of a copy dispatched after the last clear of the bit and
before the read was clamped. The block carries out the bit's read and clear four ``clk`` cycles after those
of the other bits, where the counter pipeline adds, so an ``IRQ_STATUS`` read completes four ``clk`` cycles later than
other register reads.

From release 1.3 the block sets ``IRQ_STATUS[3]`` once for each time the in-flight table fills. The copy that takes the
last free entry sets it, in dispatch order with ``IRQ_STATUS`` reads and writes: a read dispatched before that copy
does not see this fill, and a write of 1 dispatched before it leaves the bit set. The first copy of an original takes
an entry even when it is dropped, and the entry stays in use while a copy of that original is in the pipeline. In
release 1.3 and revision B the bit is set two cycles after the filling copy's dispatch, so a write of 1 dispatched one
to four slots before that copy clears this fill's bit, and a read in that span returns it set. While the table stays full,
``STATUS[0]`` reads 1 and ``IRQ_STATUS[3]`` is not set again, so once a handler has cleared it, the bit reads 0 and
adds nothing to ``apb_irq`` until an entry has been freed and the table has filled again. To learn whether the table
is still full, clear the bit and then read ``STATUS``. In release 1.2 bit 3 of ``IRQ_STATUS`` and ``IRQ_ENABLE``
reads 0 and ignores writes.

TAP
---

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register, reset by ``trst_n`` and by five ``jtag_tms``
highs. Capture-IR loads 0b0001. Instructions not listed select BYPASS.

=========== ======== ======= ============================================================================
instruction code     length  data register
=========== ======== ======= ============================================================================
IDCODE      0b0001   32      0x0534D001 in release 1.2, 0x1534D001 in release 1.3, 0x2534D001 in
                             revision B and 0x3534D001 in revision C: version [31:28] 0, 1, 2 and 3,
                             part 0x534D, manufacturer field 0x000, bit 0 is 1
TEST_CTRL   0b0010   2       [0] BIST request, [1] ``scan_mode``; updated on the rising edge of ``tck`` that
                             leaves Update-DR, read back at Capture-DR; in revision C the request is passed
                             on only while [1] is 0
BIST_STATUS 0b0011   14      [0] done, [1] BIST mode active (0 while ``scan_mode`` is set), [13:2] fail bits
                             of the macros in the order
                             cfg0, cfg1, fifo_cpy, fifo_rel, state0 to state3, count0 to count3
BYPASS      0b1111   1       bypass bit, captures 0
=========== ======== ======= ============================================================================

Data shifts in at ``jtag_tdi`` least significant bit first and appears at ``jtag_tdo`` in Shift-IR and Shift-DR.

BIST procedure
~~~~~~~~~~~~~~

1. Load TEST_CTRL and write 0b01. The block stops taking words, finishes every word it has accepted (each copy gets
   its verdict), completes any APB access, and enters BIST mode.
2. Load BIST_STATUS and poll until done is 1. The block is in BIST mode for 2,566 core cycles.
3. Read the fail bits. A macro that failed has its bit set.
4. Load TEST_CTRL and write 0b00. The block leaves BIST mode, runs the 256-cycle sweep, clears its table, sub-pool
   occupancies, error counts and ``IRQ_STATUS``, and raises ready at the 260th rising edge of ``clk`` after the
   rising ``tck`` edge that updates TEST_CTRL, so the first word is taken at the 261st. Every configuration, state
   and counter word is zero afterwards, so software must write the configuration again.

A request withdrawn during the drain, before BIST mode is entered, lets the block resume as it was, with no sweep,
because no macro has been touched. Ready then rises at once, and the APB slave sees the core ready through its
two-flop ``pclk`` synchronizer, so an access whose setup edge comes within two ``pclk`` cycles after ready rises
completes with ``apb_pslverr``.

``pclk`` may run at any rate from 80 MHz to 200 MHz. Up to a ``pclk`` period of 15 ``clk`` cycles, which 80 MHz meets
at both speed grades, every access whose setup edge comes after the ready outputs rise at the end of a sweep is
carried out.

A BIST request while copies wait for a free entry does not deadlock: such copies are dispatched as drops while the
block drains.

Scan procedure
~~~~~~~~~~~~~~

Write TEST_CTRL with ``scan_mode`` set, hold ``scan_en`` high and shift the 16 chains at up to 100 MHz with ``clk`` and
``pclk`` in phase, pulse once at the functional periods with ``scan_en`` low, and shift out. The chains invert (SDFH
has only QN), and the scan chain description gives each chain's order and inversions.
