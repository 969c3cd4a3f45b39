Runs rc-21 and rc-21b: repair on global-route parasitics
=========================================================

Run rc-21 lays out main's repaired RTL (commit bfb28ba) again, to move the ECO stage's repair ahead
of detailed routing. In rc-19 the routed database read −2.267 ns at ss with 1,559 slew misses, and
ECO round 0 repaired it and then routed 1,952 touched nets for over two hours (record rc-19).

rc-21 is a clean clone of commit c39b8e6 with an empty build folder, at 14 threads, started at
14:58 UTC on 2026-12-31 with ``make build/marlin_sle/9_clocks.odb THREADS=14``. At 16:31 a
global-route stage with repair was copied into the clone as an uncommitted change, and ``make
build/marlin_sle/11_route.odb THREADS=14`` went on from the tree stage's database; that first try
crashed (below), and at 17:21 the stage that commit e58e5ce then took in ran in its place. The stages up to the
tree read the same inputs as at commit e58e5ce, except for a comment in ``flow/back_end.tcl``.

rc-21b is a copy of rc-21's build up to the tree stage, started at 18:54 with the global-route
stage that commit 7ebccd8 then took in, at 8 threads.

This machine ran slower than rc-19's: global placement took 1,336 s against 913 s, placement
1,064 s against 612 s, the tree's first pass 623 s against 346 s and its second pass 888 s against
506 s. Up to the tree stage the figures equal rc-19's: setup at ss +0.056 ns after placement and
+0.101 ns after the tree, hold at ff +0.105 ns and +0.047 ns, 239 enable-tree and 239 test-tree
buffers.

Repair on global-route parasitics
---------------------------------

Global routing ends with no overflow (22.05% of the resources used), and then reads −1.985 ns at
ss (TNS −279.5 ns), as in rc-19. The stage now repairs slew, capacitance, setup and hold on
global-route parasitics (``flow/global_route.tcl``). The 2,317 cells with a pin on a fixed clock
wire are held, unchanged cells are locked at legalization, and the nets that moved are routed
incrementally. The log's figures:

.. list-table::
   :header-rows: 1

   * - Step
     - rc-21 (commit e58e5ce, 14 threads)
     - rc-21b (commit 7ebccd8, 8 threads)
   * - Design repair
     - 855 slew and 23 capacitance violations found at the 10% margins, 753 cells resized and 680
       buffers inserted on 584 nets; 697 s (614 s in the first try)
     - the same counts; 543 s
   * - Setup repair
     - from −0.990 ns to −0.210 ns at 7 endpoints on the repair's own reading: 151 cells resized,
       32 buffers inserted, 4 removed, 2 cells cloned, 19 pin swaps
     - the same
   * - Hold repair
     - 7 endpoints, 7 hold buffers
     - the same
   * - Legalization
     - front-end fence kept, no padding; largest move 31.4 um
     - fence released, 1,594 new and resized cells padded a site each side; largest move
       40.1 um
   * - After repair, global-route parasitics
     - setup −0.037 ns at ss, hold +0.053 ns at ff, 11 slew and 0 capacitance misses
     - setup −0.004 ns, hold +0.053 ns, 11 slew and 0 capacitance misses
   * - Stage time
     - 1,708 s
     - 1,201 s

rc-21's first try of the stage kept the fence's group and padded the moving cells as the ECO rounds
do, and legalization crashed (signal 11 in ``PlacementDRC::checkPadding`` under ``placeGroups``,
after 1,300 s). The second try dropped the padding.

Detailed routing
----------------

Detailed routing (``flow/detail_route.tcl``, unchanged) began at 17:48 in rc-21 and at 19:14 in
rc-21b. The router's count after each iteration:

.. list-table::
   :header-rows: 1

   * - Run
     - Violations after iterations 0, 1, 2 ...
     - State at the stop
   * - rc-21
     - 45,932, 21,130, 16,837, 5,003, 2,261, 1,509, 1,047, 1,030, 1,010, 1,010 (the last two of
       them 394 and 329 met1 and met2 shorts, 78 and 127 met1 and met2 spacing misses)
     - stopped at 19:56 in iteration 10, after 2 h 8 min; iterations 5 to 9 took 7 to 16 minutes
       each with one or two cores busy
   * - rc-21b
     - 46,428, 20,316, 15,908, 2,050
     - in iteration 4 at 20:28, when this record was written; the session's stop ends it

rc-19's detailed routing of the unrepaired design ended with no violation in 1,087 s on a faster
machine. rc-21's did not converge: the count stood at about 1,000 from iteration 7 on, and the
router's late iterations worked on a few regions at a time. The router's report, which names the
places, is written only at the end, so where those violations lie was not read. The repaired
design holds 1,594 new or resized cells legalized beside locked neighbours, with no site between
them in rc-21; rc-21b pads them as the ECO rounds do, whose padding came from a DRT-1231 at a new
cell that abutted an unchanged one (``pad_moving`` in ``flow/reroute.tcl``). Over its first three
iterations rc-21b's counts stay within 6% of rc-21's; after the fourth it has 2,050 against rc-21's
5,003. Whether it converges was not seen.

Why the repaired design routes so much worse is the open question. The next step is to read where
the violations lie: a detailed routing of rc-21b's global-route database stopped after a few
iterations writes its report with their places, to set against the new and resized cells and the
incremental global routing of their nets.

Antenna stage
-------------

``flow/antenna.tcl`` now puts one diode at each failing pin and routes the touched nets again from
fresh guides (commit 03cb7e2). Neither run reached it, so it has not run on a routed database.

Not run
-------

Neither run reached the ECO stage, the sign-off or the own checks before the session's landing
time, and the stop ends both runs. This checkout keeps no database of them.
