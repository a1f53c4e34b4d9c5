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

P3 charge fit and the sub-pool write (after the first full pass)
----------------------------------------------------------------

The routed layout of the first full pass missed setup at SS by 90 ps, worst ``u_account.p2_limit[8]`` to
``p3_charge_fit`` through 25 levels after a 93.5 ps rebuffer across the table; the sub-pool loop
(``pool_last`` to ``pool_occupancy``) followed at -49.9 ps. Placed WNS of the same RTL was -67.9 ps.

Two changes of structure, with the same behaviour at the ports (bench 17/17, verdict latency 9):

- P2 keeps only minus the limit less one, and ``p3_charge_fit`` is gone. P3 adds the limit, the charge and the
  held charge in one carry-save step and one carry chain, once for each source of the held charge (``p3_held``
  and ``ac_new_charge``), so the sibling select comes after the adders.
- The sub-pool occupancy is written a cycle later, from ``pool_last`` through a 16-bit ``ac_pool_select``, and P3
  takes ``pool_last`` when the event ahead used the same sub-pool. The admit now drives 27 flops, not 384.

Placement on 4 threads, SS, func, ideal clocks, no setup margin (estimates, typical-only macro views):

================================================= =============== ==============
endpoint (start)                                  before (ps)     after (ps)
================================================= =============== ==============
``p3_charge_fit[23]`` (``p2_limit[8]``)           -67.9           removed
``pool_occupancy[*]`` (``writeback_tokens[0]``)   -36.8           +47.1
``entry[*].u_count_gate``                         -36.6           +27.2
``pool_last[*]``                                  -25.0           +0.4
``writeback_tokens``                              -32.9           -3.6 (worst)
WNS / TNS                                         -67.9 / -14,145 -3.6 / -31.7
cells at synthesis                                42,385          43,091
================================================= =============== ==============

Synthesis spreads slack evenly, so dozens of unrelated endpoints sit within a few ps of the worst: the meter's
multiply at P2 and the token loop at UP are next. A scratch placement with a 40 ps setup margin in the repair
reached +14.7 ps with TNS 0 and 4.5% SLVT, so placement now repairs with that margin.
