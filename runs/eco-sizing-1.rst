ECO sizing round
================

Run eco-2 (record eco-route-1) ended at −2.608 ns of setup at ss on 5 endpoints. Its worst path
runs through wire25145, a clkbuf_1 that round 1's repair put in and that drives 0.494 pF at 9.0 ns
of slew. Every cell that a round adds is routed after that round's extraction, so no repair sees
the net it finally drives, and a net that a new buffer splits can get a route round SRAM row R2
that the repair's Steiner estimate did not expect. We tried two kinds of third round on eco-2's
result, both from one extraction of it (``flow/extract.tcl``) and at 7 threads.

- Run eco-3-full: a third round of the same kind as the first two (``flow/eco.tcl`` as of commit
  88f7389, round 2). Its repair reached +0.015 ns on the extracted parasitics with 505 slew misses
  left, routed 162 slow nets afresh and put in 175 diodes.
- Run eco-3: a round that only sizes cells up (``repair_timing -setup`` without buffering, gate
  cloning, pin swaps, buffer removal or sizing down). It found 27 endpoints and sized up 25 cells,
  which gave 27 nets new pins. Legalization moved only those cells, and only those nets were
  routed again.

.. list-table::
   :header-rows: 1

   * - Figure (flow's OpenRCX extraction)
     - eco-2
     - eco-3-full
     - eco-3
   * - Setup at ss
     - −2.608 ns
     - −3.257 ns
     - +0.053 ns
   * - Hold at ss, at ff
     - +0.223 ns, +0.0003 ns
     - +0.273 ns, +0.030 ns
     - +0.222 ns, 0.000 ns (rounded)
   * - Slew and capacitance misses (before the round's routing)
     - 601, 24
     - 505, 3
     - 601, 23
   * - Antenna nets
     - 130
     - 107
     - 131
   * - Routing violations
     - 0
     - 0
     - 0

The full round fixes more slew and antenna misses, but the nets that it splits and reroutes bring
new detours and lose 0.65 ns of setup. The sizing round keeps every route but 27, so the timing
that it repairs is the timing that routing gives, and it closes setup on the flow's extraction.
Commit f844f21 makes it the ECO stage's last round (``ECO_SIZING=1``, the Makefile's 12_eco_2
extraction and round 2), with the flow's own routing checks. The flow's version of the round,
run on the same database at 4 threads (run eco-3b), gave the same figures: 25 cells sized up,
+0.008 ns after sizing, 0 routing violations, 131 antenna nets and +0.053 ns after routing.

Not read in these runs: sign-off's figures, the worst paths, and the slew misses after routing. The
hold margin at ff stays at the rounding limit, and the 601 slew misses and 131 antenna nets are not
touched by the sizing round.
