Skyros-MCG design specification
===============================

Skyros-MCG decides, for every copy that an egress pipeline asks to make of a packet, whether the copy is admitted
whole, admitted truncated or dropped. It meters each of 512 mirror sessions with a token bucket, holds each session and
each of 16 sub-pools to an occupancy limit, and keeps a table of the original packets that still have copies in the
buffer, so that an original's buffer is charged to its sub-pool once however many copies it has. One instance serves one
egress pipeline, and the chip carries four.

The block is one flat level in ASAP7, clocked at 1.1 GHz at the slow corner (SS, 0.63 V, 100 C), with about 50,000
cells and 12 SRAM macros, laid out as a 4.5:1 strip between the egress pipeline on its north edge and the buffer
manager on its south edge. Ports and registers are specified in the interface specification (doc/interface.rst). This
document gives the behaviour, the pipeline, the memories, clocks, resets and modes, the floorplan and the budgets.

Operation
---------

The egress pipeline offers copy requests and buffer releases on two valid/ready streams. Both carry the same 46-bit
event word:

========== ====== ============================================================
field      bits   meaning
========== ====== ============================================================
session    9      mirror session, 0 to 511
type       2      0 mirror, 1 sample, 2 CPU trap, 3 reserved
length     14     copy request: length of the original packet in bytes
                  release: the admitted length that the copy's verdict gave
handle     21     original-packet handle, unique while its buffer is held
========== ====== ============================================================

Every copy request gets exactly one verdict on the ``bm_*`` port: admit (0), admit truncated (1) or drop (2). A release
gives no verdict. When the release of the last admitted copy of an original has been taken, the block sends free (3) for
that handle. At most one verdict or free leaves per cycle, and they leave in the order in which their events were
dispatched.

Session configuration
~~~~~~~~~~~~~~~~~~~~~

Each session has a 64-bit configuration word, written by software over APB:

=================== ======== ====== ===================================================
field               bits     width  meaning
=================== ======== ====== ===================================================
enable              63       1      session is active; copies of a disabled session are dropped
sub-pool            62:59    4      sub-pool charged for originals whose first copy is in this session
occupancy threshold 58:43    16     session occupancy limit, in units of 256 bytes
truncation length   42:29    14     copy length cap in bytes; 0 means no truncation
drop preference     28:27    2      sub-pool headroom class, 0 (last to drop) to 3 (first to drop)
meter rate          26:11    16     token refill in bytes per tick
burst               10:0     11     token bucket depth in units of 8,192 bytes
=================== ======== ====== ===================================================

A tick is 1,024 core cycles (931 ns at 1.1 GHz). The burst B = burst x 8,192 bytes is at most 16,769,024, so a
24-bit token count holds it.

Session state
~~~~~~~~~~~~~

Each session has a 64-bit state word that the block keeps itself:

=========== ======== ====== ===============================================
field       bits     width  meaning
=========== ======== ====== ===============================================
tokens      63:40    24     token bucket level in bytes
occupancy   39:16    24     bytes of admitted copies not yet released
stamp       15:0     16     tick at which the session was last updated
=========== ======== ====== ===============================================

Every event on a session (a copy request, a release, a refresh, a state read or a configuration commit with the
enable bit set) refills the bucket and re-stamps the session. The tick counter is cleared by the core reset and runs
through the sweep. It reads 1 from the 1,026th rising edge of ``clk`` after ``rst_n`` rises (the reset synchronizer
takes two edges) and steps every 1,024 edges from there. With ``now`` the tick counter's value in the event's DS
cycle, seven cycles before the cycle in which its verdict is on ``bm_*``, the elapsed time is ``E = (now - stamp) mod 2^16`` ticks and the refill is ``min(rate x E, 2^24 - 1)``. The bucket after refill is
``T1 = min(tokens + refill, B)``. Because refill is linear and the clamp is applied after it, an extra refresh never
changes a later verdict.

Verdict of a copy request
~~~~~~~~~~~~~~~~~~~~~~~~~

For a copy request of length ``L`` in session ``s``:

1. The charge is ``c = trunc`` and the copy is truncated when ``trunc != 0`` and ``L > trunc``. Otherwise ``c = L``.
2. The meter passes when ``T1 >= c``.
3. The session passes when ``occupancy + c <= threshold x 256``.
4. The sub-pool ``P`` is the one recorded for the original (below). With ``m`` the largest charge of the original's
   copies admitted so far (0 if none), the copy adds ``extra = max(c - m, 0)`` to the sub-pool. The sub-pool passes
   when ``pool_occupancy[P] + extra <= limit[P] - pref x (limit[P] >> 3)``, where ``pref`` is the session's drop
   preference. A session with preference 3 is therefore dropped once its sub-pool is above 5/8 of its limit, while
   preference 0 uses the whole limit.
5. The copy is admitted when the session is enabled, its type is not 3, its original has fewer than 511 admitted
   copies not yet released, and the meter, the session and the sub-pool all pass.

An admitted copy takes ``c`` tokens (``tokens = T1 - c``), adds ``c`` to the session's occupancy and ``extra`` to
``pool_occupancy[P]``, raises ``m`` to ``max(m, c)``, and adds ``c`` to the session's admitted-byte counter. Its verdict
is admit truncated when the copy was truncated, else admit, with ``bm_length = c``. A dropped copy leaves
``tokens = T1`` and adds ``c`` to the session's dropped-byte counter. Its verdict is drop, with ``bm_length = L``. A
copy of type 3 is dropped and also counts a reserved-type error.

The in-flight table
~~~~~~~~~~~~~~~~~~~

The table has ``INFLIGHT_DEPTH`` entries (default 92, legal 32 to 96), one for each original that has copies in the
pipeline or admitted copies not yet released. An entry holds:

=========== ====== ==========================================================================
field       width  meaning
=========== ====== ==========================================================================
handle      21     the original's handle
sub-pool    4      sub-pool charged for the original
charge      14     largest charge of the original's admitted copies (``m``)
count       9      admitted copies not yet released, at most 511
pending     4      copies dispatched and not yet past the accounting stage
=========== ====== ==========================================================================

An entry is in use while its count or its pending number is not zero. The copies of one original arrive one after
another on the copy stream (an interface rule). The intake compares each copy's handle with the copy before it. A copy
whose handle differs takes a free entry when it is dispatched: the entry's handle is written, its pending number set to
1, and its sub-pool is set from the configuration of that copy's session. A copy with the same handle as the one
before it uses the same entry and adds 1 to its pending number. The accounting stage takes 1 from the pending number of
every copy, and adds 1 to the count of an admitted one.

The sub-pool of an original is therefore that of the session of its first copy request, admitted or not, and every
later copy and every release of that original uses it. A later change of a session's sub-pool has no effect on
originals already in the table. Because an entry stays in use while any copy of its original is in the pipeline, a
dropped first copy can never hand its entry to another original ahead of a sibling that relies on it.

A free ends the sibling link of its handle, so a new original that reuses the handle of the original just before it
takes a new entry. ``rst_n`` and the end of BIST end the link as well, so the first copy after either takes a new
entry. A sibling whose earlier copies were all dropped, and whose entry has emptied meanwhile, still uses
that entry, with a largest charge of 0 and the sub-pool recorded by the first copy.

A copy whose handle differs from the one before it waits at the head of the copy stream while every entry is in use.
Releases keep flowing, because only they empty entries. A sibling copy never waits for an entry. While the block drains
for memory BIST (below), a copy that would wait for an entry is instead dispatched as a drop, so that the drain always
ends. Such a copy is counted, refills and stamps its session and counts a reserved-type error for type 3, as any
dropped copy does. It takes no entry and ends the sibling link, so the next copy of its original is taken as a new
original.

A release looks its handle up among the entries in use. When it finds none, it counts a release error, produces no
output and changes no occupancy. When it finds its entry, it takes its length from the session's occupancy (the
occupancy saturates at 0), and 1 from the entry's count. When the count reaches 0, the entry's charge is returned to
its sub-pool and the block sends free with the release's session, type, length and handle. A release that finds its
entry with a count of 0 breaks the release rule: it counts a release error and changes nothing in the table or the
sub-pool. Its session's occupancy is still reduced, because the occupancy is written before the count is read.

Counters and errors
~~~~~~~~~~~~~~~~~~~

Each session has a 64-bit counter word: admitted bytes in bits 31:0 and dropped bytes in bits 63:32. Both saturate at
2^32 - 1. An add that is clamped at 2^32 - 1 sets the sticky ``IRQ_STATUS[0]``, and an add that lands exactly on
2^32 - 1 does not. At the full rate of one 16,383-byte copy a
cycle, a counter can saturate in 0.24 ms, so software must read counters at least that often where it needs exact
figures. At an average copy of 1,500 bytes to one session every 100 cycles, it takes 290 ms. Reading a counter word
over APB returns it and clears it in the same operation, with no increment lost.

Two error counts, each 16 bits and saturating, are kept: reserved-type copies and release errors (a release that finds
no entry or finds its entry's count at 0). Reading an error count returns it and clears it.

Refresh
~~~~~~~

The 16-bit stamp wraps after 2^16 ticks (61 ms). A session untouched for that long would be refilled for the wrong
time. A refresh scheduler therefore walks the 512 sessions in turn. A refresh becomes due every 2^15 cycles, counted
from the core reset together with the tick counter, so refreshes fall due at ticks 32, 64, 96 and so on. A due
refresh takes the first cycle in which no other event is dispatched. When it has waited for 2^15 cycles without one, it
takes the next slot ahead of the egress streams. Each session is therefore visited at least once every
513 x 2^15 cycles, which is 16,416 ticks and within the bound of 2^15 ticks with a margin of two. Under uninterrupted
full load a refresh takes one slot in 32,768 cycles (0.003% of intake).

Configuration writes
~~~~~~~~~~~~~~~~~~~~

A configuration word is written in two APB writes: the low half is held in a staging register, and the write of the
high half commits the whole word. A committed word with the enable bit set also sets the session's tokens to its new
burst B and its stamp to the current tick, so a session enabled late starts with a full bucket. A committed word with
the enable bit clear leaves the state word alone. The occupancy is never changed by a configuration write. The staging
register keeps its value after a commit, so a second high-half write reuses the last low half.

Pipeline
--------

Cycle 0 is the transfer on the port. With the FIFO empty and no other event waiting, the word bypasses the macro and
its verdict is on ``bm_*`` in cycle 9. A word that waits in the macro adds two cycles, which counts as contention.

======= ====== ==============================================================================================
cycle   stage  work
======= ====== ==============================================================================================
0       port   input register
1       IN     bypass into the prefetch (or FIFO write and read ahead); sibling compare of copy handles
2       DS     arbitration from registered requests; entry allocation; configuration and state read addresses
3       RD     configuration and state words captured beside their macros; release handle lookup starts
4       P1     bank select, elapsed ticks, first partial products of rate x elapsed, charge and truncation,
               release lookup result, session compares against the events ahead
5       P2     rest of the multiply tree; entry read; headroom-adjusted limit
6       P3     refill sum and clamp candidates, forwarding select among memory and history values,
               extra charge for both outcomes of the event ahead
7       UP     token loop, session occupancy loop, sub-pool loop and its occupancy write, admit decision,
               write-back register
8       AC     table count and charge update, verdict register, counter event
9       out    verdict or free on ``bm_*``
======= ====== ==============================================================================================

The state write happens from the write-back register, one cycle after UP. An event reads its state at DS, five stages
before UP, so it can miss the writes of up to six events ahead of it in the same session. It takes their results from
forwarding instead: the nearest (one cycle ahead) through a select inside UP, the next from the write-back register
and the four after it from history registers, both selected in P3. For a forwarded value the elapsed time is 0 or 1 tick, so the refill is 0 or the rate, with
no multiply.

In UP the token loop computes ``T + r - B``, ``T + r - c`` and ``B - c`` in parallel, and a final select clamps to the
burst and takes the charge only when the copy is admitted. The signs that decide the clamp and the admit are formed
both from the forwarded tokens of the event one ahead and from the value selected in P3, each by a carry tree that
synthesis keeps as its own module, and the forwarding select follows them. The sums themselves have slack and are
formed from the selected source. The session occupancy
loop beside it compares ``occupancy + c`` with the threshold in the same way. The sub-pool loop selects the sub-pool
occupancy (the registered result of the event one ahead when it is in the same sub-pool), adds the copy's extra charge
for both outcomes of the event ahead, a sibling, and compares each with the headroom-adjusted limit. The admit of the
event ahead then selects the result, and the copy's own admit selects the new sub-pool occupancy from candidates formed
before it. The new sub-pool occupancy is registered at the end of UP (``pool_last``), from which the next event takes it, and
written into its sub-pool one cycle later. Sub-pool limits are
written and read at P1, so every copy is judged against exactly the limit writes dispatched before it. The admit
decision combines the three loops.

The counter pipeline follows AC. It reads the session's counter word, adds, and writes it back three cycles later, with
its own forwarding for the same session. It has no latency bound, because nothing waits for it.

Dispatch
~~~~~~~~

One event is dispatched per cycle. In order of priority the candidates are: the initialization sweep, a pending APB
operation, a refresh that has waited 2^15 cycles, the release head and the copy head, and a due refresh. When both the
release head and the copy head can go, they alternate. A copy head that waits for an entry cannot go, so releases are
never held behind it. An APB access costs intake one cycle.

Memories
--------

============================== ====================== ============ ============================================
instances                      macro                  size (um)    use
============================== ====================== ============ ============================================
``u_fifo_cpy``, ``u_fifo_rel`` ``fakeregfile_32x46``  6.08 x 16.8  copy and release FIFOs, one 46-bit word each
``u_cfg0``, ``u_cfg1``         ``fakeram_256x64``     16.72 x 42.0 configuration; session[8] selects the macro
``u_state0`` to ``u_state3``   ``fakeregfile_128x64`` 8.36 x 33.6  state; session[1:0] selects the bank
``u_count0`` to ``u_count3``   ``fakeregfile_128x64`` 8.36 x 33.6  counters; session[1:0] selects the bank
============================== ====================== ============ ============================================

Each macro sits in a wrapper (``mem_rf_32x46``, ``mem_sp_256x64``, ``mem_rf_128x64``) that holds its BIST input
multiplexers, its BIST comparator and the flops that capture its read data. Every read is captured beside the macro
before any logic, so no long wire follows the 218 ps access. A read and a write of one address in the same cycle give
an undefined word in the simulation models, and the design never does it. Only typical Liberty exists for the macros,
so every analysis derates them by 10%.

Each FIFO writes past its macro into a three-word prefetch when the macro is empty and reads the macro ahead on credit
otherwise, so either stream can give one word per cycle. Its ready output is registered and allows a transfer only when
a word is free after every word already accepted, so a write never meets a full FIFO.

Clocks, resets and modes
------------------------

============ ==================== ========= =========================================
clock        func, capture, bist  shift     relation
============ ==================== ========= =========================================
``clk``      909 ps (1.1 GHz)     10 ns     asynchronous to the others, except in shift
``pclk``     5 ns (200 MHz)       10 ns     in shift, driven in phase with ``clk``
``tck``      20 ns (50 MHz)       20 ns     asynchronous in every mode
============ ==================== ========= =========================================

Uncertainty is 30 ps for setup and 8 ps for hold on every clock in every mode. Crossings between the clocks are bounded
by a maximum delay with clock latency ignored, and their hold checks are removed. No clock groups are used.

=========== ========== ============= ============= ==========================================
mode        scan_en    scan_mode     bist_mode     what runs
=========== ========== ============= ============= ==========================================
func        0          0             0             traffic, APB, TAP
shift       1          1             0             16 chains at 100 MHz, clock gates open
capture     0          1             0             one capture at the functional periods
bist        0          0             1             March C- on all 12 macros at ``clk``
=========== ========== ============= ============= ==========================================

``scan_mode`` is a bit of the TAP's test-control register. It is static during a scan test, so it enters the ``clk``
and ``pclk`` logic without a synchronizer. ``bist_mode`` is a ``clk`` flop. The TAP passes its BIST request on only while its
scan-mode bit is 0, and the request is synchronized into ``clk``. The block then lowers both ready outputs, drains the FIFOs, the pipeline, the counter pipeline and any APB
operation, and only then sets ``bist_mode``, which switches the macro multiplexers. ``bist_mode`` is forced to 0 while
``scan_mode`` is 1, by a gate after the flop, because the flop's inputs come from flops on the scan chains and a shifted
pattern could otherwise set it before a capture. Both mode signals then pass through named buffer cells
(``u_scan_mode_buf`` and ``u_bist_mode_buf``, each a ``cell_test_buf``), so that each mode's constraints set case
analysis on a leaf pin.

When the request is withdrawn the block leaves BIST mode. It resets the FIFO pointers, the in-flight table, the
sub-pool occupancies and the error state, and runs the initialization sweep, because March C- has overwritten every
macro.

Each domain has its own reset: ``rst_n`` for ``clk``, ``presetn`` for ``pclk``, ``trst_n`` for ``tck``. ``rst_n`` and
``presetn`` assert asynchronously and leave reset through a two-flop synchronizer. Every other flop uses a synchronous
reset from that synchronizer, so it maps to a scan flop. In ``scan_mode`` the synchronizer is bypassed and the pin
drives the reset directly. A clock gate's enable includes the synchronous reset, so gated registers reset too. After
``rst_n`` and after BIST mode, a 256-cycle sweep writes zeros to every configuration, state and counter word before the
ready outputs rise. The outcome of each reset alone is given in the interface specification.

The TAP, the ``bist_mode`` flop and the reset synchronizer flops are not on scan chains, because they hold the test
setup.

Production test
---------------

Sixteen scan chains are stitched after placement, each running along one horizontal band of the strip from
``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge in placement order, with lengths within 5 flops of
each other. A lockup latch (DLLx1) follows the last flop of a domain wherever a chain passes between ``clk`` and
``pclk``, and each chain takes each domain's flops as one run. Within a domain the flops behind one clock gate stay
together, placed at their mean x among the free-running flops, because neighbours on one gated branch of the tree need
few hold buffers. The flops are mapped to DFFHQN and swapped for SDFH, whose only output is QN, so chains invert. Each
``scan_out`` leaves its chain through an AND gate with ``scan_mode``, so it is 0 in functional mode, where the chain's
last flop has no reset. Clock gates are ICGx1 cells with their test enable on ``scan_en``. Every
register group with a common enable is gated: each table entry, the sub-pool limits, the configuration staging register
and the APB holding registers.

The March C- sequencer tests the 12 macros at once, each wrapper comparing its own read data and keeping its own fail
bit. The elements are: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0). Each read and each
write takes a cycle of its own on every macro, so the sequence runs over 256 addresses in 10 x 256 = 2,560 cycles, and
a macro with fewer words takes no part at addresses beyond its depth. Both ports of every 1R1W macro are tested. The
sequencer's broadcast to the wrappers is registered once near the middle of the strip, because the far counter bank is
about 230 um from it. The TAP starts BIST, reads done and the 12 fail bits, and selects the test modes.

Floorplan
---------

The macros form one row, flush with the north core edge, from west to east: ``u_cfg0`` (MY), ``u_cfg1`` (R0),
``u_fifo_cpy`` (MY), ``u_fifo_rel`` (R0), ``u_state0`` to ``u_state3`` and ``u_count0`` to ``u_count3`` alternating MY
and R0. Every macro has its pins on its left edge (M4), so each pair faces its partner across a channel of at least
12 um that holds the capture flops, the BIST multiplexers and the hold buffers that the macros' 50 ps hold time needs.
About 25 um at the west end is kept free of macros for the APB slave, the TAP, the BIST sequencer and the reset logic.

The logic band under the row carries the data flow from west to east: dispatch under the FIFOs, the meter under the
state banks, the in-flight table and accounting between the state and counter banks, and the counter pipeline under
the counter banks. Egress pins sit on the north edge above the FIFOs, with ``clk`` and ``rst_n`` at the centre of that
edge, and verdict pins on the south edge under the accounting logic. APB, JTAG and scan inputs sit on the west edge,
scan outputs on the east edge. Input pins route over the macros on M5 to M7.

Signals use M1 to M7. The power grid has M1 and M2 rails under the cell rows, pairs of VDD and VSS straps on M5
(0.12 um every 5.4 um), M6 (0.288 um every 5.4 um) and M7 (0.544 um every 10.8 um), and a mesh of 1.6 um straps
every 4.8 um on M8 and M9, so that each rail covers a third of each of those two layers. Over each macro the core
straps on M5 to M7 give way to the macro's own. M5 straps every 2.16 um cross its M4 supply pins, and M6 and M7
straps every 2.7 um carry its current up to the M8 mesh. The mesh is fed from C4 bumps at 50 um pitch for each
rail, two rows across the strip, and each bump is modelled as feed points over its pad (about 16 um).

The specification assumes 2 mW for each SRAM macro. Sign-off's IR check adds those 2 mW to the macro's own power
from its Liberty view at 1.1 GHz, about 3.1 mW for a configuration macro and 6.1 mW for each of the others. It
therefore counts 5.1 to 8.1 mW a macro, 91 mW of the 113 mW total, where the specification's figure gives 24 mW.
The FIFO macros (32x46) need the closest grid. Each draws as much as a state bank from a quarter of the area, and
with only the core's M6 and M7 straps it had one M7 strap and three M6 crossings for each rail, so its drop was
nearly twice that of any other macro. The macro straps on M6 and M7 take about 21% of the M6 tracks and 42% of the
M7 tracks over the macros (13% and 10% with the core straps alone). Global routing used 1.7% of the M7 capacity in
the first full pass.

The drop is given at the workload's power, where the specification's limit (3% at 1.25 times full-load power) is
2.4%. The first row is sign-off's IR check on the first full pass. The second is OpenROAD's analyze_power_grid on
the same routed database with its grid rebuilt by the power grid script, using sign-off's feed points, instance
power and layer resistances. On the first pass's own grid that analysis gives sign-off's figures exactly. The macro
power rests on the macros' typical-only Liberty, so both rows are estimates.

=================================== ================ ================ ===========
grid                                VDD drop         VSS drop         worst place
=================================== ================ ================ ===========
core straps over the macros         2.43% (17.0 mV)  2.91% (20.4 mV)  FIFO macros
macro straps on M5 to M7            1.79% (12.5 mV)  1.73% (12.1 mV)  FIFO macros
=================================== ================ ================ ===========

At 1.25 times the workload's power the rebuilt grid gives 2.24% on VDD and 2.17% on VSS, against 3%.

Spare cells
-----------

Release 1.2 adds spare gates to the base layers, so that a logic fix found after the masks are made can be done in
metal only. Each cluster holds 2 INVx2, 2 NAND2x2, 2 NOR2x2, one each of AOI22x1, OAI22x1, XOR2x1, BUFx4f and the
hold repair's delay cell HB4xp67, one SDFHx1 (the chains' flop), and a TIELO that ties every input, the flop's clock,
D, SI and SE included. All are LVT, the flavour that synthesis maps logic to, because RVT spares would be slower
than the logic they stand in for, and a threshold swap is not a metal change. Outputs are left open. A cluster is
two rows of 3.4 um, 1.79 um2 in all.

The clusters sit on a grid over the core. The core of 305.478 x 66.420 um divided at the 12 um pitch gives 25
columns and 6 rows of 12.219 x 11.070 um, and each of the 150 points gets a cluster on the nearest legal sites
within half a step that are clear of the taps. The 24 points inside a macro and its halo get none, since their
neighbours in the logic band and the channels cover the rows around them. That leaves 126 clusters: 1,638 cells and
226.0 um2, 1.11% of the core. The farthest that a logic cell can lie from a grid point is half a step each way,
11.6 um, and the cluster's own width and the moves around taps and halos add up to about 2.5 um, so every logic cell
has each kind within 15 um. On the placed database the worst reach was 13.9 um (the flop, beside ``u_count3``).

The place stage inserts the clusters on the globally placed design, fixed, ahead of timing repair and detailed
placement, which then legalize the logic around them. Every spare but the flop is ``dont_touch``, and so is each
tie net, so repair, threshold swaps and the ECO leave them alone. The flop is not, since a ``dont_touch`` flop stops
the tree builder, but it is on no clock and no timing path. Spares are named ``spare_<row>_<column>_<kind><n>``, and
the stitcher and the own scan checks leave ``spare_*`` off the chains. Utilization at the floorplan stays the 54.59%
of the frozen core, and the spares are counted on their own.

The final database's spares are listed in the spare inventory (``doc/spare_inventory.txt``), and its base layers in
the base-layer digest (``doc/base_layers.txt``). The digest gives, for each row, the count of instances and a
checksum over their names, masters, places and orientations, fill and taps included, and one line for the macros.
Both are generated by the flow from the final database, and sign-off compares each with the one that a rebuild
makes, so a rebuild that would give other masks fails.

Metal revision 1
----------------

Release 1.3 was made in metal only, on the base layers of release 1.2. It added an interrupt for the in-flight table
filling up (``IRQ_STATUS[3]`` and ``IRQ_ENABLE[3]``) and raised the revision fields (``ID[23:16]`` 0x02, IDCODE
version 1). The change was a patch that make applied to a copy of the tree, and an ECO script that reconnected 29
spare cells on the rebuilt release database, with its own sign-off configuration. Both live at tag ``v1.3``, where
one command rebuilds release 1.2's database and then the metal revision::

    git checkout v1.3
    make signoff

Revision B
----------

Revision B (release 1.4) is a new set of base layers. Its RTL carries release 1.3's function as ordinary source. Bit
3 of an IRQ register's write data is carried down the pipeline from P2 to AC like bits 2:0, so no assertion ties AC
to the word that P1 holds. ``ID[23:16]`` reads 0x03 and the IDCODE version field reads 2. The metal-only level is
not part of the main line. A later metal change of revision B gets a level of its own.

The revision also gates each memory clock pin by its port's access, to recover the power that the macros' clock
pins draw in every cycle. The testbench and directed cases are completed for what such gating could break before that
work starts, and they stay fixed while it is done. The power baseline of release 1.3 (``runs/power-baseline.rst``)
gives the share that each memory clock pin is needed over the workload.

Budgets
-------

Each stage has 857 ps for clock-to-output and logic at SS (909 ps less 30 ps uncertainty and about 22 ps setup), less
the 5% derate, so about 815 ps of cell and wire delay.

============== ==================================================================================================
item           budget
============== ==================================================================================================
UP stage       token and sub-pool loops in parallel, each a select, compressors and a 25-bit add, about 600 ps
P1, P2, P3     the 16 x 16 refill multiply over three stages, about 650 ps each
DS stage       arbiter from registered requests, up to 60 um of wire, BIST multiplexer, hold buffers and the
               macros' 50 ps setup, about 800 ps, the tightest stage outside the loops
macro read     218 ps plus 10% derate into a capture flop in the channel
latency        9 cycles uncontended, bound 12
throughput     one event per cycle; an APB access, an entry wait, the sweep or a forced refresh takes a cycle
BIST           about 2,600 core cycles, bound 5,000
IR drop        3% per rail at 1.25 times the sustained full-load power, which is 2.4% at the workload's power
               because static drop is linear in current; 2 mW for each macro
SLVT           at most 28% of instances; synthesis maps to LVT and RVT, and SLVT is used only where a path needs it
============== ==================================================================================================

The ``INFLIGHT_DEPTH`` parameter sets the table size and moves the cell count by about 245 cells an entry (about
60 flops, four clock gates, the release compare and the free-entry search). It is 92, which synthesizes to about
43,100 cells, and even 96, the largest legal depth, gives only about 44,100. The planned size is therefore about
43,000 cells, counted at synthesis without hold buffers, which serve no function.

RTL freeze
----------

The RTL is frozen as of the commit that declares it in the README. The floorplan that the 54% utilization gives for
that RTL is a die of 307.638 x 68.580 um (21,097.8 um2) with a core of 305.478 x 66.420 um, an aspect of 4.49.
After freeze, an RTL change needs a reason from a report, a review row or a failing test, and is listed in the review
table. The floorplan takes this outline as given, so such a change keeps the die and moves the utilization of the
frozen core instead, which may drift by up to one point.

Three changes followed the freeze, each with its review row: the P3 charge fit and the delayed sub-pool write (C2,
from the routed timing report), the keep attribute on the wrappers' BIST registers and the units' pipeline copies
(C3, from the BIST-mode timing report), and the drained flag of the BIST drain (C9, from a failing test). Together
they raised the synthesized count from 42,385 to about 43,100 cells and the utilization of the frozen core from
54.00% to 54.59%.
