Long paths at depth 92
======================

At depth 92 the placed design (RTL a0d1b4f) missed the clock at SS by 88.6 ps, with a TNS of -20.0 ns. The worst
path started at the configuration bank select of P1, which fanned out to 100 loads across the strip before the
truncation compare, and the sub-pool and token loops of UP ran through adders after the admit decision:

.. code-block:: text

   u_config.p1_bank -> BUFx5 (fanout 54) -> BUFx5 (fanout 49) -> ... -> u_meter.p2_charge[7]/D      slack -127.7 (depth 96)
   u_account.ac_admit -> ... MAJx2 chain ... -> u_account.pool_occupancy[64]/D                         slack -92

Three placements with the same flow (``make place`` on 4 threads, SS, func, ideal clocks, SLVT at repair) judged the
changes. The figures are estimates, because the macros have typical-only views.

========= ===================================================================== ============= ============= ==========
run       RTL change                                                            WNS before    WNS after     TNS after
                                                                                repair (ps)   repair (ps)   (ps)
========= ===================================================================== ============= ============= ==========
base      as committed in a0d1b4f                                               -361          -88.6         -20,011
run 1     one-hot registered selects, side-by-side sums, both outcomes in UP    -274          -2.0          -7.9
run 2     run 1 with the sub-pool limit read moved from P1 to P2                -309          -75.8         -14,251
run 3     run 1 with small clean-ups (committed as 94c8b6c)                     -228          -3.1          -34
========= ===================================================================== ============= ============= ==========

Run 2 made P2 the worst stage, so the limit read stayed at P1. Run 3 is the committed RTL. Every port output was
recorded cycle by cycle on the directed cases before and after the changes, and the traces are identical.

Yosys's ABC maps adders that have slack as ripple chains and ignores the delay target, so a hand-written prefix adder
was rebuilt as a ripple chain too. The gain came from the structural changes alone: registered one-hot selects, sums
formed side by side, and both outcomes of the admit summed before it so that the admit drives only a final select.
