Clock trees, run cts-4
======================

Run cts-4 is the clock tree stage of run closure-1 (build folder ``build/closure1``, flow at
commit 3612001 for the tree script), on the placement
of the same run. Figures are at ss_100C_1v60 on placement parasitics at the sign-off's maximum RC,
and at ff_n40C_1v95 at its minimum RC, from the clock tree check in func mode on the repaired
database (``make check-clock-tree``), with registers and SRAM clock pins as sinks and the clock
gates' CLK pins as through pins.

Cause
-----

Run cts-3 reached 4.600 ns at ss. Its tree had six clkbuf_16-class stages ahead of each gate
clone, at 0.5 to 0.6 ns each, and the port drove 19 root buffers directly (0.62 ns at the port
with a 0.82 ns slew). Its far sinks in the front end were 4.0 mm from the pin.

Fix
---

The front end is fenced on the core's south edge, within 3.6 mm of the pin. The core tree is now
the plan's revised tree: parallel port buffers, clkinv_16 trunks about 1.5 mm a stage to 15
distribution points, clkinv_16 subs, clkbuf_16 mids, and clkbuf_4 leaves or gate clones, with an
even count of inversions to every sink. Points are balanced at the trunk by clkbuf_16 stages, and
mids by stepping down in drive strength (543 steps over three passes).

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-3
     - cts-4
   * - core_clk insertion at ss
     - 4.600 ns (nominal RC)
     - 3.894 ns (maximum RC)
   * - core_clk skew at ss
     - 0.747 ns (gate CLK pins counted)
     - 1.070 ns (registers and SRAMs)
   * - core_clk insertion and skew at ff
     - 1.789, 0.299 ns
     - 1.451, 0.372 ns
   * - Gate CLK pins at ss
     - counted as sinks
     - 2.766 to 3.314 ns, 1,312 pins
   * - Lane clocks, worst insertion and skew at ss
     - 2.259, 0.400 ns
     - 1.927, 0.174 ns
   * - Setup and hold after repair (placement parasitics)
     - +0.566 ns ss, +0.044 ns ff
     - +0.047 ns ss, +0.052 ns ff

Lines from the stage's log:

.. code-block:: text

   core point 8 at 476 521 (F): trunk 2945 um in 2 stages
   core point 12 at 1292 1571 (N): trunk 3910 um in 4 stages
   balanced core_point_0    1375 sinks, 3.497 to 3.660 ns
   balanced core_point_4     731 sinks, 2.812 to 3.376 ns
   core tree after mid balancing: 2.841 to 3.660 ns at the slow corner, 543 mids resized
   core registers: mean arrival 3.610 ns at the slow corner; worst port register u_hist_odd/p0_read_q$_DFF_P_/CLK at -0.769 ns

What is left
------------

Insertion is 0.39 ns over its target and skew 0.37 ns over. Half of the sinks lie within 0.1 ns
of 3.62 ns (1% below 3.23 ns, 1% above 3.83 ns). The early tail is the SRAM capture flip-flops at
the macros' edges: small leaves under mids that have already stepped down to clkbuf_2, so drive
strength has nothing left to give there. The late tail is gated front-end registers under mids
that stepped down and were then loaded by repair. A trial that also stepped leaves and clones
down (clkbuf_4 to 2 to 1, sdlclkp_4 to 2 to 1, on 9_cts_tree.odb) moved the early tail earlier
(2.774 ns), because the lighter leaves sped up their mids, and was not kept.

The next tree should build the mid level within each point to the point's latest arrival (a mid
placed farther from its sub, or its leaves grouped larger), give each SRAM's capture flip-flops
a leaf at the tree's mean, and check the point balance after repair. The port-path registers are
not yet placed in leaves at the mean arrival: the worst (u_hist_odd/p0_read_q, on a scan chain
end) is 0.77 ns early at ss, against the sign-off's 500 ps.

The double-width rule on the trunk nets was dropped in global routing (run closure-1): global
routing, which ends with overflow left, dropped the rule from one trunk net and began another 50
iterations, which at 42 trunk nets would not end.
