Release candidate rc-9
======================

Run rc-9 built commit 9afff75 from a clean clone with an empty build folder, by one
``make signoff THREADS=12 SIGNOFF_FLAGS=--record``, started at 21:22 UTC. Against rc-7 (commit
663320d), the commit changes only the ECO stage. The buffered pieces are routed in corridors over
their old wire (record eco-corridor-1). The sizing rounds step up the drivers of nets that still
miss a limit. A second buffering and sizing round follows, whose buffering takes every net that
still misses and puts a buffer at the driver of a short one (record eco-upsize-1). The pending rows
for slack, electrical and antenna were taken out at that commit, for this run to judge.

Up to round 2's input, rc-9 repeated rc-7 figure for figure: the same 553 slew misses after round
0's repair, the same −10.722 ns on round 1's input, the same −2.946 ns on round 2's, and the same plan
of 664 buffers on 244 nets. From there on it repeated runs eco-corridor-1, eco-upsize-1 and
eco-root-2 figure for figure, at 12 threads against their 8, 4 and 3.

The session's landing stopped the run inside its sign-off, about 25 minutes after the GDS was
written. The sign-off lines below are those that ``signoff run`` had printed by then, inside
``make signoff``. The run wrote no report.json and no runs/signoff.csv. Its verdict was not reached,
and the own checks after it did not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - rc-7
     - rc-9
   * - Setup at ss, tt, ff (func), sign-off
     - −1.658, +0.795, +2.331 ns
     - +0.018, +2.745, +3.726 ns (slack: 42 of 42 items passed)
   * - Setup at ss (shift), sign-off
     - +0.514 ns
     - +0.513 ns
   * - Hold at ss, tt, ff (func), sign-off
     - +0.296, +0.072, +0.028 ns
     - +0.229, +0.074, +0.027 ns
   * - Slew and capacitance misses at ss, sign-off
     - 234, 11
     - 0, 1 (u_corr_odd/u_macro/dout0[17], 28.17 fF against the SRAM's 27.56 fF, func and shift)
   * - Electrical items passed
     - 7 of 19
     - 17 of 19
   * - Antenna nets, sign-off
     - 30
     - 0 (antenna passes)
   * - Routed setup and hold in the flow (``12_timing``, OpenRCX)
     - −1.658 ns at ss, +0.028 ns at ff
     - +0.018 ns at ss, +0.027 ns at ff
   * - Slew, capacitance and antenna misses in the flow after the last round
     - 245, 11, 30
     - 0, 0, 0
   * - Global-route overflow
     - 104
     - 104 (the same global route)
   * - Nets with more than 1 mm of detour (``flow/net_detours.py``)
     - 54
     - 4
   * - Routed wire
     - 4,100 mm
     - 3,965 mm

Checks that had passed when the record was last written (1,133 s into the sign-off): design, size,
structure, bench, equiv, crossings, antenna, placement, coverage, grid, parasitics, slack, corners,
macros, exceptions, constrained, clocks (40 of 40 items), sdc, gatesim, power, routing, rtl, mutants,
ir and lvs (10 of 10 items). Lock, frozen and rebuilt were not applicable. Electrical failed on one
item in each mode, the capacitance at u_corr_odd's dout0[17] at ss. Not finished: drc, goals and the
remaining items, and the own checks after the sign-off (clock tree, scan shift, four-state, Gray bus,
utilization, random start).

The one miss
------------

u_corr_odd's SRAM pin dout0[17] drives 28.17 fF at ss by sign-off's extraction, against the
macro's own limit of 27.56 fF. The flow's OpenRCX extraction read no capacitance miss after the
last sizing round, so no round took the net. A buffer beside the pin would cure it, as the second
buffering round's root buffer did for dout1[8] of the same macro in run eco-root-2. Such a margin
on the SRAM output pins, or a root buffer on every SRAM output net near its limit, is the next
change. It was not made this session.

What the run shows
------------------

The ECO stage no longer loses what it gains: the corridors keep the buffered pieces on their old
wire (4 detoured nets against 54), the upsizing and the second buffering round take the electrical
and antenna misses to none in the flow, and setup and hold are met at every corner in both modes at
sign-off. rc-9 is not a release: its sign-off did not finish, and electrical fails on one pin.

The stages took longer than in rc-7. From detailed routing to the GDS, rc-9 spent about 2 h 36 min
at 12 threads (9,341 s by its times.txt), of which 3,496 s in ECO round 0. rc-7 spent about 2 h 6 min
at 8 threads, with 3,171 s in round 0.

The picture and the report excerpts are in ``runs/rc-9/``. The clock tree excerpt is missing,
because the own clock tree check did not run.
