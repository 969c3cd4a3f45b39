Clock trees, second attempt
===========================

``flow/cts.tcl`` was reworked along the first attempt's list and run five times on the placed
database of run place-1 (8 threads, about 275 s each). The final version, attempt a5, is the one in
the flow.

- The trunk has a pair of clkbuf_16 at each of four stops about 900 um apart (``trunk_spacing`` in
  the settings).
- Sinks are grouped: each clock gate alone, and the ungated registers as front end, north band and
  each SRAM row with its channel, split at column c3. Branches are fed by a clkbuf_16 at their stop,
  and CTS places each leaf tree's root near its group's centroid.
- SRAM clock pins are taken off before CTS and hung afterwards on the nearest leaf net of an ungated
  register tree.
- After CTS each tree's latest sink is brought up to the slowest tree's with clkbuf_16 stages ahead of
  its root, in up to three passes.
- Each lane port and cfg_clk gets a clkbuf_16, and the tree starts at its output.
- Hold repair runs after setup repair and legalization, then the hold buffers are legalized.

.. list-table:: core_clk insertion and skew (ns), and slack after repair, func mode
   :header-rows: 1

   * - Attempt
     - ss
     - ff
     - Setup at ss
     - Hold at ss / ff
     - Hold buffers
   * - cts-1
     - 5.210 / 3.270
     - 2.136 / 1.326
     - +0.186
     - +0.270 / +0.045
     - 318
   * - a1, 600 um stops, branches on the trunk
     - 5.476 / 2.587
     - 2.144 / 1.053
     - +0.231
     - +0.270 / +0.055
     - 284
   * - a2, 600 um, branches fed at their stop
     - 5.067 / 2.691
     - 2.049 / 1.105
     - +0.689
     - not read / −0.013
     - 205
   * - a3, 900 um, rows split
     - 4.948 / 2.762
     - 1.957 / 1.094
     - +0.736
     - +0.270 / +0.046
     - 206
   * - a5, automatic clustering and balanced levels
     - 4.948 / 2.763
     - 1.957 / 1.094
     - +0.694
     - +0.316 / +0.045
     - 251

The lane trees pass in every attempt (lane3 skew 0.400 ns at ss in a5). Stops 600 um apart cost more
insertion, since each stop adds about 0.35 ns of buffer even when lightly loaded.

The core tree still fails. The clock gates' CLK pins arrive at 2.19 to 2.69 ns at ss and the leaves at
4.33 to 4.95 ns, and the check counts the gate pins as sinks. Without them the skew at ss is 0.615 ns.
So the skew now rests on a question that the specification must settle: whether a clock gate's CLK
pin is a skew sink, or whether the gates move down to the leaves, against the plan's one gating level
at the tap. Insertion misses for a separate reason: the gated trees of the front end (2,914 sinks)
and the update (2,479) take four levels below their gate, about 1.6 to 1.9 ns, on top of trunk stops
of 0.58 to 0.87 ns each, and every other tree is raised to them. The latest sink is
``u_base_odd/u_macro/clk0``, hung on a leaf 647 um away.

Two of the five attempts stopped in the report section with a Tcl error ("invalid command name
fast"). The latency read was rewritten, and the last two attempts ran clean, but the cause is not
understood. The shift-mode check and the check's own failing case were not rerun on a5.
