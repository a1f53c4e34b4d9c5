Revision C: six faults at the ports
====================================

Six faults of the RTL at commit ca8cf8c were mended in one RTL change (80d57d6), before revision C's closing run,
so that the layout is made once. Each fault has a test of the project's own that fails on ca8cf8c and passes on the
mended RTL. The own bench is ``make check-port-faults`` (tests/port_faults); the directed cases run in sign-off's
cases bench and in ``make cases``.

========================================== ======================================================== ==================================
fault                                      mend                                                     test (ca8cf8c / mended)
========================================== ======================================================== ==================================
BIST_STATUS shows fail bits of no run      done and active synchronizers cleared by ``trst_n``;     port faults 1A: 4 of 32 power-up
                                           done shown from the register loaded with the fail sample states fail / 32 pass; 1B: 12 of
                                                                                                    12 fail / 12 pass
``apb_pready`` high with ``presetn`` low   ready gated with the APB reset, which asserts as         port faults 2: fails / passes
                                           ``presetn`` falls
free after 512 copies of one original      a copy whose original holds 511 admitted copies is       ``sibling_limit``: 98 errors /
                                           dropped                                                  passes
BIST runs under ``scan_mode``              the TAP's BIST request has its own register, loaded only port faults 4: fails / passes
                                           while the scan-mode bit is 0
``IRQ_STATUS[0]`` out of dispatch order    bit 0's read and clear carried out four cycles after AC, ``irq_saturate``: 6 errors /
                                           where the counter pipeline adds                          passes
APB response reloaded under a pclk take    pclk sees every core reset (core-started level); after a port faults 6: 536 reloads in the
                                           core reset the clk side waits for the request to fall    take window / none
========================================== ======================================================== ==================================

Causes
------

The TAP's done synchronizer had no reset, so with ``tck`` stopped through ``trst_n`` its flops kept their power-up
values, and the first ``tck`` edges out of Test-Logic-Reset could see a rise of done and sample the wrappers' fail
bits, which hold their power-up values until a run clears them. BIST_STATUS also captured the synchronized done
itself, one edge ahead of the fail sample, so a capture on that edge showed done with the previous sample.

``apb_pready`` was a flop with the synchronous reset from the ``presetn`` synchronizer, so it held its value until the
next ``pclk`` edge. The egress ready outputs were already gated by the core reset for this reason.

An in-flight table entry counts admitted copies in 9 bits. At 512 copies the count wrapped to 0, the entry read as
free and the 88th release of 600 sent free.

The synchronized BIST request drove the BIST mode machine whatever ``scan_mode`` was; only the output of the
``bist_mode`` flop was gated. The request is now gated at its source, in a register of its own, because gating the
synchronized request in ``clk`` would have let it through for the two cycles in which ``scan_mode`` has fallen and
the request has not, and gating two ``tck`` flops with logic could glitch on a write of 0b11 or 0b00.

The saturation flag comes from the counter pipeline's add stage, three cycles after the copy's AC, and reached
``IRQ_STATUS[0]`` a cycle later, while a read took the register at its own AC. Moving the bit's read and its clear to
the same point, four cycles after AC, puts every operation on the bit in dispatch order. An ``IRQ_STATUS`` read now
answers four ``clk`` cycles later.

After a short ``rst_n`` pulse the ``clk`` side took the request that ``pclk`` still held from before the reset as a
new access, refused it (the core was in its sweep) and reloaded the response while ``pclk`` could be taking the old
one. In zero-delay RTL simulation the reloading ``clk`` edge fell 0 to 30 ps from the ``pclk`` edge that loads
``apb_prdata``. The ``clk`` side now takes no request after a core reset until it has seen the request low. To
avoid a hang when ``pclk`` misses a short reset, the ``pclk`` side sees the core running only from the end of the
sweep after a reset (a ``clk`` register, ``core_started``, set by the core ready flag), so it aborts any open access
on every core reset, however short.

Port comparison
---------------

The mends change the ports on purpose, so the port comparison against release 1.4 (``make check-ports``) applies the
same mends to the reference's RTL first (tests/ports/reference_mends.patch). Without them two runs differed:
``case=all`` at ``apb_pready`` and ``resets`` at the ready outputs. With them the twelve runs and the cases are
equal at every edge.

Not checked
-----------

The COUNT_ADMIT read variant of the short reset, accesses while ``scan_mode`` is set, and metastability, which zero-delay
simulation does not show. With random power-up values the memory wrappers' access assertion fired once on the first
``clk`` edge of the power-up reset (a random enable, before the synchronous reset takes hold); the port-fault bench
turns the assertions off for the first 20 cycles of that reset.
