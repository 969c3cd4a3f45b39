Second revision of the core tree, runs tree-6a to tree-6f and groute-2 to groute-4
==================================================================================

Release 1.2 (run rc-10) missed the core tree targets at ss, 3.967 ns of insertion and 1.362 ns of
skew on the extracted final database against 3.5 and 0.7 ns. The plan's second revision of the
tree changes three things at once: three local levels below the trunk instead of four, early
branches delayed up to the target instead of balancing by drive strength alone, and trunks routed
and fixed before the signal nets. These runs build that tree on the present floorplan and judge
it at the tree stage and after global routing, as the plan asks, before any detailed routing.

All runs start from the placement of the flow at this record's commit (``8_place.odb`` built at 12
threads, with the reach step of ``flow/global_place.tcl`` applied to its global placement), at 4 to
8 threads. Tree-stage figures are on placement parasitics with the clock RC fitted to the routed
and extracted trial trunk (record "Trial clock trunk, run trial-trunk-1"), at ss_100C_1v60 and
ff_n40C_1v95 with the 5% derates. The baseline, run base-1, is release 1.2's committed flow on the
same placement at 4 threads. Its tree matches what rc-10's flow builds, not rc-10's own database.

What changed
------------

- Global placement moves cells that lie beyond the tree's reach (3.7 mm Manhattan from the core
  clock pin) south onto it, 30 um inside, before scan stitching. 76 cells of u_unwrap were beyond
  it. ``flow/reach_count.py`` and the floorplan check's new reach section read 0 afterwards, and the
  check rejects ``tests/cases/floorplan_beyond_reach.def``. Setup and hold after placement repair
  did not change (+0.050 ns at ss, hold +0.453 ns at ss and +0.106 ns at ff).
- The tree stage (``flow/cts.tcl``) builds point, mid and clone for a gated register, and point and
  leaf for an ungated one. Mids and leaves are clock inverters, and gated and ungated sinks hang on
  separate points. Up to four points within 600 um share a trunk, with a clkinv_16 about every
  1 mm. Points do not group sinks across an SRAM row. Each point's planned arrival (pin and port,
  trunk by its met3 and met4 run, local levels) is printed beside its measured arrival.
- Balancing: early points step down from clkinv_16 to clkinv_8, then points, and after them mids
  and leaves, that lag the latest point take clkbuf_16 or clkbuf_2 stages ahead of them.
- The tree's nets down to the mids (port, trunk, point, balancing and mid outputs, 831 nets) are
  routed alone by global and detailed routing on met3 and met4, written as FIXED and read back
  (``flow/clock_route.tcl``). Global routing then leaves them out and counts their wire as blockage,
  and detailed routing keeps FIXED paths, where it rips up ROUTED ones. This was shown on a small
  block first: all 139 shapes of four pre-routed nets came through the full route unchanged.
- Global routing takes 0.35 and 0.3 on met1 and met2 (0.45 and 0.35 before) and 50 extra
  iterations (20 before).

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the one before
     - Core tree at the tree stage, ss (the stage's own report)
   * - tree-6a
     - first build, on release 1.2's placement, 67 points on 25 trunks
     - 2.472 to 3.092 ns, skew 0.621 ns
   * - tree-6b
     - reach step; balancing stages counted at 0.25 and 0.18 ns
     - 2.623 to 3.210 ns, skew 0.587 ns. The clkbuf_2 stages took 0.29 ns (median), so early
       branches overshot the target of 2.954 ns.
   * - tree-6c
     - stages counted at the most one took, 0.36 ns
     - 2.576 to 2.925 ns, skew 0.349 ns with the mid and leaf stages, then 0.541 ns once mids and
       leaves stepped down, because a smaller input at a mid speeds up every other branch of its
       point
   * - tree-6d
     - mids and leaves step down before their stages
     - 2.489 to 2.917 ns, skew 0.428 ns
   * - tree-6e
     - points never group sinks across an SRAM row
     - 2.537 to 3.000 ns, skew 0.463 ns
   * - tree-6f
     - mids and leaves no longer step down
     - 2.593 to 2.974 ns, skew 0.381 ns

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree, what is routed first, settings
     - Overflow
     - Setup at ss, hold at ss and ff
   * - base-1
     - release 1.2's flow
     - 104
     - −0.988 ns, −0.024 ns, −0.065 ns
   * - tree-6d
     - trunks first (90 nets), 0.45 and 0.35, 20 iterations
     - 78 (36 in gcells with no capacity)
     - −1.012 ns, +0.133 ns, −0.034 ns
   * - tree-6e
     - the same
     - 65
     - −1.272 ns, −0.044 ns, −0.069 ns
   * - tree-6f
     - the same
     - 49
     - not read
   * - groute-2
     - tree-6d, trunks first, 0.35 and 0.3, 50 iterations
     - 0
     - −0.872 ns, −0.598 ns, −0.503 ns
   * - groute-3
     - tree-6d, the tree's nets down to the mids first, 0.35 and 0.3, 50 iterations
     - 0
     - −1.270 ns, +0.410 ns, +0.063 ns
   * - groute-4
     - tree-6f, as groute-3 (the flow at commit cfb2fb1)
     - 0
     - −1.109 ns (TNS −42.1 ns), +0.397 ns, +0.060 ns

The timing of groute-3 and groute-4 is not comparable with the runs above it. The global-route
estimate gives the pre-routed clock nets no wire, since they have no guides, so their clock
latencies read low: u_regs/length[12]'s clock arrives at 1.924 ns in groute-4's worst path
against 2.773 ns at the tree stage. Their hold figures say nothing about the tree.

In tree-6d, 36 of the 78 overflows lay in gcells with no capacity. 11 were on core_leafpoint_20's
net, whose sinks lay on both sides of row R2, which tree-6e's grouping by row band cured. The
others were on nets of placement's repair buffers that cross row R2 over an SRAM's corner, and
most of the rest at channel B's mouth beside the front-end fence (x 876 um). With more capacity
on met1 and met2 and more iterations, groute-2 ended with none, but its worst hold at ff fell to
−0.503 ns: u_err0/p0_rdata[28]'s clock arrived 0.8 ns late, since global routing now took the
tree's local nets round the congestion like any other net. Routing those nets first (groute-3)
keeps them out of the signal route's detours, with no overflow left.

The tree's routed wire was then read on groute-4's database with the own clock tree check, which
extracts the routed nets at the sign-off's rules (the leaf nets into registers and SRAM clock
pins are not routed yet and read no wire):

::

   FAIL core_clk  func  slow: sinks  7606, insertion 3.536 ns, skew 0.778 ns (limits 3.500, 0.700)
   ok   core_clk  func  fast: sinks  7606, insertion 1.367 ns, skew 0.305 ns (limits 3.500, 0.700)
   FAIL core_clk fast: 7606 sinks, shift +0.010 to +0.267 ns, mean +0.143 ns (limit 0.100)
   FAIL core_clk slow: 7606 sinks, shift +0.004 to +0.687 ns, mean +0.348 ns (limit 0.100)

So every sink arrives later than the tree stage planned it, by 0.35 ns on average and 0.69 ns at
most at ss (``flow/sink_shift.py`` against tree-6f's check), and the plan's rule of 0.1 ns is
missed by far. The trunks themselves are not detoured (table below). The clock path of the worst
shifted sink, u_update/alpha_sum4_q[18], read stage by stage at ss on both databases, shows where
the time goes. The loads of the routed nets are 1.5 to 2 times the estimate:

.. list-table::
   :header-rows: 1

   * - Net (routed wire)
     - Load, tree stage estimate
     - Load, extracted after the clock route
     - Stage delay at ss on the capture path (early derate), estimate and extracted
   * - core_trunk_12_1_net (724 um)
     - 0.125 pF
     - 0.176 pF
     - 0.182, 0.216 ns
   * - core_trunk_12_2_net (722 um)
     - 0.120 pF
     - 0.207 pF
     - 0.184, 0.271 ns
   * - core_trunk_12_3_net (1,191 um, four points)
     - 0.240 pF
     - 0.493 pF
     - 0.241, 0.437 ns
   * - core_point_7_net
     - 0.122 pF
     - 0.220 pF
     - 0.242, 0.442 ns
   * - core_mid_55_net
     - 0.074 pF
     - 0.111 pF
     - 0.175, 0.283 ns

core_trunk_12_2_net carries about 0.23 fF of wire per um once extracted, against the trial
trunk's 0.128. This record first put that down to the 27 trunks running side by side. Run dr-1
found the cause elsewhere: the antenna repair at the end of global routing leaves a wire along the
guides on every net, stacked where guides share a line, and the extraction counted them as routed
neighbours. Routed in detail, the same tree reads 3.303 ns and 0.584 ns at ss (record "Routed core
tree, run dr-1").

Against release 1.2's flow
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - base-1 (release 1.2's flow)
     - tree-6f and groute-4 (the flow at commit cfb2fb1)
   * - Core clock at the tree stage, ss (own check, func and shift)
     - 3.946 ns insertion, 0.921 ns skew
     - 2.957 ns, 0.373 ns
   * - Core clock at the tree stage, ff
     - 1.473 ns, 0.321 ns
     - 1.139 ns, 0.160 ns
   * - Pin and port at ss
     - not read
     - 0.876 ns at the port buffers' outputs (plan 0.70 ns)
   * - Latest planned arrival, latest measured as built
     - no plan
     - 3.067 ns planned, 3.002 ns measured
   * - Trunk nets, length against Manhattan (``flow/trunk_check.py``)
     - 13 of 44 over 10% on the guides, worst core_trunk_3_1_net +177% (2,111 um for 762 um)
     - 95 nets routed ahead of global routing, none over 10%, worst +7.2% (core_port_5_net, 85 um
       for 79 um), 65.0 mm for 64.8 mm
   * - Setup and hold after the tree stage's repair (placement parasitics)
     - +0.020 ns at ss, hold +0.285 ns at ss and +0.049 ns at ff
     - +0.175 ns, +0.369 ns, +0.063 ns
   * - Global-route overflow
     - 104
     - 0
   * - Setup and hold after global routing
     - −0.988 ns at ss (TNS −29.2 ns), hold −0.024 ns at ss and −0.065 ns at ff
     - −1.109 ns (TNS −42.1 ns), +0.397 ns, +0.060 ns, with the fixed clock nets read without wire
   * - Core clock on the routed tree nets after global routing (own check, extracted)
     - not read
     - 3.536 ns, 0.778 ns at ss; 1.367 ns, 0.305 ns at ff; sinks shifted up to +0.687 ns
   * - Port registers from the mean at ss
     - not read
     - worst −0.233 ns (u_demod/leak_sum_q[0][46])

The per-point table of tree-6f is in ``runs/tree-6/points.txt``, the clock tree checks in
``runs/tree-6/clock_tree.txt``, and the trunk checks in ``runs/tree-6/trunks.txt``.

What is open
------------

- The routed tree arrives 0.35 ns later on average than the tree stage's estimate, up to 0.69 ns
  at ss, with 3.536 ns of insertion and 0.778 ns of skew before the leaf nets are routed
  (groute-4). The tree stage's clock RC has to be taken from the design's own routed clock nets
  before the tree can be judged against its targets.
- Detailed routing, the ECO stage and the sign-off were not run on the new flow. Release 1.2
  stays the signed-off release.
- Setup after global routing reads 0.12 ns worse than base-1's, and TNS −42.1 ns against −29.2 ns,
  with the clock nets read without wire. The ECO rounds repair on extracted parasitics and were
  tuned on release 1.2's flow.
- The pin and port take 0.876 ns against the plan's 0.70 ns, since each of the seven port buffers
  drives four trunks' first stages.
- The trunk costs come from a lone trunk. Against the latest sink as built, the plan runs from
  0.06 ns under to 0.27 ns over on the gated points, and from 0.21 ns under to 0.61 ns over on the
  ungated ones, the most on points with one or two sinks.
- The leaf nets into registers and SRAM clock pins are routed with the signal nets. Routed first on
  met3 and met4 alone, they left 20 met3 spacing misses that the router did not clear.
