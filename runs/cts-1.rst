Clock trees, first attempt
==========================

``flow/cts.tcl`` ran on the placed database of run place-1 (8 threads, 170 s, 1.16 GB). It places a
first version of the planned core trunk: four stops of one clkbuf_16 each, from the root beside the
pin north into channel B and west to 20 um east of the front-end fence, with one matched clkbuf_16
at the nearer stops for each stop beyond them. Each clock gate sits on its stop's tap, and the
leaves below the taps, the lane trees and the cfg tree come from ``clock_tree_synthesis -clk_nets``.
Setup and hold repair follow at both corners, with the SDC read again once the tree is built.

``flow/clock_tree_check.tcl`` (our own check) measured the trees with placement parasitics. Sinks are
register clock pins, clock gate CLK pins and SRAM clock pins. func and shift gave the same figures.

.. list-table:: Insertion and skew (ns)
   :header-rows: 1

   * - Clock
     - ss insertion / skew
     - ff insertion / skew
     - Limit
     - Result
   * - core_clk
     - 5.210 / 3.270
     - 2.136 / 1.326
     - 3.5 / 0.7
     - fails
   * - lane0_clk
     - 1.872 / 0.194
     - 0.746 / 0.096
     - 3.0 / 0.5
     - passes
   * - lane1_clk
     - 1.816 / 0.254
     - 0.729 / 0.121
     - 3.0 / 0.5
     - passes
   * - lane2_clk
     - 2.243 / 0.296
     - 0.885 / 0.139
     - 3.0 / 0.5
     - passes
   * - lane3_clk
     - 1.996 / 0.224
     - 0.791 / 0.108
     - 3.0 / 0.5
     - passes
   * - cfg_clk
     - 0.896 / 0.043
     - 0.361 / 0.022
     - none
     -

After repair the slack is +0.186 ns setup at ss and +0.045 ns hold at ff, with 318 hold buffers.
Straight after the tree, hold was −1.418 ns at ss and −0.600 ns at ff. The lane2_clk port net has a
slew of 0.78 ns against 0.75 ns.

Where the core tree's time goes at ss:

.. code-block:: text

   trunk stop outputs      0.52  1.06  1.65  2.22
   gate CLK pins           1.94 to 2.23
   gate GCLK outputs       2.40 to 2.66
   gated leaves            3.67 to 4.71
   SRAM clock pins         3.43 to 4.09
   ungated tap leaves      4.01 to 5.21

Each single clkbuf_16 stop costs about 0.55 ns over about 900 um, against the plan's 2.1 ns for the
whole trunk. Assigning every ungated sink to its nearest stop lets a tap reach up to 1,400 um of
sinks, and CTS, which cannot time the hand-made tap nets (873 CTS-0179 warnings), added no balancing
buffers, so SRAM branches arrive about 1 ns before register branches. The skew already costs setup:
the worst path, ``u_unwrap/armed_q`` (launch latency 5.141 ns) to ``u_demod/centered_q[3][13]``
(capture 3.962 ns), loses 1.2 ns to it.

Counting the gate CLK pins as sinks puts a floor of one leaf tree's depth under the skew. Without
them, core skew is 1.781 ns at ss and 0.745 ns at ff.

Stock CTS without the trunk, tried first, gave 8.079 ns of insertion and 4.281 ns of skew on
core_clk at ss. The buf_4 port model drove 0.48 pF of port wire, and CTS then added chains of 9 to
13 delay buffers.

The next run should use paired clkbuf_16 stops about every 600 um, compact regional taps for the
north band and the SRAM rows at their groups' centroids, balancing by hand after CTS (inserted leaf
stages, or the SRAM clock pins hung on the register leaf trees), a clkbuf_16 at each lane and cfg
clock port, and hold repair after the final legalization.
