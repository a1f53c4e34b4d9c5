Power baseline of release 1.3
=============================

Release 1.3 draws 116.5 mW at the workload, and 90.8 mW of it is in the macros. Of the macros' share, the 22
memory clock pins take 65.0 mW, because every pin is clocked in every cycle whether its port is used or not. The
next 24.0 mW is the fixed 2 mW a macro that the specification adds for IR, which no design change can reduce. This
record splits the power by group, kind and source, counts the cycles in which each memory clock pin is needed, and
gives the power that gating those pins would leave. Revision B is measured against these figures.

Every macro figure rests on the macros' typical-only Liberty, so every macro figure below, and every total that
contains one, is an estimate. Glitches are not counted, since the activity comes from a run without cell delays.

How the figures were made
-------------------------

The figures come from release 1.3's build and its two sign-off runs, both SIGNOFF PASS: the release level
(``skyros_mcg``, ``build/flow/6_final.odb``) and metal revision 1 (``skyros_mcg_eco1``, ``build/eco1/6_final.odb``).
Each power check simulated its final netlist on ``test=workload,seed=1`` in mode ``func`` at the TT corner, with
``clk`` at 0.91 ns, and counted activity from 3590 to 18150 ns (16,000 ``clk`` cycles). No flow stage and no
sign-off check was run again. The tables are made by::

    make power-baseline POWER_BUILD=path/to/build

which writes ``build/power/LEVEL/baseline.rst`` and ``baseline.json`` for both levels. It runs three steps:

- ``tests/power/memory_probe.sv`` is bound into the testbench, and the workload is run on the RTL of release 1.3
  (commit df90f92, exported by ``git archive``) with Verilator. The probe writes, at every ``clk`` edge, each
  macro's enables after the BIST multiplexer and the registers of the dispatch heads.
- ``flow/power_tree.tcl`` traces each clock from its port through buffers and clock gates in the final database
  (OpenROAD, one thread).
- ``flow/power_baseline.py`` reads sign-off's ``report.json``, ``power/instances.tsv``, ``power/macro*.lib`` and
  ``activity/activity.tcl`` and puts the tables together. It stops when a simulated memory-path source differs
  from the one that sign-off read (by the digests in ``report.json``).

The tables were made twice: on release 1.3's first build (scripts of commit 60f23cd), and with the scripts of
commit ed1efd9 on the final databases and sign-off runs of the clean rebuild of release 1.3 by one ``make signoff`` at tag ``v1.3``
(runs/rebuild-1.3.rst), with ``POWER_BUILD`` set to that build. Both gave byte-equal tables at both levels, so the
figures below are the rebuild's.

Power by group and kind
-----------------------

The instances are classified as the report classifies them: macros by Liberty cell, the clock network as traced
from the clock ports (3,019 buffers and clock gates, the same count that sign-off's clock group has), registers by
master (SDFH, DFF, DLL), and the rest as combinational. The table then adds up to the report's figures at both
levels to within 0.0001 mW, so no gap is left to explain. The report's total holds the IR allowance, which is in no
kind, so it stands on a row of its own.

Release level (``skyros_mcg``), mW:

=====================  =========  ========  =========  =======  =======
group                  instances  internal  switching  leakage  sum
=====================  =========  ========  =========  =======  =======
macro                         12    65.163      0.114    1.547   66.824
clock                      3,019     5.325      3.844    0.152    9.321
sequential                10,326     7.919      0.693    0.028    8.640
combinational            251,136     3.167      4.537    0.053    7.757
IR allowance (12 x 2)                                             24.000
total                               81.574      9.188    1.780  116.542
=====================  =========  ========  =========  =======  =======

Metal revision 1 (``skyros_mcg_eco1``) differs only in the logic that the change joined, mW:

=====================  ========  =========  =======  =======
group                  internal  switching  leakage  sum
=====================  ========  =========  =======  =======
macro                    65.163      0.114    1.547   66.824
clock                     5.325      3.849    0.152    9.325
sequential                7.923      0.693    0.028    8.645
combinational             3.168      4.539    0.053    7.759
IR allowance                                          24.000
total                    81.578      9.195    1.780  116.553
=====================  ========  =========  =======  =======

The combinational count includes fill, tap and spare cells, which draw only leakage.

The macros by source
--------------------

The clock and enable pin parts are each pin's Liberty energy (1.345 pJ an edge on a clock pin, 0.013 pJ on
another) times its toggle rate in the workload's activity. They add up to the macros' internal power in
``instances.tsv`` with a residue under 0.00001 mW. The macros are the same at both levels (estimate).

=========================================================  ======
source                                                     mW
=========================================================  ======
clock pins, 22 (internal)                                  65.033
enable pins ``ren_in``, ``wen_in``, ``ce_in``, ``we_in``    0.130
read data nets (switching)                                  0.114
leakage (12 x 0.129)                                        1.547
macro rows of ``instances.tsv``                            66.824
IR allowance (12 x 2 mW)                                   24.000
macro group of the report                                  90.824
=========================================================  ======

Note that the address and data bus pins carry the same 0.013 pJ a transition in Liberty, which at the workload's
activity would be 3.17 mW, and the report's figures leave them out: the internal power in ``instances.tsv`` is the
clock and scalar enable pins alone. The cause was not examined beyond this comparison. The figure is small beside
the clock pins and does not change with clock gating, but the totals above are low by about that much.

Memory clock pins at the workload
---------------------------------

A pin is needed in a cycle when its port is accessed at that edge: a read, a write, or a BIST access (no cycle of
the window is in BIST mode). Each count is taken from the RTL run and checked against the duty of the macro's
enable pin in the netlist's activity, and all 22 agree to four decimal places at both levels.

==========================  ======  =====  ==========  =====
pin                         needed  share  registered  extra
==========================  ======  =====  ==========  =====
``u_fifo_cpy`` ``rclk``      8,000  0.500      16,000  8,000
``u_fifo_cpy`` ``wclk``      8,000  0.500       8,000      0
``u_fifo_rel`` ``rclk``      8,000  0.500      16,000  8,000
``u_fifo_rel`` ``wclk``      8,000  0.500       8,000      0
``u_cfg0`` ``clk``           7,970  0.498      11,917  3,947
``u_cfg1`` ``clk``           8,030  0.502      11,977  3,947
``u_state0`` ``rclk``        1,638  0.102       6,661  5,023
``u_state1`` ``rclk``        2,308  0.144       9,345  7,037
``u_state2`` ``rclk``        2,022  0.126       8,138  6,116
``u_state3`` ``rclk``          726  0.045       3,021  2,295
``u_state0`` ``wclk``        3,823  0.239       exact
``u_state1`` ``wclk``        5,757  0.360       exact
``u_state2`` ``wclk``        4,786  0.299       exact
``u_state3`` ``wclk``        1,634  0.102       exact
``u_count0`` ``rclk``        1,954  0.122       exact
``u_count0`` ``wclk``        1,953  0.122       exact
``u_count1`` ``rclk``        2,936  0.184       exact
``u_count1`` ``wclk``        2,936  0.184       exact
``u_count2`` ``rclk``        2,322  0.145       exact
``u_count2`` ``wclk``        2,323  0.145       exact
``u_count3`` ``rclk``          788  0.049       exact
``u_count3`` ``wclk``          788  0.049       exact
==========================  ======  =====  ==========  =====

Only 5 or 6 pins are needed in a cycle (mean 5.42). Every cycle dispatches an event that uses the state, but the
banks are read in only 6,694 of the 16,000 cycles: the workload's events fall on 17 sessions, so an event often
meets its session's word in the write-back register and takes it from forwarding instead. A workload spread over
more sessions would read the banks more often.

The registered enable
---------------------

The ten pins whose access depends on the same cycle's arbiter grant are given a superset enable that is known from
registers at the start of the cycle, as a flop loaded in the cycle before from the next values of these registers
would be. That flop's input sees the bypass input and the word arriving from the macro, so it covers every head
that the cycle can grant. Every needed cycle of the run lies inside it.

=======================  =====================================================================================
pin                      enabled when
=======================  =====================================================================================
state bank *b* read      a copy head (``cpy_count`` not 0) or release head whose ``session[1:0]`` is *b*; a
                         latched APB configuration commit or state read whose session is in bank *b*; a due or
                         forced refresh whose session is in bank *b*
configuration macro *m*  the initialization sweep; or a copy head, release head, latched APB access of any kind
                         or due refresh whose ``session[8]`` is *m*
FIFO read                words in the macro (``macro_count`` not 0), and prefetch slots plus reads in flight at
                         most 3
FIFO write               a word in the port register (``in_valid``), and the macro or its reads in flight not
                         empty or the prefetch full
each of the ten          in BIST mode, the BIST broadcast's read or write
=======================  =====================================================================================

The counter banks' pins and the state banks' write pins are enabled from registers already, so they are gated
exactly in both cases below. The FIFOs' read pins gain the most, because under the workload the macros always hold
words and the registers can't tell which stream the arbiter will take. A tighter enable could use the arbiter's
registered preference, and this was not evaluated.

Power with the memory clocks gated
----------------------------------

Each clock pin costs 2.69 pJ a cycle. The other parts of the macros, and every other group, are kept as they are.
The clock gates' own power and that of their clock buffers is not included. All rows are estimates.

====================================  =======  ===========  =================
case                                  total    macro group  memory clock pins
====================================  =======  ===========  =================
release 1.3 as signed off             116.542       90.824             65.033
every pin gated exactly                67.526       41.808             16.017
ten grant pins on registered enables   75.723       50.004             24.214
====================================  =======  ===========  =================

With registered enables 7 to 9 pins are clocked a cycle (mean 8.19), and the extra clocking costs 8.2 mW. At
metal revision 1 the totals are 0.011 mW higher (116.553, 67.537 and 75.733 mW).

The clock tree
--------------

The clock group is 9.32 mW (9.33 at metal revision 1). It holds the buffers and clock gates only: a register's
clock pin power is part of its own internal power in the report, in the sequential group, and is not shown apart.
The macros' clock pins are counted in the macro group.

=====  ======  =======  =========  ========  =========  =======  =====
clock  role    cell     instances  internal  switching  leakage  sum
=====  ======  =======  =========  ========  =========  =======  =====
clk    buffer  BUFx16f        308     3.334      2.593    0.016  5.942
clk    buffer  BUFx12f      1,202     0.960      0.798    0.092  1.851
clk    buffer  BUFx4f         933     0.572      0.246    0.022  0.839
clk    buffer  BUFx24         148     0.280      0.194    0.020  0.494
clk    gate    ICGx1          396     0.160      0.008    0.000  0.168
pclk   buffer  BUFx12f         21     0.016      0.004    0.001  0.021
tck    buffer  BUFx12f          9     0.003      0.002    0.000  0.005
pclk   gate    ICGx1            2     0.000      0.000    0.000  0.000
=====  ======  =======  =========  ========  =========  =======  =====

Each of the 1,043 leaf nets that reach registers is driven by a buffer. A leaf buffer is far when its centre lies
more than a given distance from the centre of the registers that it drives:

==========================================  ================  =======
measure                                     release level     eco1
==========================================  ================  =======
leaf buffers over 15 um                     44 (all gated)    44
leaf buffers over 10 um                     113 (all gated)   113
clock gates over 15 um                      5 of 398          5
clock gates over 10 um                      15 of 398         15
==========================================  ================  =======

The worst leaves are the split halves of in-flight table entries' gated leaves, whose buffer stands far from the
registers of its half:

==================================================  =======  =========  ========
leaf buffer                                         cell     registers  distance
==================================================  =======  =========  ========
``clkbuf_1_0__f_u_account.entry[41].handle_clock``  BUFx12f         13   40.2 um
``clkbuf_1_0__f_u_account.entry[58].handle_clock``  BUFx12f         13   38.5 um
``clkbuf_1_0__f_u_account.entry[7].handle_clock``   BUFx12f         13   35.6 um
``clkbuf_1_0__f_u_account.entry[71].handle_clock``  BUFx12f         13   34.8 um
``clkbuf_1_0__f_u_account.entry[43].handle_clock``  BUFx12f         13   30.9 um
``clkbuf_2_0__f_u_config.staged_clk``               BUFx12f          8   24.3 um
==================================================  =======  =========  ========

A clock gate is measured against the centre of every register below it. The farthest are the handle gates of
table entries 58, 44 and 43, at 18.4, 18.2 and 17.9 um from their 21 registers.

The 98 far leaves that the review of release 1.2 counted came from another build (commit d77345f) with a count
of its own, so they can't be compared one for one with the 44 here.

Other items over 2 mW
---------------------

Besides the groups above, these single items are over 2 mW at the release level: the eight 128x64 register files
(48.5 mW), the two FIFO macros (12.2 mW), the two configuration macros (6.2 mW), the 10,242 SDFHx1 scan flops
(8.63 mW), the 308 BUFx16f clock buffers (5.94 mW), the switching of all clock nets (3.84 mW) and of the leaf nets
alone (2.08 mW). By named block, ``u_meter`` holds 26.7 mW, ``u_counters`` 25.2, ``u_intake`` 13.2, ``u_config``
6.4 and ``u_account`` 4.0 (mostly macros, plus the registers that keep their names). Logic that synthesis renamed
has no block, so no block figure includes it.

Checks on bad input
-------------------

``make power-baseline-bad`` gives each step a damaged input, and each stops with a non-zero exit and this line::

    POWER BASELINE ERROR: .../report.json has no power section
    POWER BASELINE ERROR: .../activity/activity.tcl:1000: line not understood: set "::so::activity(u_meter.stray)" {0.5e+09}
    POWER BASELINE ERROR: build/power/bad/memory_cycles.txt:10001: 10 fields, the header names 51
    TREE ERROR: database build/power/bad/missing.odb does not exist

What is open
------------

- The macro figures are estimates from typical-only Liberty, and the address and data buses' energies (3.17 mW)
  are not in the report's figures, as above.
- The registers' own clock pin power is not separated from their internal power, since the report gives each
  instance as one figure.
- The gated estimates leave out the clock gates and any buffer after them, which revision B adds.
- The pin counts rest on the RTL run of release 1.3's testbench. Metal revision 1's testbench differs, but its
  netlist's enable duties agree with the same counts.
