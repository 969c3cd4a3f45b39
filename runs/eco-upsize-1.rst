Driver upsizing and a second buffering round
============================================

With the route corridors (record eco-corridor-1), rc-7's data met setup after the sizing round, but
88 slew and 13 capacitance misses and 17 antenna nets were left on the round's input. The flow's
own estimate on run eco-corridor-1's routed result still had 31 nets with slew misses (91 pins).
Most of them hang on a small cell: wire25130, a clkbuf_1 that design repair put before routing,
drove its routed net at 2.71 ns of slew. The planner leaves such a net alone, because its wire needs
no cut ("short" in its log: 19 nets in round 2, 24 in a second buffering round). A few hang on a cell
that has no larger size, such as a flop at _4, an a222oi_1, a nand4_4 or u_corr_odd's SRAM pin
dout1[8].

The changes
-----------

- Driver upsizing (``upsize_drivers`` in ``flow/eco.tcl``). In the sizing round, the driver of each
  net that misses a slew or capacitance limit is stepped up to the next size of its own cell family,
  up to three passes (``eco_upsize_passes``). Clock nets, macros and don't-touch cells are left
  alone. repair_timing then runs if report_checks still finds a setup miss. On eco-corridor-1's
  round-3 input, worst_slack read −5.125 ns after the upsizing, but report_checks found no path below
  −1 ns. The round therefore takes its setup figure from report_checks.
- Root buffers (``ECO_BUFFER_ROOT=1``, ``BUFFER_ROOT=1`` for the planner). In a buffering round after
  a sizing round, a named net whose wire needs no cut gets one buffer at its driver. The buffer takes
  every load and the whole wire, in a corridor over it.
- The ECO stage now runs two ECO rounds, then twice a buffering round and a sizing round: rounds 2
  and 4 buffer (round 4 with root buffers), rounds 3 and 5 size. A sizing round that changes nothing
  skips its routing.

Runs
----

All runs started from rc-7's data with the flow files of the working tree of the time, outside the
repository's build folder, at the thread counts given. The figures come from the flow's OpenRCX
extraction and its ECO and routed timing reports, not from sign-off. The slew and capacitance
figures in the routed rows come from ``report_check_types`` on the routed timing report's extraction.

- eco-upsize-1 ran the sizing round with upsizing (round 3) on eco-corridor-1's round-3 input,
  4 threads.
- eco-rebuffer-2 ran a second buffering round with corridors (round 4) and a sizing round without
  upsizing (round 5) on eco-corridor-1's result, 3 threads.
- eco-rebuffer-3 ran the same two rounds on eco-upsize-1's result, with upsizing in round 5,
  4 threads.
- eco-root-1 did the same as eco-rebuffer-3, with root buffers in round 4, 3 threads.
- eco-root-2 did the same as eco-root-1, with round 4's slack filter (``route_buffer_slack``) at
  0 ns in place of 0.5 ns, 3 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-corridor-1 (round 3 without upsizing)
     - eco-upsize-1
     - eco-rebuffer-2
     - eco-rebuffer-3
     - eco-root-1
     - eco-root-2
   * - Drivers stepped up in round 3
     - none
     - 34 (21, 11 and 2 in three passes)
     - none
     - 34 (eco-upsize-1's)
     - 34 (eco-upsize-1's)
     - 34 (eco-upsize-1's)
   * - Slew and capacitance misses after round 3, estimate before routing
     - 82, 10
     - 29, 1
     - 82, 10
     - 29, 1
     - 29, 1
     - 29, 1
   * - Setup at ss after round 3, routed timing report
     - +0.016 ns
     - +0.020 ns
     - +0.016 ns
     - +0.020 ns
     - +0.020 ns
     - +0.020 ns
   * - Nets named in round 4 (slew or capacitance, antenna)
     - not run
     - not run
     - 29, 13
     - 11, 15
     - 11, 15
     - 12, 19
   * - Buffers in round 4 (nets left as short)
     - not run
     - not run
     - 36 (24)
     - 35 (10)
     - 45 (0)
     - 55 (0)
   * - Slew and capacitance misses before round 5
     - not run
     - not run
     - 72, 9
     - 25, 1
     - 2, 0
     - 0, 0
   * - Antenna nets after round 5
     - 18 (after round 3)
     - 19 (after round 3)
     - 3
     - 4
     - 3
     - 0 (after round 4)
   * - Setup at ss, routed timing report at the end
     - +0.016 ns
     - +0.020 ns
     - +0.015 ns
     - +0.018 ns
     - +0.018 ns
     - +0.018 ns
   * - Hold at ff, routed timing report at the end
     - +0.027 ns
     - +0.027 ns
     - +0.028 ns
     - +0.023 ns
     - +0.028 ns
     - +0.027 ns

Upsizing took the slew misses of the sizing round from 82 to 29 at no cost in setup. A second
buffering round cut the antenna nets to 3 or 4. With root buffers, it left 2 slew misses and no
capacitance miss on the flow's estimate, against 25 and 1 without them.

eco-root-2 took every missing net into round 4: no slew, capacitance or antenna miss was left on
round 5's input, whose setup at ss was −0.067 ns; round 5's repair brought it to +0.018 ns, and
the routed result read +0.018 ns, with no slew or capacitance miss by ``report_check_types`` on the
routed timing report's extraction and no antenna net. Run rc-9 runs round 4 that way
(``route_buffer_slack_second``); it started before eco-root-2's routed figures were read.

What the runs leave open:

- With round 4's filter at 0.5 ns, eco-root-1 leaves three antenna nets (net14665, net14667 and net14883) and one net with slew
  misses: u_regport/net15880, 2.82 ns at u_regport/_323_/A1 and at a diode, behind the clkbuf_16
  place15880. Round 4's buffering passed over all four, each of which missed on its input, because
  their drivers have less than 0.5 ns of setup slack (``route_buffer_slack``; place15880 has
  0.428 ns). That filter was set before the
  corridors existed, when a buffered piece could detour (record eco-buffer-1).
- The last sizing round of eco-root-1 found nothing to change, and still routed the design again
  (640 s at 3 threads). Such a round now skips its routing. Run rc-9 is the first to run that.
- A sizing round at 3 or 4 threads took 9 to 11 minutes, and a buffering round 24 to 31 minutes.
