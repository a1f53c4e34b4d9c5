Skyros-MCG integration notes
============================

Skyros-MCG is the egress mirror and copy-to-CPU buffer governor of the switch. The chip carries four instances,
one for each egress pipeline. Each is a hardened ASAP7 block of 307.638 x 68.580 um with 12 SRAM macros in a row
along its north edge, clocked at 1.1 GHz. These notes give what you need to place, connect, time, power and test
the four instances. The ports and registers are in the interface specification, the test procedures in the test
mode guide.

Hand-off views
--------------

``make views`` writes the views from the final database and the sign-off run into ``build/views``. None of them is
committed. The scan chain description is committed as ``doc/scan_chains.txt``.

=============================================== ====================================================================
file                                            content
=============================================== ====================================================================
``gds/skyros_mcg.gds``                          filled layout with the kit's cells; the fake SRAM macros are empty cells
``verilog/skyros_mcg.v``                        scan-inserted netlist, without taps and fill
``verilog/skyros_mcg.pg.v``                     the same netlist with the supply pins of every cell
``lef/skyros_mcg.lef``                          abstract: outline, signal pins, VDD and VSS on M8 and M9, obstructions on M1 to M7
``lib/LEVEL.{SS,TT,FF}.lib``                    functional-mode timing models, one corner each, for each level
``spef/skyros_mcg.{SS,TT,FF}.spef``             the sign-off extraction of the routed block
``sdc/LEVEL.MODE.CORNER.sdc``                   standalone constraints for ``func``, ``shift``, ``capture`` and ``bist`` at each corner
=============================================== ====================================================================

``LEVEL`` is ``skyros_mcg`` for the standard grade and ``skyros_mcg_1g2`` for the fast grade of revision C.

Release 1.3's views are built from tag ``v1.3``: there ``make signoff`` builds release 1.2's database and then
metal revision 1, whose views ``make eco1-views`` writes into ``build/views_eco1`` with that release's scan chain
description under ``scan/``.

The kit has one extraction rule set, so the three SPEF files are the same. They are the sign-off run's own
extraction, which counts the via resistances that the flow's extraction leaves out, so the Liberty models and a
timing run on the netlist see the parasitics that sign-off timed.

Each timing model is written in a session with only its own corner loaded, from the functional constraints of that
corner without the input drivers. With several corners loaded, the fast model takes the slow clock-to-output, and a
driver on the clock port is counted into every arc. The macros have only a typical timing view, derated by 10%,
so every arc that passes a macro is an estimate.

The abstract's obstructions cover the whole outline on M1 to M7, which the block uses for signals. M8 and M9 carry
only the supply mesh, and their straps are the abstract's VDD and VSS pins. The block's supply terminals hold only
the M9 straps, so the view script adds the M8 straps to the pins and checks that both supplies have pins on both
layers.

Outline and pins
----------------

Signal pins sit on M4 on the west and east edges and on M5 on the north and south edges. Within each group the
placer chose the order, following the logic behind the pins, so bits of one bus are interleaved with others. The
abstract gives every pin's position.

======= ======================================================================= ==================================
edge    pins                                                                    span (um from the south-west corner)
======= ======================================================================= ==================================
north   ``eg_cpy_*`` and ``eg_rel_*``, 96 pins, above the FIFO macros           x 115.8 to 124.9
north   ``clk``, then ``rst_n`` 0.96 um to its east, at the centre of the edge  x 153.8 and 154.8
south   ``bm_*``, 49 pins, under the accounting logic                           x 207.3 to 211.9
west    ``scan_in[15:0]``, one for each chain's band                            y 3.1 to 65.4
west    ``scan_en``, JTAG (``tck``, ``trst_n``, ``jtag_*``), APB (``pclk``,       y 31.5 to 40.4
        ``presetn``, ``apb_*``)
east    ``scan_out[15:0]``, each at the height of its ``scan_in``               y 3.1 to 65.4
======= ======================================================================= ==================================

The spans are those of the first full pass. A rebuild can move pins within their groups, but not between edges.

Clocks
------

====== ================= ================= ==========================================================
clock  period            shift mode        relation
====== ================= ================= ==========================================================
clk    909 ps (1.1 GHz)  10 ns             asynchronous to ``pclk`` and ``tck``, except in shift mode
pclk   5 ns (200 MHz)    10 ns, with clk   asynchronous to ``clk`` and ``tck``, except in shift mode
tck    20 ns (50 MHz)    20 ns             asynchronous in every mode
====== ================= ================= ==========================================================

Each clock enters at its own pin and has its own tree inside the block. The constraints give every clock 30 ps of
setup and 8 ps of hold uncertainty, and derate cells and nets by 5% early and late. Every crossing between clocks is
a synchronizer, or a word held stable under a synchronized request, and is bounded by the faster clock's period
with no hold check. No clock groups are used. In shift mode the tester drives ``clk`` and ``pclk`` in phase, and the
chains cross between them through lockup latches. ``pclk`` may run slower than 200 MHz, down to 80 MHz, where an
access made as the ready outputs rise at the end of a sweep is still carried out (interface specification, APB
registers); the constraints time it at 200 MHz.

Revision B gates the memory clocks. Each of the 22 memory clock pins is driven by a clock gate of its own in the
memory wrapper, one for each port of a two-port macro. It opens in the cycles in which its port is accessed, or for
the state banks' read ports in a superset of those cycles decided from registers. Each gate is placed beside the pin
that it drives and is fed from the ``clk`` tree in a leaf buffer's place, so the macro pins are clocked with the
registers as before. Nothing changes at the ports. Function, port timing, latency and throughput are those of
release 1.3, which clocks every memory pin in every cycle.

Resets
------

======== ========= ================================================================================
reset    domain    behaviour at the pin
======== ========= ================================================================================
rst_n    ``clk``   asserts asynchronously, released through a two-flop synchronizer
presetn  ``pclk``  asserts asynchronously, released through a two-flop synchronizer
trst_n   ``tck``   resets the TAP asynchronously, released without a synchronizer
======== ========= ================================================================================

Each reset may be asserted at any time and alone. The interface specification gives the outcome of each one. The
logic behind ``rst_n`` and ``presetn`` resets synchronously, on the edges of its clock while the synchronizer holds
reset, so the clock must run through the release. The ready outputs are gated by ``rst_n`` itself and fall in the
same cycle.

No release order is required. The testbenches release ``presetn``, then ``trst_n``, then ``rst_n``. Release
``trst_n`` with ``jtag_tms`` high, or with ``tck`` still. The TAP then stays in Test-Logic-Reset, where every TAP
register, the sampled BIST status included, keeps its reset value. After ``rst_n`` the block runs a 256-cycle
initialization sweep and raises its ready outputs at the 258th rising edge of ``clk`` after the release, so the first
word is taken at the 259th. An APB access in most of the sweep completes at once with ``apb_pslverr``, as the
interface specification details. ``apb_pready`` is gated by the APB reset synchronizer, which asserts as soon as
``presetn`` falls, so no transfer completes while ``presetn`` is asserted.

In the scan modes ``scan_mode`` bypasses both synchronizers, and ``rst_n`` and ``presetn`` drive the resets
directly. The chip's test logic must then control them as the pattern requires.

JTAG and the TDO retiming
-------------------------

The block launches ``jtag_tdo`` from a flop on the rising edge of ``tck``. IEEE 1149.1 requires TDO to change on the
falling edge at the chip's pin, so the chip-level TAP logic must retime ``jtag_tdo`` with a flop on the falling edge
of ``tck`` before the pad. All JTAG budgets of the block are taken against the rising edge: ``jtag_tms`` and
``jtag_tdi`` may arrive up to 10 ns after it, which lets the chip launch them on the falling edge, and ``jtag_tdo`` is
valid within 10 ns of it, which is when the falling-edge retiming flop takes it.

Each instance has its own TAP, with no boundary scan. Its IDCODE is 0x0534D001 in release 1.2, 0x1534D001 in
release 1.3, 0x2534D001 in revision B and 0x3534D001 in revision C (both speed grades). The four instances return the same IDCODE, so the chip's TAP network tells them apart by their position
in it.

Port budgets
------------

The fast grade of revision C (``clk`` at 1.2 GHz, 833 ps) keeps the egress budgets at the same share of the
period: 321 ps for the egress inputs and 367 ps for the ready outputs and ``bm_*``. Every other budget is the same in
both grades, and the table gives the standard grade's.

================================================================================= ===== ====== ==========================
ports                                                                             clock budget kind
================================================================================= ===== ====== ==========================
``eg_*_valid``, ``eg_*_session``, ``eg_*_type``, ``eg_*_length``, ``eg_*_handle`` clk   350 ps input delay
``eg_*_ready``, ``bm_*``                                                          clk   400 ps output delay
``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``      pclk  2.5 ns input delay
``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``                      pclk  2.5 ns output delay
``jtag_tms``, ``jtag_tdi``                                                        tck   10 ns  input delay, rising edge
``jtag_tdo``                                                                      tck   10 ns  output delay, rising edge
``scan_in``                                                                       clk   3 ns   input delay, shift mode
``scan_out``                                                                      clk   3 ns   output delay, shift mode
================================================================================= ===== ====== ==========================

Every minimum delay is 0. The budgets are the specification's, except the scan ones, which leave the tester 3 ns at
each end of the 10 ns shift cycle. Each is the time outside the block, counted from the mean arrival of its clock
at the block's registers. The constraints take that arrival from the register nearest the mean at each corner,
named as the delay's reference pin, so each corner has its own constraint file. Inputs are driven by a
BUFx2_ASAP7_75t_R and outputs carry 3 fF.

The mean arrivals of the first full pass, with the sign-off extraction, were:

====== ========= ========= =========
clock  SS (ps)   TT (ps)   FF (ps)
====== ========= ========= =========
clk    345.8     247.1     193.7
pclk   143.1     101.9     79.3
tck    73.8      52.8      41.4
====== ========= ========= =========

So at SS an egress input must reach its pin within 350 + 346 = 696 ps of the ``clk`` edge at the block's ``clk``
pin, and a verdict is valid at its pin 909 - 400 + 346 = 855 ps after that edge. The chip's clock tree must reach
the four instances' ``clk`` pins in step with the egress pipelines and the buffer manager to within what their own
budgets leave.

Power
-----

The block's grid has M1 and M2 rails, M5 to M7 straps and a mesh of 1.6 um straps on a 4.8 um pitch on M8
(horizontal) and M9 (vertical), alternating VDD and VSS, so that each rail covers a third of each layer. The chip
grid connects to the M8 and M9 straps that the abstract gives as pins.

The IR analysis assumes C4 bumps at a 50 um pitch for each rail over the block: two rows across the strip, 25 um
apart at y 21.79 and 46.79 um, each with bumps every 25 um from x 16.32 um, the two rails alternating along a row
and swapped between the rows (12 bumps for each rail). Each bump is modelled as feed points on the M9 straps under
a 16 um pad. Place the instances so that the chip's bump grid falls on these positions, or run the IR analysis
again with the chip's own bumps.

The specification's limit is a static drop of 3% per rail at 1.25 times the sustained full-load power, with 2 mW
for each SRAM macro. The limit is for the whole path from the bumps, so in the chip it is shared between the
package and chip-level grid and this block's own drop.

========================================= =====================================================================
item                                      figure
========================================= =====================================================================
static drop at the workload's 116.2 mW     1.80% on VDD, 1.74% on VSS (limit 2.4%)
static drop at 1.25 x that power          2.25% on VDD, 2.17% on VSS (limit 3%)
========================================= =====================================================================

The figures come from sign-off's IR check on the closing run (runs/closing.rst), scaled linearly to 1.25 times
the power. They are estimates, since the macros' power comes from their typical-only views, and the check counts
each macro's own power plus the specification's 2 mW. The worst places are the FIFO macros, whose own straps on
M6 and M7 carry their current up to the mesh.

Power at the workload is sign-off's figure for the testbench's sustained workload at TT. It includes the
specification's 2 mW for each macro (24 mW an instance), which is an allowance for IR, not power that the macros
draw. It leaves out the macros' address and data pins, about 3.2 mW at the workload, which the Liberty models
charge but the report does not count. In release 1.3 the 22 memory clock pins take 65.0 mW of the 116.5 mW, since
each is clocked in every cycle. Revision B gates them, with a goal of at most 85 mW for the reported figure and for
it with the 3.2 mW added.

========================================= ============================= ==========================================
figure                                    release 1.3                   revision B
========================================= ============================= ==========================================
memory clock pins                         clocked in every cycle        gated, each port on its own gate
power at the workload, one instance       116.5 mW (est.)               71.1 mW (est.), 74.3 mW with the bus pins
power at the workload, the chip's four    466.2 mW (est.)               284.5 mW (est.), 297.3 mW with the bus pins
static drop at the workload's power       1.80% (est.)                  1.69% (est.)
static drop at 1.25 x that power          2.25% (est.)                  2.11% (est.)
========================================= ============================= ==========================================

Release 1.3's power is that of the power baseline of release 1.3, on release 1.3's base layers (metal revision 1
adds 0.011 mW), and its drops are those of the release 1.3 run record. Revision B's are those of the release 1.4 run
record; its drop at 1.25 x the power is the project's restatement of sign-off's drop. Every figure rests on the
macros' typical-only views.

Test modes
----------

Scan and BIST are controlled through each instance's TAP. The chip's TAP network must reach the four TAPs, and
the tester drives ``scan_en``, ``scan_in`` and ``clk`` and ``pclk`` in phase at 100 MHz during a scan test.
``scan_mode`` is a bit of the TAP's TEST_CTRL register and must stay set for the whole scan test, so the chip must
not pass the block's TAP through Test-Logic-Reset meanwhile. ``scan_out`` is held at 0 while ``scan_mode`` is 0, so
the scan outputs are constant in functional mode.

BIST is started through TEST_CTRL and runs at ``clk``, 2,566 core cycles in BIST mode. The instance stops taking
words while it drains and runs, and every SRAM word reads zero afterwards, so software must write the session
configuration again. The test mode guide gives both procedures and their cycle counts. Once the BIST start bit is
set it must stay set for at least 16 core cycles: the drain that empties the core before BIST mode assumes that the
synchronized request does not fall and rise again within two cycles (design review, finding C13). The TAP sets its
TEST_CTRL bits only at Update-DR, at most once every 22 core cycles with ``tck`` at 50 MHz, so a TAP access meets
this.

In revision B the memory clock gates are open while ``scan_en`` is high, follow their enables in capture and open
only on the sequencer's accesses in BIST. The procedures do not change, and the test mode guide gives the details.

Releases 1.3 and revision B
---------------------------

Release 1.3 is metal revision 1 of release 1.2, made in metal only on the same base layers. The outline, the pins
and their order, and the port budgets are the same in both. The timing models and SPEF of each release come from its
own database. Revision B (release 1.4) carries release 1.3's function in its RTL on new base layers, with the same
pins and budgets. It also gates the memory clocks (see Clocks), which changes nothing at the ports. Its views come
from release 1.4's database, and its figures from the release 1.4 run record:

========================================= ============================= ==========================================
figure                                    release 1.3                   revision B
========================================= ============================= ==========================================
setup at SS, worst of func and capture    +9.3 ps (est.)                +10.9 ps (est.)
hold at FF, worst of all modes            +6.8 ps (est.)                +7.6 ps (est.)
clock skew                                44.1 ps                       54.3 ps
port registers from the mean arrival      within 12.1 ps                within 26.1 ps
SLVT share of instances                   10.53%                        10.84%
cells placed                              55,247                        56,096
========================================= ============================= ==========================================

Release 1.3's figures are those of its run record. Revision B's power is in the table under Power.

Software sees one new function, the table-filled interrupt. ``IRQ_STATUS[3]`` is set when the in-flight table
becomes full and is cleared by a write of 1, and ``IRQ_ENABLE[3]`` is its enable, reset 0. The interface
specification gives the exact rule. Revisions B and C have the same function, except that revision C sets the bit
in dispatch order with ``IRQ_STATUS`` writes, so a clear written just before the table fills no longer loses that
fill's interrupt. Software tells the releases apart by
the version field of ``ID``, and the tester by the version field of IDCODE. Revision C's two speed grades are one set
of masks and read the same fields; the part's marking tells them apart:

=================== ======================== ======================== ======================== ======================== ==========================
item                release 1.2              release 1.3              revision B               revision C               read by
=================== ======================== ======================== ======================== ======================== ==========================
``ID[23:16]``       0x01                     0x02                     0x03                     0x04                     software, over APB
IDCODE              0x0534D001 (version 0)   0x1534D001 (version 1)   0x2534D001 (version 2)   0x3534D001 (version 3)   the tester, bits [31:28]
``IRQ_STATUS[3]``,  read 0, writes ignored   table-filled interrupt   table-filled interrupt   table-filled interrupt   software
``IRQ_ENABLE[3]``                            and its enable           and its enable           and its enable
=================== ======================== ======================== ======================== ======================== ==========================

Drivers must write every register bit that the interface specification does not list as 0. A driver written for
release 1.2 that writes ones to the unlisted bits of ``IRQ_ENABLE`` (0xFFFFFFFF to enable everything, for example)
enables bit 3 on release 1.3 and revision B and takes an interrupt each time the table fills. Set
``IRQ_ENABLE[3]`` only after ``ID`` has returned version 0x02 or later.

Spare cells and metal-only changes
----------------------------------

From release 1.2 the base layers hold 126 spare clusters, placed on a grid of about 12 um over the logic band, the
west end and the channels between facing macros. Each has 2 INVx2, 2 NAND2x2, 2 NOR2x2, an AOI22x1, an OAI22x1, an
XOR2x1, a BUFx4f, an HB4xp67 delay cell and an SDFHx1 scan flop, all LVT, with every input on the cluster's own
TIELO and every output open. Every logic cell has each kind within 15 um. The spare inventory lists each spare with
its master, place, orientation and tie net, and the base-layer digest records the masks that the release was made
with.

A metal-only fix reconnects spares where they stand. It runs as a script on the rebuilt release database, once that
database's base layers match the committed digest (``make check-base-layers``), and writes its own outputs. Its
changed nets are routed again, with the spares' tie connections cut where they are used. A spare flop that joins
the logic takes its clock from a leaf of its own domain and gating, is stitched beside a flop on that leaf, and
meets hold on its D and shift links with its cluster's delay cell. The change then writes its own scan chain
description.

A fix that needs a new delay cell, a threshold swap, a resized cell or a moved cell changes the base layers, so it
is a base-layer change and a respin, not a metal one. So is a fix on a path whose slack is smaller than the delay
that the detour to a spare adds.

Metal revision 1 takes the spares nearest to the logic that it joins, around the interrupt and read-data registers
of the accounting unit, as repeaters along the write-data path to them, and at the TAP's data register, but passes
over a spare whose use would leave some logic cell farther than 15 um from every free spare of its kind. It uses 29
of the 1,638 spares in 10 clusters: 3 flops, 7 INVx2, 5 NAND2x2, 5 NOR2x2, 2 AOI22x1, 2 OAI22x1, 4 BUFx4f and one
TIELO, and no XOR2 or delay cell. Its three spare flops are clocked from the leaves of the interrupt registers and
stitched into the chain beside them. The spare inventory of release 1.3 (``doc/eco1/spare_inventory.txt`` at tag
``v1.3``, written by the ECO) marks each spare that the change uses with its role, and its header gives the spares used and left, in
all and by kind. A later metal change must start from that inventory, not from release 1.2's. The spare check of
release 1.3 exempts the used spares from the tie and open-output rules and measures the reach of the free ones only:
after metal revision 1, every kind's free spares still lie within 14.9 um of every logic cell. Revision B gets new
spare clusters, a new inventory and a new digest with its base layers.
