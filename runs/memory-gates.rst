Memory clock gates at placement and after the tree
==================================================

Each of the 22 memory clock pins is driven by its own ICGx5 gate, placed beside the pin by the placement stage and
swapped there to its SLVT flavour. The table gives each gate's enable kind, the setup slack of its enable at the
gate's ``ENA`` pin in functional mode at SS (ps), and the slew at the macro clock pin at SS (ps). It was read from
``build/flow/5_place_memory_gates.txt`` and ``build/flow/6_2_cts_memory_gates.txt``, which the flow writes at the
end of placement and of the tree stage, of the release 1.4 build at commit b1d6112 (runs/release-1.4.rst). The
placement columns equal those of the first layout's run at commit b4ffac7; the tree columns changed, since the
gates now join the tree after its branch splits. All slacks rest on the macros'
typical-only views and are estimates.

At placement the clocks are ideal, and only the gates propagate theirs, from an edge of 45 ps at the gate's clock
input. After the tree every clock is propagated, and each gate's clock input is on the input net of the leaf
buffer of the nearest register, so the gate samples its enable about one leaf buffer (18 to 23 ps at SS) earlier
than the registers do. The gate's setup is 30 ps at SS.

==============  ========  ==========  =====  ====  =====  ====
macro           pin       enable      slack  slew  slack  slew
==============  ========  ==========  =====  ====  =====  ====
``u_cfg0``      ``clk``   exact       112.0  42.8  63.8   45.5
``u_cfg1``      ``clk``   exact       187.2  42.8  133.0  45.5
``u_count0``    ``rclk``  exact       409.0  42.8  359.8  45.7
``u_count0``    ``wclk``  exact       224.4  42.8  202.0  46.1
``u_count1``    ``rclk``  exact       394.6  42.8  346.4  45.8
``u_count1``    ``wclk``  exact       203.5  42.8  144.7  46.2
``u_count2``    ``rclk``  exact       377.1  42.8  322.7  45.5
``u_count2``    ``wclk``  exact       183.3  42.8  118.2  46.5
``u_count3``    ``rclk``  exact       373.0  42.8  322.9  45.6
``u_count3``    ``wclk``  exact       182.6  42.8  118.9  46.0
``u_fifo_cpy``  ``rclk``  exact       182.9  42.8  189.0  46.0
``u_fifo_cpy``  ``wclk``  exact       213.9  42.8  225.3  46.3
``u_fifo_rel``  ``rclk``  exact       184.0  42.8  178.4  46.1
``u_fifo_rel``  ``wclk``  exact       231.9  42.8  221.8  46.4
``u_state0``    ``rclk``  registered  408.6  42.8  320.2  45.1
``u_state0``    ``wclk``  exact       225.0  42.8  167.5  45.5
``u_state1``    ``rclk``  registered  328.6  42.8  246.5  45.4
``u_state1``    ``wclk``  exact       247.4  42.8  196.1  45.8
``u_state2``    ``rclk``  registered  369.1  42.8  288.1  46.4
``u_state2``    ``wclk``  exact       234.8  42.8  187.0  46.0
``u_state3``    ``rclk``  registered  350.0  42.8  242.2  45.3
``u_state3``    ``wclk``  exact       211.8  42.8  128.4  45.9
==============  ========  ==========  =====  ====  =====  ====

18 gates take the exact enable and 4 a registered superset. The worst exact enable is the configuration macro
``u_cfg0``'s, at 63.8 ps after the tree (80.5 ps in the first layout's run). The FIFOs' read gates keep 178 to 189
ps, so their refill reads need no change to be gated exactly. Every pin's slew stays between 45.1 and 46.5 ps at
SS.

The four state banks' read gates take the registered superset (``ds_bank_open``), because their exact enable
depends on the same cycle's arbiter grant. That choice was made before placement, from release 1.3's final
database, where the grant-dependent read enables reached the state banks with 75.2 to 123.3 ps at SS. With the
gate's setup of 30 ps and the one-buffer advance measured here, the exact enable would keep about as much slack
at the gate as it had at the macro, so the exact enable would probably meet its setup too. It was not placed or
timed in this build. It would save the 20,471 extra clocked pin cycles of the registered enable, about 3.8 mW at
2.69 pJ a clocked pin cycle.
