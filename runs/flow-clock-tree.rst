Clock tree: from the stock builder to a trimmed SLVT tree
=========================================================

The first full pass clocked ``clk`` with the stock tree builder (LVT ``BUFx12f``, default sink clusters). Its
registers and macros saw 126 ps between the earliest early and the latest late arrival at SS, and sign-off read a
clock skew of 94.7 ps. The skew was the common cause of the hold buffers (7,013 on that pass), the port register
``bm_handle[8]`` at 55 ps from the mean, and part of the loss from placement to routing.

Every trial below started from the same stitched database (RTL of commit fdf79d8, flow of commit a49392b, the
rebuild after the first pass) and ran the clock-tree stage up to the end of the tree, without timing repair. The
figure is the spread of the late arrivals at SS over every ``clk`` register and macro clock pin (9,878 sinks), read
from the timer after the macros were hung on the tree.

Diagnosis
---------

Walking the slowest leaves back to the root showed where the time went:

.. code-block:: text

   clkbuf_leaf_95_clk_regs     BUFx12f_ASAP7_75t_L  fanout  26 at (198, 38) arrival 394.2
   clkbuf_4_6__f_clk_regs      BUFx12f_ASAP7_75t_L  fanout  14 at (126, 41) arrival 300.3
   clkbuf_3_3_0_clk_regs       BUFx12_ASAP7_75t_L   fanout   2 at (126, 42) arrival 272.2

The last branch of the H-tree drove 14 leaf buffers up to 72 um away, so its far leaves arrived 94 ps after the
branch, while gated branches a level shorter arrived at 325 ps. On a 4.5:1 strip the builder's regions are long,
and the LVT buffers made the whole insertion (360 ps) large, so 5% on-chip variation alone spread early and late
arrivals by about 36 ps.

Trials
------

===== ======================================================= ========= =========== =================
trial change                                                  mean (ps) range (ps)  spread (ps)
===== ======================================================= ========= =========== =================
base  stock tree of the rebuild                               358.3     324.9-405.7 80.8
t1    level balancing                                         360.6     329.0-406.7 77.7
t2    level balancing, buffers every 60 um                    342.5     308.3-389.9 81.6
t3    level balancing, clusters of 24 sinks within 30 um      358.9     329.0-394.8 65.8
t4    level balancing, SLVT buffers                           316.5     290.9-348.3 57.4
t5    t3 with SLVT buffers                                    315.9     287.3-346.8 59.5
t6    t5 without level balancing                              315.9     287.3-346.8 59.5
t7    t5 with ``BUFx16f`` as well                             306.6     278.1-332.6 54.6
t8    t7, then early leaves trimmed                           313.8     300.1-328.0 27.9
===== ======================================================= ========= =========== =================

Level balancing changed nothing on its own (t5 and t6 are the same tree). Short clusters and SLVT buffers helped,
and the rest was a long early tail of leaves near the H-tree's branch points. The trim delays each leaf buffer
whose sinks arrive more than 10 ps before the 75% quantile of all sink arrivals by a ``BUFx4f`` SLVT buffer ahead
of it, in up to three rounds (207, 111 and 113 leaves, 431 buffers). The late tail (macro twins and deep gated
branches) can't be made earlier by delay, which is why the target is a quantile, not the mean.

The t8 tree then went through the whole stage, with the same repairs as before (run g):

=========================================== ================ ================
figure, at the clock-tree stage             stock tree       trimmed tree
=========================================== ================ ================
earliest early to latest late, SS           126.2 ps         71.6 ps
late arrival spread, SS                     80.8 ps          27.9 ps
setup WNS before repair, func SS            -233.2 ps        -202.6 ps
hold WNS before repair, func FF             -55.3 ps         -40.8 ps
hold buffers, functional repair             2,172            737
hold buffers, shift repair                  7                225
hold buffers, BIST repair                   237              0
setup WNS after repair, func SS             -87.9 ps         -85.1 ps
setup WNS after repair, BIST SS             -85.5 ps         -82.8 ps
=========================================== ================ ================

Setup after repair is about equal because this netlist is the one with the P3 charge-fit path, which no tree can
help. The hold buffers fell from 2,416 to 962. The shift repair adds more than before (225 against 7); the cause
was not looked into.

Not measured here: the clock pin slew at TT and the port skew, which only sign-off reads on the routed layout.

On global routes
----------------

The first rebuild with the trimmed tree and the new RTL (run f) met setup at placement (+14.7 ps, TNS 0, with the
40 ps repair margin) and missed by 10.2 ps after the tree's repair, but by 56.1 ps after global routing. Timing the
same database with placement parasitics gave +19.1 ps, so the loss was in the routed wires. The late sinks on
global routes were all below two last branches of the register tree:

.. code-block:: text

   leaf clkbuf_leaf_88_clk_regs  input net clknet_4_6__leaf_clk_regs  driver clkbuf_4_6__f_clk_regs at (125.8, 42.4)
     fanout 13, half-perimeter 99.7 um, 146 route guides on M1 to M7

The builder's last branch drove 13 leaves over 100 um of the strip from its west end, and its far leaves arrived up
to 450 ps, against a mean of 336 ps. Timing with placement parasitics, which estimates clock wires on M5, showed
only a 44 ps spread there. The clock-tree stage now splits every last-branch net whose loads span more than 40 um
into runs along the strip, each with a buffer at its middle, and moves the driver to the middle of the new buffers.
Only the builder's last-branch nets are split, because splitting the gated branches' balanced trunk made them
late instead. Each trial below ran the stage to the end of the trim, then global routing without repair, on run
f's stitched database:

===== ================================================ ================ =============== ===============
trial change                                           spread, estimate spread, routes  trim buffers
===== ================================================ ================ =============== ===============
u0    trimmed tree as in run f                         38.0 ps          89.1 ps         419
u1    u0 with buffers every 30 um                      39.5 ps          102.0 ps        349
u3    u0 with every long branch net split              55.1 ps          92.2 ps         501
u4    u0 with the last branches split                  34.4 ps          62.7 ps         899
===== ================================================ ================ =============== ===============

The trim still works from placement parasitics, so on global routes the mean moves 27 ps later and the gated
branches of the ``pending`` registers and two macros form the late tail (390 ps against a mean of 363 ps).

Hold buffers
------------

Run f's clock-tree stage added 3,067 hold buffers in functional repair, 324 in shift repair and 35 in BIST repair,
against 7,013 on the first full pass. Following each chain of hold buffers to its sink: 2,698 end on scan inputs,
which the functional repair times with ``scan_en`` free; 675 on functional gate inputs; 47 on flop data inputs and
6 on macro pins. The chains are stitched by placement before the tree is built, so neighbours on a chain can sit on
different leaves; a chain reordered by leaf after the tree was not tried.

On the closing run
------------------

The closing run built the tree with the trim, the split last branches and the BUFx24 drive on leaves longer than
40 um (172 leaves, 36 split buffers, 777 trim buffers). Sign-off read:

=================================== ================ ================
figure                              first full pass  closing run
=================================== ================ ================
clock skew, sign-off figure          94.7 ps          79.3 ps
port registers from the mean        55 ps (limit 45) 19.7 ps
hold buffers after the tree         7,013 in all     2,949 + 261 + 8
clock pin slew at TT                67 ps, 5 pins    118 ps, 17 pins
=================================== ================ ================

The skew is still far from the 50 ps aimed at: the trim works from placement parasitics, and the routed wires move
the late tail. The slew misses are new and sit on a few leaves (worst ``u_meter.u_state0.rd_data[41]``); the
stage does not check clock slew on global routes, which is the next step, together with a trim judged on global
routes and a chain order by leaf after the tree.

Leaf slew, the scan enable and the tree's margin
------------------------------------------------

Reading the release database with sign-off's TT parasitics: all 17 clock pins over 60 ps sat on one leaf,
``clknet_leaf_39_clk_regs``, whose ``BUFx24`` drove 13 ps at its output and 118 ps at its 24 registers. Its
registers lay in two groups 27 um apart (62 um in all), and its wire ran 58 um on M3 and 43 um on M2 with 82 V2
vias, against 15 um on M4. The global router keeps the tree's upper nets on M4 and up but routes the leaves, which
drive registers, as signals; the next worst leaf read 40.7 ps. The worst ``scan_en`` pins at SS sat on repeaters
of the placement repair that drove 79 to 88 scan inputs each over about 26 um: 28 ps at the repeater's output and
339 ps at the pins.

Three trials ran from the release build's stitched database (same placement) to global routing, 4 to 8 threads
each, with the tree stage and the global-route stage as noted. The useful-skew step named in the table was then a
step of the global-route stage; it is now part of the ECO (runs/flow-eco.rst).

===== ================================================ ============== ============== ==================
trial change at the tree stage                          first global   after the      outcome
                                                        route (setup,  repair on
                                                        hold, ps)      global routes
===== ================================================ ============== ============== ==================
A     scan enable tree; every leaf over 45 um cut in    -114.1, -74.2  --             stopped in the
      two (112 leaves, most behind clock gates)                                       repair (GRT-0228)
B     scan enable tree only                             -107.9, -62.1  -64.2, -1.1    useful skew at
                                                                                      global route made
                                                                                      it -80.0; stopped
                                                                                      (EST-0104)
C     scan enable tree; leaves over 55 um with a gap    -72.9, -43.2   +0.04, -12.7   routed, ECO, sign-off
      over 12 um cut at the gap (27 leaves); tree
      repair margin 40 ps (was 20)
===== ================================================ ============== ============== ==================

The release build read -89.3 and -25.6 ps after the first global route and -42.5 and +6.8 ps after its repair.
Trial C's tree stage reported +20.8 ps and +9.1 ps after its repair (release: +17.7 and +9.2), 873 trim buffers
and 2,989 + 264 + 9 hold buffers in functional, shift and BIST repair. The one hold endpoint left after its
global-route repair was the scan input of ``u_intake.cpy_slot0[6]`` (the resizer stopped with RSZ-0064); the
global-route stage now patches such endpoints with a delay cell each.

Trial C went on through detailed routing (0 markers), the threshold-swap ECO (74 swaps) and a whole sign-off run.
Setup met in every mode (worst +6.4 ps, BIST at SS; functional +12.6 ps), the scan enable's pins and the cut leaf
passed, and sign-off failed on:

- hold, every mode: the scan input of ``cpy_slot0[6]`` at -9.8 ps at FF, and in shift mode 15 more endpoints down
  to -4.5 ps on the APB crossings between ``pclk`` and ``clk`` (in phase in shift mode), which lost up to 16 ps from
  the tree stage's estimate;
- clock pin slew at TT: 26 pins on three gated leaves of 43 to 57 um (``entry[28].handle_clock``, ``entry[57].
  count_clock`` and ``entry[58].handle_clock``), worst 71.7 ps, whose ``BUFx24`` or ``BUFx12f`` drove 7 to 14 ps;
- slew at SS: three pins of one decoder net (``_37838_``, ten loads) at 0.347 ns.

Its sign-off clock skew figure was 122.5 ps (release 1.0: 79.3 ps) and the port registers stayed within 16.7 ps of
the mean. The shift repair now patches the crossing endpoints up to 25 ps, the electrical repairs keep 35% of slew
margin, and the global-route stage patches the hold endpoints that its repair leaves, on its final routes.

Trial D cut the leaves over 40 um with a gap (106 leaves). Its tree repair stopped at +1.6 ps against the 40 ps
margin (trial C: +20.8 ps), and the repair on global routes ended at -22.7 ps (TNS -248 ps), so the limit stays at
55 um and the three gated leaves remain a known risk for the clock pin slew at TT.

The tree stage is unchanged since. The one such leaf left on the second closing run (``entry[57].count_clock``,
66.8 ps) is now split on the routed database by the ECO, which reads the slew at TT on its own extraction
(runs/flow-eco.rst, section "Clock leaf splits").
