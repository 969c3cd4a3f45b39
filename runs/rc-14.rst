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

{{VERDICT}}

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
{{STAGES}}

ECO stage
---------

With every net's parasitics read, round 0 saw 1,550 slew and 147 capacitance misses and −2.496 ns
of setup at ss on its input, where rc-12's round 0 saw 650, 110 and +0.102 ns, and its repair took
setup to +0.098 ns before rerouting.

{{ECO}}

Sign-off
--------

{{SIGNOFF}}

Own checks
----------

{{OWN}}

Excerpts
--------

``runs/rc-14/`` holds the worst setup and hold paths from the sign-off's reports, the own clock
tree check on the final database, global routing's congestion report and the layout picture
(``make route-picture``), each written from this run's build by a short script.
