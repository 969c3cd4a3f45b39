Marlin-SLE plan review
======================

The plan was reviewed twice before the RTL was written, by reviewers who had only the requirements
and the plan. Each finding below was worked through a concrete case, and the fix went into the
specification. The last column names the bench run (by its plusargs) or the flow run that shows the
fix. A finding whose run has not been made yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The update pass started late in the next sweep and ran past it, so at L = 1,024, a = 64 and
       back-to-back triggers two passes met on the correction banks.
     - serious
     - One pass of 1,024 steps, step q folding history point (q + a) mod 1024. The pipeline fills
       ahead, and the correction write of step q lands in drive cycle L − 1024 + q of the next sweep.
     - bench runs test=workload and test=sched (L = 1,024, 1,500, 4,096, a = 0 and 127), with the RTL
       assertions on write after read and same-word access
   * - R2
     - After a lane reset mid-sweep, deskew popped the lanes 9 samples apart and stayed paired to the
       wrong sweep.
     - serious
     - A fixed window after the first marker at a head. A missing marker, a mismatch, an overflow or a
       lane reset loses alignment, flushes all four buffers and aborts the collection.
     - bench run test=resets
   * - R3
     - A one-sided reset of the register port replayed the last write or acknowledged nothing.
     - serious
     - Both reset states cross, cfg holds a request while the core is in reset, and each side loads
       its last-seen toggle from the other side when its reset ends.
     - bench run test=resets
   * - R4
     - A lane write pointer cleared by a lane reset alone could be sampled half-cleared by the core,
       which then popped old words into a valid sweep.
     - serious
     - Pointers move one Gray step at a time while the other side is live and clear only with both
       sides in reset. The read side drains the buffer.
     - bench runs test=resets and test=deskew (96 lane resets in turn, each checked for
       realignment)
   * - R5
     - A sweep length written mid-sweep moved the point rate under a running update.
     - serious
     - Shadow registers at the trigger, the marker and the pass start. L and a only while stopped.
     - bench runs test=regport, test=sched with case sched_1500_a127 (registers overwritten
       mid-sweep) and case power (writes that must take effect at the next copy)
   * - R6
     - Stop, load tables and restart ran the pending update on an error measured under the old table.
     - serious
     - A stop, a core reset or a table write cancels every pending pass, and the start window reloads
       at start.
     - bench run test=regport
   * - R7
     - The core tree's farthest sinks were 3.7 to 4.7 mm from the root.
     - serious
     - Front-end core logic fenced to x 250 to 810, y 430 to 1,460, and a placed trunk.
     - make check-clock-tree; run cts-2 still misses (4.95 ns insertion at ss)
   * - R8
     - Column c3 ended 0.9 um from the core's east edge, leaving no rows for port 1's right-edge pins.
     - serious
     - The array moved 40 um west.
     - floorplan check in CI
   * - R9
     - Seven of the nine port-1 address bits of each correction and base bank are on the right and
       bottom edges.
     - minor
     - Driver rows at those pins, the 0.04 ns slew limit listed as a macro pin limit.
     - placement run
   * - R10
     - 16-entry buffers left 2 to 5 entries for phase wander at 6 cycles of skew.
     - minor
     - 32 entries with 6-bit Gray pointers.
     - bench run test=deskew
   * - R11
     - Eight tables of 512 words filled the 12-bit address space.
     - minor
     - Indirect table access through TABLE_SELECT, TABLE_INDEX and TABLE_DATA.
     - bench run test=regport
   * - R12
     - Clock gates were tied to fixed windows shorter than the work they gate.
     - minor
     - Gate enables follow busy signals.
     - not run yet, gate-level simulation of the workload
   * - R13
     - The trigger-to-drive count left no register for the final add.
     - minor
     - 8 stages counted in the specification, one under the budget.
     - bench run test=workload, trigger_to_drive_cycles
   * - R14
     - Measuring deskew latency from the last lane made it vary by the skew.
     - minor
     - Release a fixed time after the first marker, measured from the first lane to carry it.
     - bench run test=deskew, deskew_latency_spread_cycles
   * - R15
     - The coordinates gave 45.7% utilization, and row R2 overlapped channel A.
     - minor
     - Die and core stated apart, utilization redone from the first netlist.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At L = 1,024 with back-to-back triggers and a late marker, the unwrap still writes error bank k
       on port 0 when pass k starts reading it on port 0, so accesses collide for over 100 cycles.
     - serious
     - The update reads the error banks through port 1. Port 0 is left to the unwrap and table access.
     - bench runs test=workload (marker delay 100) and test=sched (delays 40 and 128)
   * - S2
     - A flush could not empty buffers that lanes kept writing, so after a failed window every lane
       kept 9 extra words and the next alignment came late, and after an overflow never.
     - serious
     - Deskew asks every lane to hold while it flushes and drains the buffers to empty before it
       searches again.
     - bench runs test=deskew and test=resets
   * - S3
     - A core reset during a register access left the port waiting for an acknowledge forever.
     - serious
     - cfg completes a handed-over request as aborted (acknowledge, rdata 0) when it sees the core in
       reset, and ignores the ack toggle until the core is out of reset.
     - bench run test=resets
   * - S4
     - Changing a while running made a pass skip and repeat history points and collide on the history
       banks.
     - serious
     - a is accepted only while stopped. Taps, α and γ are copied when a pass issues step 0.
     - bench run test=regport
   * - S5
     - An alignment loss near a sweep boundary damaged two sweeps but marked one, and a pass then
       waited for points that never came, so learning stopped.
     - serious
     - Each error bank keeps its own point count and abort flag. Alignment loss aborts the running
       collection, and a sweep whose marker misses its 192-cycle deadline is aborted with no points.
     - bench run test=resets
   * - S6
     - The trunk's near taps arrive 1.5 ns before the far ones, against a skew limit of 0.7 ns.
     - serious
     - Clock gates cloned to the leaves, a root buffer for each sub, matched stages at early subs,
       checked at both corners.
     - make check-clock-tree; run cts-3 still misses at ss (4.538 ns insertion, 1.010 ns skew) and
       passes at ff

Clock tree review
-----------------

These rows review the revised core clock tree of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The insertion budget was drawn on the first outline and had no sub level. On the frozen
       outline the fence's far corner lies 4.0 mm from the first stage, and one distribution point
       cannot drive the front end's clones and mids.
     - serious
     - The budget is taken on the frozen outline with the 5% late derate and the port's driver.
       Distribution points and subs are clock inverters, with a sub level between each point and its
       mids. The fence ends where a reach of 3.6 mm from the core clock pin allows, not the 3.5 mm
       that the review asks for, because at 3.5 mm it held the front end at 59% of its area, over the
       placement density.
     - own clock tree check on the final extracted database inside ``make signoff``; still fails at
       ss: 4.763 ns insertion and 2.200 ns skew on closure-2, 4.609 ns and 1.916 ns on rc-2, 4.708 ns
       and 2.002 ns on release 1.0 (run rc-3), 4.570 ns and 1.871 ns on release 1.1 (run rc-6),
       3.970 ns and 1.318 ns on run rc-7, 3.967 ns and 1.362 ns on release 1.2 (run rc-10), against
       3.5 and 0.7 ns (pending row clock_tree_targets)
   * - C2
     - The registers on port paths left out the scan chains' ends and the core reset synchronizer.
     - minor
     - Each core chain's first and last flip-flops and the reset synchronizer join the other port
       registers in leaves near the mean arrival. The core chains now start and end at the
       flip-flops beside their scan pins, and output registers far from their pins move beside them.
     - sign-off clocks check in every mode and corner; passes on release 1.2 (run rc-10), 0.330 ns
       worst at ss, and on run rc-7, 0.360 ns
       (3 of 90 over 500 ps on release 1.1, 0.873 ns worst; 0.996 ns on release 1.0)
   * - C3
     - The clock tree check counted the gate clones' CLK pins as skew sinks, so it read the clone
       stage as skew whatever tree was built.
     - minor
     - Register and SRAM clock pins are the sinks; gate CLK pins are reported apart, and their enables
       are left to the sign-off's gating checks.
     - own clock tree check, which fails as it must with its limits cut to a tenth
       (``make test-check-clock-tree``); closed

Second clock tree review
------------------------

These rows review the second revision of the core clock tree, made after release 1.2 had signed off
with the tree's targets still missed (3.967 ns of insertion and 1.362 ns of skew at ss, run rc-10).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Clock inverters at the port load the pin's buf_4 driver with 181 fF, which slews the pin
       past 0.75 ns.
     - serious
     - The clkbuf_16 port buffers stay, and pin and port are planned at 0.70 ns.
     - tree stage report of the pin and port at ss: 0.876 ns at the port buffers' outputs in run
       tree-6f, over the plan (open)
   * - D2
     - The trunk cost was never measured, and the tree stage timed every clock wire with met3's RC.
     - serious
     - One trial trunk routed and extracted, and the tree stage's clock RC fitted to it.
     - run trial-trunk-1: 0.266 ns per mm on met4 and 0.249 on met3 at ss, against the 0.397 that
       the tree stage used; the fit reproduces the extracted stage delay within 0.5 ps. A lone
       trunk loads less than one among routed signals, so the tree stage now takes 0.170 and
       0.150 fF/um on met3 and met4 at ss, and an offset by leaf driver from a first pass's routed
       tree (records dr-1 and two-1)
   * - D3
     - With four local levels the reach of a gated register is 2.6 mm, and the front end does not
       fit in it.
     - serious
     - Three local levels (point, mid, clone), and no cell beyond a reach of 3.7 mm.
     - runs tree-6a to tree-6f: every point planned at 3.07 ns or less; the floorplan check's reach
       section reads 0 cells beyond 3.7 mm after the reach step (76 of u_unwrap before), and
       rejects ``tests/cases/floorplan_beyond_reach.def``
   * - D4
     - 0.6 ns of skew at the tree stage leaves no room for routing.
     - serious
     - At most 0.45 ns at the tree stage, early branches delayed up to the target, and no sink
       moving by more than 0.1 ns after routing.
     - own clock tree check at the tree stage: 0.500 ns at ss and 0.186 ns at ff in run rc-14
       (two passes), over the 0.45 ns rule at ss (open; 0.373 ns in run tree-6f with one pass).
       Routed in detail, before the ECO stage, the skew is 0.570 ns at ss and 0.210 ns at ff, and
       sinks move by −0.057 to +0.204 ns at ss and −0.011 to +0.086 ns at ff from the tree stage,
       so the 0.1 ns rule is met at ff and missed at ss (open, pending row sink_shift; one pass
       gave −0.002 to +0.456 ns, record two-1). ``flow/sink_shift.py`` reads the shift and is seen
       to fail on ``tests/cases/sink_shift_moved.txt``
   * - D5
     - Every column gap carries data, so trunks left to the global router detour round the gaps'
       mouths.
     - serious
     - The tree's nets down to the mids are routed and fixed ahead of the signal nets, and the
       trunks to channel A and the north band run up the c2 to c3 gap.
     - ``flow/trunk_check.py``: 13 of 44 trunk nets over 10% (worst +177%) on release 1.2's flow
       (run base-1), none in runs tree-6d, groute-3 and groute-4 (worst +8.4%), and none after
       detailed routing in run dr-1 (worst +7.2%). On rc-14's tree, one of 95 nets: core_port_5_net,
       a clock port buffer's 79 um net to its trunk inverters, with 91 um of wire (+14.5%; open,
       pending row trunk_length); the trunks themselves are within +5.3%
