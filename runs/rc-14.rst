Release candidate rc-14
=======================

Run rc-14 is one ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` on a clean clone with an empty
build folder, started at 03:24 UTC on 2026-12-29 at commit 2a9774a. At 03:58, while the placement
stage ran, the clone was moved to commit 1fde188, whose only change to the flow is the annotation
check in ``flow/settings.tcl`` (``require_annotation``): with 2a9774a's version the offsets pass
would have stopped on a port driver (seen on run two-1's first pass), and no stage before the tree
calls it. Every stage from the tree's first pass on ran at 1fde188. Against release 1.2 (commit
f9bb347), the flow builds the second revision of the core tree in two passes (records tree-6 and
two-1), routes and fixes the tree's nets ahead of global routing, drops the antenna repair's guide
wires after global routing (record dr-1), mirrors the placement in its own session (record
repeat-1), and reads its extracted parasitics with every net found (record rc-12).

The run had not reached the sign-off when the session's landing time came: at 08:00 it was in
ECO round 4 of 6, and the session's end stops it. It is not a release, and release 1.2 stays the
signed-off release. Its figures up to round 4's input are below.

Stages
------

The tree stage and global and detailed routing gave the same figures as run two-1, from the same
placement: the two passes built the same tree (2.842 to 3.334 ns at ss on the tree stage's
estimate, 19 drivers resized), the offsets' means were 0.041 ns at ss and 0.030 ns at ff, and the
routed tree read the same before the ECO stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - rc-10 (release 1.2)
     - rc-14
   * - Tree stage, core_clk at ss (own check, placement estimate)
     - 3.946, 0.921 ns (release 1.2's flow on tree-6's placement, record tree-6)
     - 3.321, 0.500 ns; ff 1.273, 0.186 ns
   * - Global routing: overflow, setup at ss, hold at ff
     - 104 overflows
     - 0 overflows (21.61% of the resources used); −2.249 ns, +0.018 ns on global-route parasitics
   * - Trunks against their Manhattan length (``flow/trunk_check.py``)
     - 13 of 44 over +10%, worst +177% (release 1.2's flow, run base-1)
     - 1 of 95 over +10%: core_port_5_net, 79 um, +14.5%; trunks within +5.3%
   * - Detailed routing
     - 0 violations
     - 0 violations
   * - Routed tree before the ECO stage, core_clk at ss (own check, extracted)
     - not read
     - 3.454, 0.570 ns; ff 1.328, 0.210 ns
   * - Sinks, routed against the tree stage
     - not read
     - ss −0.057 to +0.204 ns (misses 0.1 ns), ff −0.011 to +0.086 ns

ECO stage
---------

Both fixes of commit 2a9774a held: 9_clocks.odb, read from the clock route's DEF, has its 6 supply
rules, and round 2's output (12_eco_3.odb, with the ECO's buffers) 0 of 391,064 supply pins on no
net, against 9,328 on rc-12's last ECO output; every parasitics read in the ECO left 0 drivers of a
routed net with loads bare (271 to 289 bare drivers, tie cells and unloaded outputs).

With every net's parasitics read, round 0 saw 1,550 slew and 147 capacitance misses and −2.496 ns
of setup at ss on its input, where rc-12's round 0 saw 650, 110 and +0.102 ns, and its repair took
setup to +0.098 ns before rerouting.

Rerouting then undid most of it, as in every release candidate since rc-7: each round's input
(the previous round's routed database, extracted) read

.. list-table::
   :header-rows: 1

   * - Round's input
     - Setup at ss (ns), TNS (ns)
     - Hold at ff (ns)
     - Slew, capacitance misses
     - Antenna nets
   * - 0 (detailed routing)
     - −2.496, −37.1
     - +0.028
     - 1,550, 147
     - 974
   * - 1
     - −6.269, −347.9
     - −0.066
     - 1,395, 71
     - 300
   * - 2
     - −3.846, −64.3
     - −0.045
     - 724, 12
     - 154
   * - 3
     - −3.802, −71.8
     - −0.044
     - 63, 4
     - 21
   * - 4
     - +0.138, 0.0
     - +0.026
     - 30, 3
     - 26

Round 1's repair reached −5.526 ns at ss on its input's parasitics ("Unable to repair all setup
violations"), with 894 slew misses left. Round 0 ran twice: its first routing stopped on a pin
without access (DRT-1231) at u_lane0_fifo/word_q[12], and the round freed that cell and ran again
(1,032 s and 2,815 s). Rounds 0 to 2 took 2 h 11 min with their extractions.

In rc-12, whose ECO read most nets without parasitics, the rounds' inputs read +0.102, −3.971,
+0.023 and −0.596 ns, and the sign-off then found −6.072 ns. With every net read the ECO now sees
the misses that the sign-off would see. Rounds 1 to 3 brought setup back to +0.138 ns at ss on
round 4's input, with 30 slew and 3 capacitance misses left for rounds 4 and 5; whether the
sign-off agrees was not read. Round 1's input was read again for this record (``report_checks`` at ss on 12_eco_1.odb with
its extracted SPEF). Its worst path, −6.269 ns from u_hist_even/p0_rdata[25] to
u_regport/rdata_hold_q[25], spends 11.008 ns on net21908, which place21908 (buf_16) drives at
1.327 pF, and 3.339 ns on u_regport/net15872 (0.695 pF). Both nets grew at each routing:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins' half perimeter
     - Wire after detailed routing
     - Wire after round 0
   * - net21908
     - 471 um (2 pins)
     - 2,283 um
     - 7,571 um (3 pins: a diode added)
   * - u_regport/net15872
     - 609 um
     - 2,117 um
     - 3,456 um

rc-12's −6.072 ns net, u_err0/net23583, grew the same way (428 um apart, 2,716 um, then 7,738 um
with a diode). Detailed routing already takes such nets 4 to 5 times round, and round 0's antenna
pass, which adds a diode and routes the net again, takes them further. Both cross an SRAM: net21908
runs from place21908 at (1405, 743) um, south of u_err0's macro (948 to 1631 um across, 783 to
1200 um up), to the table-read mux4 _422_ at (1403, 1212) um north of it, and u_regport/net15872
from (1671, 1423) to (1695, 2008) um, up the 60 um gap between u_err1 and u_base_even. This is
the routing across SRAM row R2 that the flow notes list, now with the ECO seeing its cost. The
congestion along those nets was not read in this session; keeping such pairs on one side of the
row, or their route in a kept corridor, is the next work.

Sign-off
--------

Not reached.

Own checks
----------

Not reached. The own checks read on the stage databases are in the table above: the tree stage
check, the trunk check on the global-route database (which misses, pending row trunk_length), and
the routed tree and sink shift on the detailed-route database (which misses at ss, pending row
sink_shift). They were run from the clone's scripts on the run's databases, with their outputs
kept outside the run's build folder.

Excerpts
--------

``runs/rc-14/`` holds global routing's congestion report, the trunk check on the global-route
database and the tree and sink-shift readings before and after routing, each cut from this run's
logs. The run made no final database, so there is no layout picture or sign-off path.
