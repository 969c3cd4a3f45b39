Release candidates rc-1 and rc-2
================================

Two clean-clone `make signoff` runs were started this session to make release 1.0, both at 8
threads with an empty build folder. Neither is the release.

rc-1, commit 9cded6f
--------------------

rc-1 rebuilt the release attempt's placement exactly (143 global-route overflows, −2.997 ns at ss
after global routing), and detailed routing ended clean. Its first ECO round then stopped in
detailed routing, about two minutes in::

    [ERROR DRT-1231] Pin u_regs/couple\[5\]$_DFFE_PN0P_/RESET_B does not have access point
    Error: eco.tcl, 100 DRT-1231

Closure-2's rounds had never met it. We tried three cures on rc-1's routed database, from scratch
copies of the flow at 4 threads:

- A second detailed_route in the same session, after destroying the wires of the cell's nets. It
  ran its 64 iterations at 7,496 violations, which is exactly the count at which the first run had
  stopped, so the router keeps the aborted run's state. The same happened in run antenna-2.
- New and resized cells legalized a site clear of their neighbours. The round stopped on the same
  pin, so the access point is not taken by an abutting cell.
- The round run again in a new session, with the named cell moved one row and its nets routed
  afresh (the flow's ``free_no_access``). Detailed routing got past the pin and fell from 16,688 to
  2,469 violations in its first two iterations. It was stopped there to free the cores for rc-2's
  sign-off, so it is not known whether it ends clean.

The ECO stage now does all of this: padding for the moving cells, and a round that stops on
DRT-1231 runs again, up to three times, with the cells named so far freed (``eco_round`` in the
Makefile). Only the first path of this was exercised in a full run.

rc-2, commits 32894af to d7c2163
--------------------------------

rc-2 has gap-1's floorplan (the front gap at 60 um and u_unwrap out of the fence) and one diode a
pin in each ECO round (run antenna-1). It is not a single-commit run. It started from a clean clone
of 32894af. Before detailed routing, the clone was moved to 1e10557, whose ECO rounds retried
DRT-1231 in the same session (round 0 ran with this code and met no DRT-1231). Before round 1, the
clone was moved to d7c2163, which pads the moving cells and runs a stopped round again. No stage
that had already run reads a changed file. A rebuild at any one commit would differ from rc-2 in
round 0.

The run's make was also held twice (SIGSTOP) while the ECO code was changed, and a `make
route-picture` started from the main checkout with rc-2's build folder rebuilt 11_antenna and
12_extract_0 and ran 15 minutes of a round-0 rerun during rc-2's sign-off, before it was stopped.
That overwrote 12_eco_0.log, so round 0's lines below were read before that. The databases that
sign-off read (final.odb and final.gds) were not touched, and the timestamps were set back so that
no later target rebuilt.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global routing
     - 109 overflows, usage 23.15%; setup −2.028 ns, TNS −590.5 ns at ss
   * - Detailed routing
     - 0 violations; 826 antenna nets
   * - ECO round 0
     - repaired to +0.031 ns on extracted parasitics; 2,163 nets touched, 281 slow nets routed
       again; 912 diodes on 809 nets, 344 pins that one diode does not cure; 222 antenna nets
       after routing; the antenna pass ended detailed routing at 4 violations
   * - ECO round 1
     - −8.733 ns before, −1.234 ns repaired; 250 diodes on 231 nets; 110 antenna nets; routing 0
       violations
   * - Final, flow's own STA
     - −7.418 ns setup at ss, hold +0.212 ns (ss) and +0.017 ns (ff)

Sign-off (``signoff run`` inside `make signoff`) on rc-2's final database:

.. list-table::
   :header-rows: 1

   * - Check
     - closure-2 (signoff-3)
     - rc-2
   * - antenna
     - 814 nets
     - 110 nets
   * - slack, setup at ss
     - −0.334 ns, 6 endpoints
     - −7.418 ns, 72 endpoints, TNS −76.61 ns; status[3] output −2.919 ns
   * - slack, hold
     - passes
     - passes
   * - electrical at ss
     - 416 slew, 12 capacitance
     - 818 slew, 35 capacitance
   * - clocks, port registers at ss
     - 1.032 ns, 3 of 90
     - 0.925 ns, 3 of 90
   * - clocks, clock-pin slew at tt
     - 138 ps
     - 177 ps at one pin (u_lane3_fifo/word_q[13])
   * - DRC, LVS, placement, routing, grid, IR, power, bench, mutants
     - pass
     - pass
   * - Verdict
     - SIGNOFF FAIL under a probe name (25 checks pass)
     - SIGNOFF OPEN, 24 pass; open: antenna, slack, clocks, electrical

The own checks in `make signoff` passed except the two with pending rows: scan shift through 13
of 13 chains (9,791 flip-flops), the four-state check, the Gray bus check (0.899 ns worst spread,
lane1 read pointer at ss), final utilization 47.36% (69,189 cells of 752,674 um²); the clock tree
check fails core_clk at ss with 4.609 ns insertion and 1.916 ns skew (1.733 and 0.685 ns at ff,
lanes within their limits), and random-start fails as before. `make signoff` exited 0 after
13,133 s, which includes the two holds and the contention described above.

Setup and slew were lost in the ECO rounds' routing, not in repair. The worst path
(runs/rc-2/worst_setup.txt) runs through wire25140, a clkbuf_1 that round 1's repair put at x
1,250 um, y 1,205 um in channel A, whose net goes to a buf_2 at x 1,640 um, y 1,085 um in the
c1 to c2 gap, 510 um away, and carries 0.875 pF, about 5 mm of wire. The buf_2's input also has
a round-0 diode. Both ends lie at the north mouth of the c1 to c2 gap, the one place where gap-1
still overflowed, and the net was routed again in that round. So every net that an ECO round routes
through that mouth risks a detour, and the diode passes route far more nets than before (809 and
231). The rounds' own figures show it: round 0 repaired to +0.031 ns and round 1 found −8.733 ns.

A count of detoured nets (flow/net_detours.py, runs/rc-2/detours.txt) shows where the wire goes.
In rc-2, 192 nets carry more than 1 mm of wire beyond what their pins need (134 in closure-2), and
the worst carry 5 to 7 mm for pins 450 um apart. Most of them (95) have one pin at y 760 to 780 um
and another at y 1,200 to 1,220 um at the same x, between x 1,200 and 1,950 um: they join the
bottom and top edges of row R2 straight across u_err0 and u_corr_even, which are closed to
routing, so the router goes round through the gaps. The worst join two of repair's long-wire
buffers: u_err0/wire23515, a clkbuf_16 just below u_err0, drives u_err0/wire23514 just above it.
Repair buffers a long net along a Steiner tree that runs straight over the SRAM, puts the buffers
on both edges of the row, and leaves a net that no route can take straight. Others join a read
multiplexer at an SRAM's bottom edge to the top level's table-read mux4 in channel A (net22075,
with a diode from each round). These nets are made in global placement, not in the ECO: in rc-2,
192 nets run straight across row R2 after timing-driven global placement (178 of their pins on the
place* buffers that it keeps from its repair), 202 after placement repair and 203 at the end (157
in closure-2's final database); flow/row_crossings.py, runs/rc-2/row_crossings.txt. CI's global
placement of commit 9801337, the same floorplan without timing drive, has 124, all between logic
cells. The placer sees an SRAM as no obstacle to a net, and its timing-driven repair adds buffers
on both edges. A cure must keep global placement and its repair from
stretching nets across a row; none was tried.

The picture of rc-2's final layout (runs/rc-2/route.png, drawn by flow/render_layout.py from its
final DEF) also shows u_unwrap, outside the fence, placed north of it at
the west edge (x 0 to 700 um, y 1,100 to 1,400 um), more than the 3.6 mm reach from the core clock
pin.

`make handoff` on rc-2's final database wrote every view in 349 s at 8 threads, and the view check
passed all 20 items (the SPEF reads left 271 drivers unannotated, as the check reports).

What was not run or checked: the cure for DRT-1231 by a rerun in a new session was not seen to end
clean; the c1 to c2 mouth was not changed; runs/signoff.csv was not taken from rc-2, since it is
not the release. runs/rc-2/ has the worst path and the congestion report.
