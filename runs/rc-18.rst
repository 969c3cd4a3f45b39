Release candidate rc-18
=======================

Run rc-18 is to be release 1.3: main's repaired RTL (commit bfb28ba) with the registers' clear and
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
