SLVT at timing repair
=====================

The first placement of the full RTL at depth 64 (``runs/flow-first-placement.rst``) ended 108 ps short at SS, with
912 failing endpoints, after repair that could use only LVT and RVT cells. Its worst paths were logic depth in the
accounting stages, the counter update and the multiply, with little wire in them:

.. code-block:: text

   u_account.ac_admit -> ... MAJx2 MAJx2 AO21x1 MAJx2 MAJx2 ... -> u_account.pool_occupancy[64]/D   slack -92
   u_account.p3_sibling2 -> ... -> u_account.up_fit_if[25]/D                                     slack -88
   u_counters.c_session[1] -> ... -> u_counters.d_word[29]/D                                      slack -88

The specification allows SLVT on up to 28% of instances, used only where a path needs it. The database holds only the
LVT and RVT masters from synthesis, so repair could not swap to SLVT at all. A trial on the same placed database read
the SLVT LEF and slow Liberty and ran ``repair_timing`` again:

=============================== ============ ============== ==========
repair                          WNS (ps)     TNS (ns)       SLVT
=============================== ============ ============== ==========
LVT and RVT only (second pass)  -101.2       -40.3          0
with SLVT                       -3.3         -0.04          1.6%
=============================== ============ ============== ==========

The placement stage (``flow/place.tcl``) now reads the SLVT LEF and Liberty before repair, and counts the SLVT share
after it, failing above the specification's 28%. The full stage from the global placement gave -11.3 ps and 3.2%
SLVT at depth 64. Synthesis still maps to LVT and RVT only.
