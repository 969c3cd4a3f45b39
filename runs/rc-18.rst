Release candidate rc-18
=======================

Run rc-18 was to be release 1.3: main's repaired RTL (commit bfb28ba) with the registers' clear and
preset arcs traced. It is one ``make signoff THREADS=11 SIGNOFF_FLAGS=--record`` on a clean clone
of commit 0813557 with an empty build folder, started at 14:22 UTC on 2026-12-30. The clone was
moved forward twice while the run went on, each time before the ECO stage; the stages that had
finished were not run again:

- at 15:07, in global routing, to commit e2dc340, which gives the ECO rounds the fallback to old
  guides (``flow/eco.tcl``, ``flow/reroute.tcl``);
- at 15:25, in detailed routing, to commit 5af8dff, which adds func mode's false path on the fall
  of the asynchronously asserting synchronizers' sync_q at a clock edge, with its proof. The stages
  up to detailed routing read the SDC without it; the ECO stage and the sign-off read it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - rc-18
     - rc-17 (same RTL, without the clear arcs)
   * - Synthesis
     - 49 s
     - 71 s
   * - Global placement, placement
     - 781 s, 586 s; setup at ss −0.090 ns (TNS −0.1 ns), hold at ff +0.108 ns
     - 897 s, 615 s; +0.089 ns
   * - Tree: first pass, offsets, second pass, clock route
     - 337, 186, 397, 132 s; core tree 2.888 to 3.395 ns at ss, 0.506 ns apart; setup +0.035 ns,
       hold +0.050 ns at ff
     - 318, 213, 492, 139 s
   * - Global routing (global-route parasitics)
     - 0 overflows (21.32% of the resources used), setup −1.414 ns (TNS −199.9 ns), hold +0.056 ns;
       289 s
     - 0 overflows, −1.210 ns (TNS −108.3 ns), +0.053 ns; 213 s
   * - Detailed routing
     - 0 violations, 1,033 s, antenna repair 59 s
     - 1 violation, stopped

Global routing's worst path ran from u_rst_core/sync_q, through the status registers' clear arc,
to status[6] (−1.414 ns): a fall of sync_q at a clock edge, which cannot happen, since that
synchronizer asserts with its pin. Commit 5af8dff makes it a false path, proved by ``make
prove-reset-fall``; with it, the same database's worst path from that synchronizer read +10.17 ns
on placement parasitics (a scratch OpenROAD script, not committed). The next worst at global
routing was u_regport/rdata_hold_q[13] at −1.29 ns.

ECO stage
---------

Round 0's input read −1.177 ns at ss (TNS −14.6 ns), hold +0.034 ns at ff, 2,904 slew and 142
capacitance misses and 946 antenna nets. Its first attempt stopped on DRT-1231 (a pin without access
point, u_regs/alpha[0]'s RESET_B) after 871 s, and the stage ran the round again with that cell
freed. The second attempt repaired setup to 0.000 ns on the input's parasitics; 21 nets that global
routing sent more than 1 mm beyond their pins went back to their old guides, 12 were left that far
beyond before the first detailed routing, which ended with 0 violations, and 22 after the antenna
pass's global routing.

Round 0's second attempt took 7,630 s, most of it in the antenna pass's detailed routing in the
old guides, and left 153 antenna nets. Round 1's first attempt stopped on DRT-1231 at
u_synth/sweep_arm's RESET_B after 587 s, and its second took 1,704 s. Round 2 took 1,326 s and
round 3 619 s. Each round's input read, with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Round's input
     - Setup at ss (ns), TNS (ns)
     - Hold at ff (ns)
     - Slew, capacitance misses
   * - 0
     - −1.177, −14.6
     - +0.034
     - 2,904, 142
   * - 1
     - −2.765, −20.5
     - −0.043
     - 1,944, 20
   * - 2
     - −0.741, −12.0
     - +0.032
     - 1,844, 6
   * - 3
     - −0.804, −15.3
     - +0.034
     - 1,558, 1
   * - 4
     - −0.543, −12.4
     - +0.034
     - 1,545, 1
   * - 5
     - −0.566, −15.8
     - +0.034
     - 1,474, 0

Round 4 took 1,096 s and round 5 628 s (its first attempt 510 s). The flow's timing on the final
database read −0.557 ns at ss and +0.034 ns at ff. The sign-off then read **SIGNOFF FAIL**, with 26
checks passed and two failed:

- slack: setup in func mode at ss −0.557 ns, u_rst_core_sampled/sync_q to
  u_gate_update/u_cell_clone_11/GATE, through a register's clear arc; 47 of 21,390 endpoints miss,
  by 12.87 ns in all. Hold +0.034 ns.
- electrical: 1,474 pins over the slew limit at ss in both modes (1,450 at ff), worst the clock
  gates' SCE pins (u_gate_synth/u_cell_clone_116/SCE, 80.73 ns against 0.75 ns at ss). SCE is
  test_mode. Since commit f9cd2be the flow holds test_mode at 0 by case analysis, and design
  repair then leaves the slew of its constant net alone, while the sign-off judges slew whatever
  the case analysis. The 1,474 slew misses on round 5's input are the same pins. Holding test_mode
  at 0 in the flow must therefore be undone, and the reset pins' paths through the synchronizers'
  test bypass kept out of the flow's repair another way.

Every other check passed: equivalence, bench, gate-level simulation, coverage, mutants (29 of 30,
19 of 20 draws as before), crossings, antenna, routing, DRC and LVS (SRAMs as black boxes), power
(178.87 mW, estimate), IR drop and clocks. The run wrote ``runs/signoff.csv`` in its clone; it is not
committed, since the run is no release.

After the sign-off, ``make signoff`` went on to the own checks, and make began to rebuild the stages
from global placement, whose inputs now included the SDC of commit 5af8dff, newer than their
databases. That rebuild was stopped at 20:50, in the tree stage; it overwrote the build's stage
databases from global placement on, not the ECO and final ones. So the own checks did not run on
rc-18's final database, and no layout picture was drawn. Moving a clone's SDC in mid-run is not to
be repeated: the next candidate must run from one commit, and start at the beginning of a session
(rc-18 took 5 h 20 min to the sign-off's end at 11 threads, the ECO stage about 4 hours of it).

Clear arcs on round 1's input
-----------------------------

A scratch OpenROAD script (not committed) read round 1's input and its extracted parasitics with
func mode's SDC, once with ``sta_preset_clear_arcs_enabled`` and once without, and reported the
paths from the sampled resets:

.. list-table::
   :header-rows: 1

   * - From
     - Check
     - Arcs traced
     - Not traced
   * - u_rst_core_sampled/sync_q
     - setup at ss, data endpoints
     - −2.76 ns at u_corr_odd/p0_read_q
     - +2.93 ns at a clock-gate GATE pin of u_gate_front
   * - u_rst_core_sampled/sync_q
     - hold at ff
     - +0.50 ns
     - +0.50 ns
   * - u_rst_cfg_sampled/sync_q
     - setup at ss, data endpoints
     - +12.74 ns at u_regport/held_wdata_q[13]
     - +18.05 ns
   * - u_rst_cfg_sampled/sync_q
     - hold at ff
     - +0.29 ns
     - +0.29 ns

The worst path with the arcs traced, which the timing without them does not report, runs from
u_rst_core_sampled/sync_q through the sampled tree (5.3 to 6.2 ns), u_regs/tbl_sel[0]'s clear arc,
the table-select decode, and wire4, a buf_2 on a 0.654 pF net (slew 2.6 ns), to
u_corr_odd/_147_ (nor3b_1, output slew 10.1 ns) and u_corr_odd/p0_read_q. It was the worst path
of round 1's input; on the final database the sign-off's worst setup path also starts at
u_rst_core_sampled/sync_q and runs through a clear arc (above).
