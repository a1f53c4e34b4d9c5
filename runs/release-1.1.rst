Release 1.1
===========

Release 1.1 is built from the database of the third closing run (runs/closing-3.rst): from an empty ``build/``,
``make route`` at commit ee86cb2, then ``make signoff SIGNOFF_ARGS=--record`` at commit 0feb63b in the same build,
which ended ``SIGNOFF PASS skyros_mcg: 28 passed``. The recorded figures were committed as runs/signoff.csv. The
release run proper, ``signoff run signoff/skyros_mcg.toml --release -j 8``, then ran on that build at commit
8cc738c, which changes only records and documents after 0feb63b, in 1,241 s (05:36:49 to 05:57:30):

.. code-block:: text

   SIGNOFF PASS skyros_mcg: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Under the release bars nothing may be open, and nothing was. The record check, which only writes under
``--record``, compared all 20 items against runs/signoff.csv and passed. The lock check had nothing to compare in
the clone; in the project's own checkout beside the locked limits, ``signoff run --only lock`` passed 2 of 2
items. Not applicable: frozen (the configuration freezes nothing), antenna (the kit has no antenna rules), levels
(no hardened block) and faults (none listed).

Figures (all slacks, the power and the IR drop rest on the macros' typical-only views, so they are estimates):
setup +5.5 ps at SS in functional and capture mode and +9.2 ps in BIST mode, hold +3.6 ps at FF (shift mode),
clock skew 47.1 ps, port registers within 19.3 ps of the mean arrival, clock pin slew at TT 51.2 ps at worst, IR
drop 1.80%, power 116.5 mW (90.8 mW in the macros), 43,048 synthesized and 53,576 placed cells, die 21,097.8 um2.
The own checks and hand-off views are those of the closing run. The tag v1.1 names commit 8cc738c.
