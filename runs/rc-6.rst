Release 1.1, run rc-6
=====================

Run rc-6 is release 1.1: one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
commit f844f21 with an empty build folder, started at 09:12 on 2026-12-27, then ``make handoff`` on
its final database. Nothing in the clone or its build folder was changed or rerun while it ran, and
every stage was built at that one commit. Scripts that only read its databases (flow/net_detours.py,
the layout picture) and run rc-6-recheck, which wrote to a folder of its own, ran from other clones
during its own checks. Release candidate rc-5, a clean clone of 65a04c1, ran
beside it on 8 further threads (below), so neither run's stage times are those of an idle machine.

Setup and hold are met at every corner in both modes at sign-off, for the first time in a release.
The flow is rc-3's with the routing stop of record eco-route-1, the fresh routes and lower layer
adjustments of the ECO rounds, and the sizing round of record eco-sizing-1 at the end of the ECO
stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 8 threads
     - Figures
   * - Global placement
     - 1,222 s
     - identical to rc-5's database
   * - Placement repair
     - 870 s
     - setup +0.050 ns at ss on placement parasitics (identical to rc-5's database)
   * - Clock trees
     - 427 s
     - setup +0.076 ns, hold +0.044 ns at ff; one more instance mirrored at legalization than in
       rc-5 and rc-3 (24,189 against 24,188), from identical inputs to the stage (below)
   * - Global routing
     - 375 s
     - 109 overflows, usage 23.15%, 5,427,940 um (runs/rc-6/groute_congestion.txt); setup −2.028 ns
       at ss
   * - Detailed routing
     - 1,455 s
     - 0 violations
   * - ECO round 0
     - 2,678 s
     - −1.860 ns before, repaired to +0.031 ns on extracted parasitics; 2,161 nets touched, 281
       slow nets routed afresh; 945 diodes on 830 antenna nets; 253 antenna nets after routing; 0
       routing violations; no DRT-1231 stop
   * - ECO round 1
     - 1,389 s
     - −11.868 ns before, repaired to −1.427 ns; 777 nets touched, 310 slow nets routed afresh; 274
       diodes on 252 nets; 137 antenna nets; 0 routing violations
   * - ECO sizing round
     - 451 s
     - −3.532 ns before, +0.015 ns after sizing up cells; 15 nets routed again; 0 routing violations
   * - Routed timing, flow's OpenRCX extraction
     - 215 s
     - setup +0.012 ns at ss and +3.701 ns at ff; hold +0.298 ns (ss) and +0.004 ns (ff)

Sign-off
--------

``signoff run signoff/marlin_sle.toml --record`` inside ``make signoff``, on the final database and
GDS, read SIGNOFF FAIL with one failing item: the pending row for slack, under which nothing failed,
had to be removed ("nothing fails under the pending row marlin_sle:slack: remove the row"). Every
other slack item passed. Commit 0f576d6 removed the row and set the other rows to this run's
figures, and run rc-6-recheck, ``signoff run --record`` from a clone of that commit on the same
build folder (``--out`` of its own), read SIGNOFF OPEN: 25 checks pass, slack among them, and
antenna, clocks and electrical are open.

.. list-table::
   :header-rows: 1

   * - Check
     - rc-6 (release 1.1)
     - rc-3 (release 1.0)
   * - Verdict
     - SIGNOFF FAIL on the stale slack row, 24 pass; open: antenna, clocks, electrical;
       rc-6-recheck: SIGNOFF OPEN, 25 pass, the same three open
     - SIGNOFF OPEN, 24 pass; open: antenna, slack, clocks, electrical
   * - slack, setup
     - +0.012 ns at ss (u_regport/req_addr[0] to u_regport/rdata_hold_q[12], runs/rc-6/worst_setup.txt),
       +2.651 ns at tt, +3.701 ns at ff; shift +0.439 ns at ss
     - −5.951 ns at ss on 110 endpoints
   * - slack, hold
     - +0.298 ns at ss, +0.090 ns at tt, +0.004 ns at ff (runs/rc-6/worst_hold.txt); the same in shift
     - +0.021 ns at ff
   * - antenna
     - 137 nets (worst net18951 on met3 at _272_/A1, ratio 4,763 against 3,266); 148 of the 155
       failing pins and layers on met3 and met4, 20 of the pins SRAM inputs
     - 111 nets
   * - electrical at ss
     - 625 slew (worst 5.79 ns at u_err0's addr1[2]), 23 capacitance (worst 704 fF at
       u_err0/place19279)
     - 885, 31
   * - clocks
     - port registers 0.873 ns from the mean at ss (3 of 90 over 500 ps), within 500 ps at tt and ff;
       one clock pin at 184 ps at tt (u_lane3_fifo/word_q[13])
     - 0.996 ns, 185 ps
   * - DRC, LVS (SRAMs as black boxes), routing, placement, grid, IR, power, bench (10 runs),
       coverage, mutants, equivalence, gate-level simulation, crossings, constraints
     - pass
     - pass
   * - Figures
     - 69,270 cells, 753,813 um² of standard cells, utilization 47.59%; 4.13 m of wire, 559,176 vias;
       173.2 mW (estimate), IR drop 0.56%
     - 69,189 cells, 4.41 m of wire

The worst setup path is the register port's table read, from req_addr[0] through u_regs' read
multiplexer into rdata_hold_q[12], inside the front end. No net on it carries more than 246 fF, so
it runs through no detoured net. The clock figures are in runs/rc-6/clock_tree.txt, the congestion report in
runs/rc-6/groute_congestion.txt and the detours in runs/rc-6/detours.txt (128 nets with more than
1 mm of extra wire, 3,891 mm of wire in all, against 210 and 4,170 mm in rc-3).

Own checks and hand-off
-----------------------

The own checks in ``make signoff`` ran after the sign-off: the scan shift simulation of the final
netlist passed all 13 chains (9,791 flip-flops, 1,938 cycles at 50 ns), the four-state check passed,
the Gray bus check passed (0.905 ns worst spread, lane1's read pointer at ss) and failed as it must
on its tightened limits, the final utilization is 47.38% (69,270 cells, 753,813 um²), and the bench
from random start values passed at seed 1. The clock tree check fails core_clk at ss with 4.570 ns
insertion and 1.871 ns skew, as its pending row says, and passes at ff (0.670 ns) and for the lanes.
``make signoff`` ended at 12:53:38 and exited 1, on the sign-off's verdict, after 13,272 s.

``make handoff THREADS=8`` on the final database, straight after ``make signoff``, wrote every view
(GDS, abstract LEF, the netlist and the powered netlist, SPEF at maximum and minimum RC, the SDC of
each mode, and the block's Liberty models at ss_100C_1v60 and ff_n40C_1v95, each written in a
session of its own) and passed its view check, all 20 items, from 12:53:38 to 13:00:16 (about
398 s). The check reads dac_valid 4.392 ns after core_clk in the ss model and 1.586 ns in the ff
model, and 271 drivers that the SPEF leaves unannotated. The views are not committed.

Clock tree stage against rc-5
-----------------------------

rc-5 and rc-6 built identical databases up to placement repair (``cmp`` of every ``.odb`` up to
``8_place.odb``), and rc-5's clock tree database is identical to rc-3's. The clock tree stage of
rc-6 gave a different database, with one more instance mirrored by detailed placement and an HPWL
1.3 um longer, although none of the stage's inputs changed in content (commit f844f21 changed a
comment in ``flow/back_end.tcl``, ``design.json``'s bench list and the RTL under ``ifdef``, whose
synthesized netlist is byte for byte the same). Global routing then had 109 overflows against 88.
The cause was not found, so a run of the flow repeats exactly only in most cases.

Release candidate rc-5
----------------------

rc-5 was a clean clone of commit 65a04c1 (the flow before the sizing round), started at 08:17 with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It followed run eco-2 exactly: −2.608 ns at ss on
4 endpoints, u_regs/tbl_sel[0] to u_hist_even's addr0[8], with status[3] at −0.686 ns against its
output budget; 130 antenna nets; SIGNOFF OPEN with antenna, slack, clocks and electrical open; and
``make handoff`` passed its view check. Its ECO stage at 8 threads gave eco-2's figures at 7, so that
stage did not depend on the thread count here. It is not a release.

What was not run or checked
---------------------------

- The SRAMs' timing views are typical only, so every figure through an SRAM pin is an estimate.
- Hold at ff keeps 4 ps, and setup at ss 12 ps; neither has margin for the SRAM views' error.
