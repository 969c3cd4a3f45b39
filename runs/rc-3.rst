Release 1.0, run rc-3
=====================

Run rc-3 is release 1.0: one `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean clone of
commit fa5edb2 with an empty build folder, started at 21:17 on 2026-12-26, then `make handoff` on
its final database. Nothing in the clone or its build folder was changed, held or rerun while it
ran, and every stage was built at that one commit; read-only scripts (the clock tree check on a
copy of its libraries, flow/net_detours.py and others) read its databases from outside. The design is not signed off: the verdict is SIGNOFF OPEN, with four checks open, each
on the pending list.

The flow is rc-2's (record "Release candidates rc-1 and rc-2") with the ECO stage as it stood at
the end of that record: padding for the moving cells in every round, and a round that stops on
DRT-1231 runs again in a new session with the named cells moved.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 8 threads
     - Figures
   * - Global placement
     - 1,207 s
     - 192 nets straight across row R2 (flow/row_crossings.py), as in rc-2
   * - Placement repair
     - 784 s
     - setup +0.050 ns at ss on placement parasitics
   * - Clock trees
     - 408 s
     - setup +0.076 ns; own clock tree check on this database (run by hand afterwards): core_clk
       3.957 ns insertion, 0.965 ns skew at ss
   * - Global routing
     - 345 s
     - 88 overflows, usage 23.16%; setup −1.911 ns, TNS −523.0 ns at ss (runs/rc-3/groute_congestion.txt);
       80 nets whose guides reach more than 1 mm beyond their pins (flow/guide_detours.py)
   * - Detailed routing
     - 1,305 s
     - 0 violations
   * - ECO round 0
     - 641 s and 734 s (stopped), 2,346 s
     - first attempt stopped on DRT-1231 at u_update/live_q[1] RESET_B, the second at
       u_regs/taps[33] RESET_B; the third, with both cells moved a row, ran through. Repaired from
       −1.818 to −0.061 ns on extracted parasitics; 2,179 nets touched by repair, 286 slow nets
       routed again; 938 diodes on 817 antenna nets; 175 antenna nets after routing; 0 routing
       violations
   * - ECO round 1
     - 1,710 s
     - −29.632 ns before (TNS −1,070 ns; −1.197 ns at ff), repaired to −7.420 ns; 1,133 nets touched,
       360 slow nets routed again; 201 diodes on 194 nets; 111 antenna nets; the router ended with
       6 violations (below)
   * - Final, flow's own STA
     - 168 s
     - setup −5.951 ns at ss and +2.164 ns at ff; hold +0.257 ns (ss) and +0.021 ns (ff)

`make signoff` took 13,797 s (21:17:41 to 01:07:38), with runs reach-1, gap-2 and update-1 beside it
on up to 7 further threads, so its stage times are not those of an idle machine.

Round 0 repaired setup to −0.061 ns on extracted parasitics, then routed its repaired nets, the
slow nets and, in its antenna pass, 817 diode nets again, and round 1 found −29.632 ns, even
−1.197 ns at the fast corner. The same happened in rc-2 (+0.031 to −8.733 ns). The round reports
no timing between its repair routing and its antenna pass; run split-1 measured it afterwards:
the repair's routing alone leaves −10.748 ns, and the antenna pass the rest. Round 1 repaired to −7.420 ns, and after its own routing (repair's nets, the slow nets
and 194 diode nets) the final database reads −5.951 ns, 1.5 ns better than the repair's figure. The final database carries 210 nets with more than 1 mm
of wire beyond their pins' needs (flow/net_detours.py, runs/rc-3/detours.txt; 192 in rc-2), up to
9 mm for pins 425 um apart, nearly all across row R2.

Sign-off
--------

`signoff run signoff/marlin_sle.toml --record` inside `make signoff`, on the final database and GDS:

.. list-table::
   :header-rows: 1

   * - Check
     - rc-3 (release 1.0)
     - rc-2
   * - Verdict
     - SIGNOFF OPEN, 24 pass; open: antenna, slack, clocks, electrical
     - same
   * - antenna
     - 111 nets (worst u_hist_even/net16994 on met4 at din0[27], ratio 5,909 against 3,304)
     - 110 nets
   * - slack, setup
     - −5.951 ns at ss on 110 endpoints, TNS −155.5 ns; −0.553 ns at tt on 2 endpoints; +2.164 ns at
       ff; shift +0.241 ns at ss
     - −7.418 ns at ss, 72 endpoints
   * - slack, hold
     - +0.257 ns at ss, +0.062 ns at tt, +0.021 ns at ff; the same in shift
     - passes
   * - electrical at ss
     - 885 slew (worst 19.08 ns at u_corr_even's addr0[1]), 31 capacitance
     - 818, 35
   * - clocks
     - port registers 0.996 ns from the mean at ss (3 of 90 over 500 ps), 0.561 ns at tt; one
       clock pin at 185 ps at tt (u_lane3_fifo/word_q[13])
     - 0.925 ns, 177 ps
   * - DRC, LVS (SRAMs as black boxes), routing, placement, grid, IR, power, bench, coverage,
       mutants, equivalence, gate-level simulation, crossings, constraints
     - pass
     - pass
   * - Figures
     - 69,189 cells, 754,726 um² of standard cells, utilization 47.60%; 4.41 m of wire, 563,911
       vias; 174.0 mW (estimate: the SRAMs' views are typical only), IR drop 0.57%
     -

The worst setup path (runs/rc-3/worst_setup.txt) runs from the register port's write-data
register into u_corr_odd's din0[15]: place21437, a buf_16, drives 1.416 pF on net21437, whose
pins lie 536 um apart and whose wire is 9.0 mm long, and the mux behind it takes 12.6 ns. The
clock figures are in runs/rc-3/clock_tree.txt.

Own checks in `make signoff`: the four-state check passed, with both failing cases failing as they
must; the clock tree check fails core_clk at ss with 4.708 ns insertion and 2.002 ns skew, and at
ff on skew (0.704 ns against 0.7), as its pending row says; the lane clocks pass.
The scan shift simulation of the final netlist passed all 13 chains (9,791 flip-flops, 1,938 cycles
at 50 ns), the Gray bus check passed (0.895 ns worst spread, lane1's read pointer at ss) and
failed as it must on its tightened limits, the final utilization is 47.39% (69,189 cells,
754,726 um²), and the bench from random start values failed 6 ns in on the frozen RTL's
assertion, as its pending row says. `make signoff` ended at 01:07:38 and exited 0, after 13,797 s.

Routing violations that the sign-off does not see
--------------------------------------------------

Round 1's last detailed routing ended with 6 violations, all of one kind: shorts on met1 between
net21856 and u_err0's macro, at x 948.7 to 981.5 um, y 784.0 to 830.2 um, the SRAM's south-west
corner. The net joins a clkbuf_16 below u_err0 to a mux4 above it, and its wire enters the
macro's footprint there. The ECO stage does not stop on a routing violation, so the release
carries them. The sign-off's routing check reads 0 router violations, and its DRC reads the SRAM
as a black box, so whether the wire touches the macro's own metal was not checked by either. They
are listed as an open defect in the README; a routing violation left by an ECO round must stop
the stage in the next flow.

Hand-off
--------

`make handoff THREADS=8` on the final database, straight after `make signoff`, wrote every view
(GDS, abstract LEF, the netlist and the powered netlist, SPEF at maximum and minimum RC, the SDC
of each mode, and the block's Liberty models at ss_100C_1v60 and ff_n40C_1v95, each written in a
session of its own) and passed its view check, all 20 items, from 01:07:38 to 01:14:42 (about
424 s). The check reads dac_valid 4.409 ns after core_clk in the ss model and 1.589 ns in the ff
model, and 271 drivers that the SPEF leaves unannotated. The views are not committed.

What was not run or checked
---------------------------

- The shorts above, inside the SRAM's footprint, were not checked against the macro's layout.
- The SRAMs' timing views are typical only, so every figure through an SRAM pin is an estimate.
- runs/signoff.csv is recorded from this run.
