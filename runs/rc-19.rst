Release candidates rc-19 and rc-20
==================================

Run rc-19 was to be release 1.3: main's repaired RTL (commit bfb28ba) with the registers' clear and
preset arcs traced, laid out by the flow of commit 9b7a44e. Against run rc-18 (record rc-18) that
commit builds a buffer tree for the clock gate clones' enable and test inputs, and runs design
repair with test_mode free. It is one ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` on a clean
clone of 9b7a44e with an empty build folder, started at 03:33 UTC on 2026-12-31. The clone was not
moved.

Run rc-20 is the ECO stage of commit 811c26e, which stops each ECO routing after 10 router
iterations, on rc-19's routed database (a copy of rc-19's build up to ``11_route.odb``, marked up
to date with ``make -t``), at 10 threads, started at 06:36. Its round 0 was run by a script that
does what the Makefile's round does, started with the cell that rc-19's first attempt named after
DRT-1231, so that the first attempt was not repeated.

Neither run reached the sign-off. rc-19 was still in round 0 of its ECO stage, in the antenna
pass's detailed routing, when the session's landing time came; the stop ends the run. rc-20's round
0 stopped on 240 routing violations. There is no layout picture, sign-off result or own check of
either run.

Stages of rc-19
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - rc-19
     - rc-18 (same RTL)
   * - Synthesis
     - 60 s
     - 49 s
   * - Global placement, placement
     - 913 s, 612 s; setup at ss +0.056 ns, hold at ff +0.105 ns
     - 781 s, 586 s; −0.090 ns, +0.108 ns
   * - Tree: first pass, offsets, second pass, clock route
     - 346, 186, 506, 150 s; 4 clock gates with 1,338 clones, 239 buffers in the enable trees
       and 239 in the test input trees; core tree 2.921 to 3.350 ns at ss, 0.429 ns apart; setup
       +0.101 ns, hold +0.047 ns at ff
     - 337, 186, 397, 132 s; 2.888 to 3.395 ns, 0.506 ns apart; +0.035 ns, +0.050 ns
   * - Global routing (global-route parasitics)
     - 0 overflows (22.05% of the resources used), setup −1.985 ns (TNS −279.5 ns), hold 0.000 ns;
       286 s
     - 0 overflows, −1.414 ns, +0.056 ns; 289 s
   * - Detailed routing
     - 0 violations, 1,087 s, antenna stage 9 s
     - 0 violations, 1,033 s

Placement and the tree stage met setup at ss, with no slew or capacitance miss in the placement
report (design repair now sees the test_mode net). Global routing's worst path ran from
u_update/point_q[0][30] through place20382, a buf_6 on a 0.599 pF net (1.70 ns slew), to
u_update/alpha_carry4_q[40]; as in earlier runs, repair waits for the ECO stage's extracted
parasitics.

Clear arcs on the routed database
---------------------------------

``flow/clear_arcs.tcl`` (``make clear-arcs``), run by hand on rc-19's routed database before the
ECO stage, reads (``runs/rc-19/clear_arcs_route.txt``):

.. list-table::
   :header-rows: 1

   * - From
     - Check
     - Arcs traced
     - Not traced
   * - u_rst_core_sampled/sync_q
     - setup at ss
     - −1.160 ns at u_corr_even's din0[17]
     - +3.944 ns at a clock-gate GATE pin of u_gate_front
   * - u_rst_core_sampled/sync_q
     - hold at ff
     - +0.115 ns
     - +0.115 ns
   * - u_rst_cfg_sampled/sync_q
     - setup at ss
     - +13.426 ns at u_regport/held_wdata_q[23]
     - +18.400 ns
   * - u_rst_cfg_sampled/sync_q
     - hold at ff
     - +0.105 ns
     - +0.105 ns

The worst traced path takes 2.77 ns from sync_q's output through the test bypass mux and five
buffers of the sampled core reset's tree, then u_regs/tbl_sel[0]'s clear arc, the table-select
decode and place19028, a buf_6 on a 0.669 pF net (1.73 ns slew, 2.80 ns in the buf_4 after it), to
the table-data multiplexer before the SRAM's din0. That net is a routing and repair matter for the
ECO stage. The worst traced path no longer ends at a clock gate: rc-18's ran 4.1 ns through
a chain of ten repair buffers on u_gate_update's enable.

The same tree reaches u_regs' RESET_B pins through nine buf_4 and buf_6 levels, 5.5 ns from
sync_q's output at ss on the routed database. A scratch OpenROAD script (not committed) took the
placed database, removed the 90 buffers below the sampled core reset's mux and built a tree by
recursive bisection (16 loads a buffer within 200 um, buf_8 to buf_16) over its 1,027 loads: the
latest RESET_B arrival fell from 6.30 to 4.92 ns on placement parasitics, but setup at ss went
from +0.056 to −1.624 ns through the reset to u_demod's and u_update's data registers, because the
new tree took no account of the loads' slack and was not followed by timing repair. It is not in the
flow.

ECO stage
---------

Round 0's input read −2.267 ns at ss (TNS −92.1 ns), hold +0.026 ns at ff, 1,559 slew and 176
capacitance misses and 930 antenna nets. rc-19's first attempt stopped on DRT-1231 at
u_lane2_fifo/word_q[5]'s RESET_B after 1,013 s, and the stage ran the round again with that cell
freed. The second attempt repaired setup to +0.002 ns on the input's parasitics, with 601 slew and
14 capacitance misses left, touched 1,952 nets, routed 338 nets with slew misses afresh and gave
24 nets their old guides back. No clock gate's SCE pin is among the 601 slew misses left after the
repair (in rc-18 all 1,474 of the sign-off's were), but 9 are on the test input tree's upper nets,
worst clock_gate_test_0_75/A at 2.88 ns against 0.75 ns (``12_eco_0_electrical.rpt``); those nets
run across the die, and the buffering rounds, which cut long routed nets, were not reached.

Its detailed routing then ran with the router's default of 64 iterations. The router's report went
from 23,247 violations after the first iteration to 108 after the fourteenth, rose to 257 and 223
on the way, and reached 0 at 07:17 UTC, about 2 h 15 min after the routing began at 05:03; late
iterations took 10 to 13 minutes each with about one core busy. The antenna pass then found 888
nets, put 1,006 diodes (283 pins that one diode does not cure) and routed the 888 nets again in
their old guides.

Run rc-20
---------

rc-20's round 0, at commit 811c26e and 10 threads on the same input, gave the same figures as
rc-19's up to its detailed routing: setup +0.002 ns after repair, 601 slew and 14 capacitance
misses, 1,952 nets touched, 23,247 and then 4,387 violations after the router's first two
iterations. Stopped after 10 iterations, the router left 238 violations. The first retry routed 85
nets afresh (bank_addr[56], u_regs/_0451_, bank_addr[61] and others) and 741 neighbours again and
left 240; the second routed 87 afresh and 1,658 neighbours again and left 240, and the round
stopped after 5,993 s. Commit 5fd2017 takes the cap back out.

State of rc-19 at the stop
--------------------------

At 08:35 UTC the antenna pass's detailed routing, begun at 07:17, had run 12 iterations: 25,989
violations after the first, 424 after the twelfth. Rounds 1 to 5, the sign-off and the own checks
were still to run; in rc-18 they took about 2 h 30 min after round 0. The session's landing time
stops the run before that, and this checkout keeps no database of it.

Routing check, run tool-short-1
-------------------------------

The pending row routing_macro_shorts says that the sign-off's routing check read 0 shorts on
release 1.0's database, whose router report lists 6 met1 shorts with u_err0's obstruction. To try
the row again, a scratch OpenROAD script added a new net, probe_short_net, with a 20 um met1 wire
from (1148.060, 983.360) um eastward inside u_err0, to a copy of rc-19's routed database, and
``signoff run signoff/marlin_sle.toml --only routing`` (signoff 1.6d, 402 s) read it as its final
database. The check failed with one marker, that wire's short with u_err0
(``runs/rc-19/tool_short_routing.txt``); the rest of rc-19's routed database gave none. So the
check sees a short with an SRAM's obstruction when one is drawn. Release 1.0's database no longer
exists, and why its shorts went unseen is not known; the row stays open.

