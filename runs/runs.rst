Runs
====

One row per flow run that decided something. Timing is at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold) with scan flops, 5% OCV and 375 ps setup uncertainty; up to placement with placement
parasitics and ideal clocks, after the trees with propagated clocks, after routing on OpenRCX
parasitics. Each run has a record in this folder. Until commit 2a9774a the flow read its
extracted parasitics without the nets whose names hold '/' (record rc-12), so the flow's own
readings on routed databases before it are low; sign-off's are not affected.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Std-cell area (um²)
     - Record
   * - first
     - 08217c6
     - placement repair
     - −7.509
     - −2,664
     - 0.141
     - not run
     - not run
     - 553,000 (synthesis)
     - synthesis-count
   * - t3
     - 08217c6, FILTER_TAPS 3, delay mapping
     - placement repair
     - −0.869
     - −3.2
     - 0.146
     - not run
     - not run
     - 595,000 (after scan)
     - placement-t3
   * - t3b
     - 8e17640, delay mapping
     - placement repair
     - +0.413
     - 0
     - 0.134
     - not run
     - not run
     - 601,000 (after scan)
     - placement-t3
   * - place-1
     - aad4079
     - placement repair
     - +0.942
     - 0
     - 0.144
     - not run
     - not run
     - 601,482 (after scan)
     - placement-1
   * - cts-1
     - aad4079 with flow/cts.tcl
     - clock trees and repair
     - +0.186
     - 0
     - 0.045
     - not run
     - not run
     - 3,031,816 (design area)
     - cts-1
   * - groute-1
     - 1a3caf1 on the cts-1 database
     - global route
     - −5.618
     - −212.0
     - −1.428 (ff), −2.398 (ss)
     - 36
     - not run
     - 3,031,816 (design area)
     - groute-1
   * - cts-2 (a5)
     - 0f09a13 with the reworked flow/cts.tcl
     - clock trees and repair
     - +0.694
     - 0
     - 0.045
     - not run
     - not run
     - not read
     - cts-2
   * - cts-3
     - aad4079 RTL, flow at 84e3c86, release placement
     - clock trees and repair
     - +0.566
     - 0
     - 0.044
     - not run
     - not run
     - not read
     - cts-3
   * - route-1
     - aad4079 RTL, flow at fbecbc4
     - routed, streamed
     - −0.682
     - −7.554
     - −0.442
     - 43 (global route)
     - 0 router violations
     - 732,090 (final cells)
     - route-1
   * - signoff-1
     - as route-1
     - full sign-off run
     - see record
     - see record
     - see record
     - 
     - see record
     - 
     - signoff-1
   * - cts-4
     - aad4079 RTL, flow at 3612001, closure-1 placement (flow at 28a636d)
     - clock trees and repair, maximum-RC estimates
     - +0.047
     - 0
     - 0.052
     - not run
     - not run
     - not read
     - cts-4
   * - closure-1
     - aad4079 RTL, flow at 3612001
     - routed, streamed; one ECO round, not streamed (see record)
     - −1.876
     - −85.434
     - −0.860 (ss), −0.355 (ff)
     - 209 (global route)
     - 0 router violations
     - 743,601 (final cells)
     - closure-1
   * - signoff-2
     - as closure-1
     - full sign-off run, SIGNOFF FAIL under a probe name (25 checks pass)
     - −1.876
     - see record
     - −0.860
     -
     - DRC 0
     -
     - closure-1
   * - tree-5, tree-5b
     - aad4079 RTL, flow at 601b2ce with trunk stages at the bends, closure-1 placement
     - global routing (stopped there)
     - −2.210 (tree-5), −1.710 (tree-5b)
     - −130.1, −94.2
     - +0.037 and −0.056 (tree-5), −1.055 and −0.451 (tree-5b)
     - 158, 136
     - not run
     - not read
     - tree-5
   * - closure-2
     - closure-1's routed design, ECO at 07fddc5 (two rounds)
     - ECO on the routed design, not streamed
     - −0.334
     - −1.50
     - +0.206 (ss), +0.024 (ff)
     - 
     - 0 router violations
     - not read
     - closure-2
   * - signoff-3
     - as closure-2
     - full sign-off run, SIGNOFF FAIL under a probe name (25 checks pass)
     - −0.334
     - −1.50
     - +0.206 (ss), +0.032 (tt), +0.024 (ff)
     -
     - DRC 0
     - 751,210 (final cells)
     - closure-2
   * - release attempts
     - 7907d5e, ce29008, 07fddc5, 616e7e5 from clean clones
     - clock tree synthesis (616e7e5: segmentation fault in the legalizer)
     - not reached
     -
     -
     - 2,414 (07fddc5)
     -
     -
     - release-attempt
   * - place-2, fence-2
     - closure-1's netlist with routability-driven placement (place-2); 3dfc921 with core_reach 3,800 um (fence-2)
     - global routing (stopped there)
     - −2.228 (place-2), −6.403 (fence-2)
     - −126.6, −453.4
     - −0.601 and −0.348 (place-2), −1.522 and −0.719 (fence-2)
     - 909, 11,934
     - not run
     - not read
     - closure-2
   * - unwrap-1
     - 9cded6f with u_unwrap out of the fence
     - global routing (stopped there)
     - −2.258
     - −34.1
     - −0.212 (ss), −0.150 (ff)
     - 3,898
     - not run
     - not read
     - gap-1
   * - gap-1
     - 9cded6f with u_unwrap out of the fence and a 60 um front gap
     - global routing (stopped there)
     - −1.911
     - −523.0
     - −0.475 (ss), −0.274 (ff)
     - 88
     - not run
     - not read
     - gap-1
   * - antenna-1
     - closure-2's database, one diode a pin
     - antenna pass of the ECO stage
     - not analysed
     -
     -
     -
     - 0
     - 945 diodes added
     - antenna-1
   * - antenna-2
     - antenna-1's database, a buf_8 at each remaining pin
     - antenna pass (not routable in the session: 1,577 violations kept from an aborted run)
     - not analysed
     -
     -
     -
     - 1,577
     - 192 buf_8 added
     - antenna-2
   * - rc-1
     - 9cded6f, clean clone
     - first ECO round (stopped on DRT-1231)
     - −2.997 (global routing)
     - −166.3
     - −0.186 (ss), −0.147 (ff) (global routing)
     - 143
     - 0 (detailed routing)
     - not read
     - rc-2
   * - rc-2
     - 32894af to d7c2163, clean clone moved twice (see its record)
     - sign-off
     - −7.418
     - −76.61
     - +0.212 (ss), +0.017 (ff) (flow)
     - 109
     - see record
     - not read
     - rc-2
   * - rc-3 (release 1.0)
     - fa5edb2, clean clone, 8 threads, one commit
     - sign-off and hand-off
     - −5.951
     - −155.5
     - +0.257 (ss), +0.021 (ff) (sign-off)
     - 88
     - 0 at sign-off; 6 router shorts with u_err0 after the last ECO round
     - 754,726 (final)
     - rc-3
   * - place-3
     - 4ae9dce with the placer's kept buffers dropped
     - placement repair (stopped there)
     - −102.57 (global placement, unbuffered)
     - −122,378
     - not run
     - not run
     - not run
     - 787,894 (global placement)
     - place-3
   * - reach-1
     - fa5edb2 with u_unwrap in a fence of its own, clean clone, 4 threads
     - global routing
     - −4.440
     - −89.1
     - −0.855 (ss), −0.517 (ff) (global routing)
     - 1,214
     - not run
     - 765,473 (placement)
     - reach-1
   * - gap-2
     - as reach-1, with the c1 to c2 gap at 90 um, 3 threads
     - global routing
     - −3.409
     - −205.5
     - +0.091 (ss), −0.062 (ff) (global routing)
     - 108
     - not run
     - 763,766 (placement)
     - reach-1
   * - update-1
     - fa5edb2 with u_update in an inclusive region over channel B, clean clone, 4 threads
     - global routing (stopped after its report)
     - −10.414
     - −12,052
     - −3.743 (ss), −1.247 (ff) (global routing)
     - 62,970
     - not run
     - 771,121 (placement)
     - update-1
   * - split-1
     - fa5edb2, ECO round 0 on rc-3's routed database without the antenna pass, 8 threads
     - first ECO round
     - −10.748
     - not read
     - +0.179 (ss), +0.004 (ff) (extracted)
     - (rc-3's)
     - 0 (router)
     - not read
     - split-1
   * - pre-1
     - c36f917, ECO stage on rc-3's detailed routing, clean clone, 8 threads
     - first ECO round (stopped by hand in its retry)
     - not read
     - not read
     - not read
     - (rc-3's)
     - 3 met2 shorts across u_err0 after the antenna pass
     - not read
     - eco-route-1
   * - rc-4
     - c36f917, ``make signoff`` on a clean clone, 8 threads
     - first ECO round (stopped by hand once pre-1 showed where its path stops)
     - not read
     - not read
     - not read
     - 88 (as rc-3)
     - not reached
     - not read
     - eco-route-1
   * - eco-2
     - 1ed9ffd, ECO stage on rc-3's detailed routing, clean clone, 7 threads
     - both ECO rounds and the routed timing report
     - −2.608
     - −4.35
     - +0.223 (ss), +0.0003 (ff) (extracted)
     - (rc-3's)
     - 0 (router)
     - not read
     - eco-route-1
   * - eco-2b
     - as eco-2 with the flow's layer adjustments in the ECO, 8 threads
     - first ECO round (stopped itself on 5 shorts)
     - not read
     - not read
     - not read
     - (rc-3's)
     - 5 met1 shorts across u_err0 after two retries
     - not read
     - eco-route-1
   * - routing-retry-1
     - fa5edb2 (release 1.0's final database), signoff 1.6d, ``--only routing``
     - sign-off's routing check alone
     - not read
     - not read
     - not read
     - not read
     - 0 read by the check, against the router's 6 met1 shorts
     - not read
     - eco-route-1
   * - eco-3-full
     - 88f7389, a third full ECO round on eco-2's result, 7 threads
     - the round and the routed timing report
     - −3.257
     - not read
     - +0.273 (ss), +0.030 (ff) (extracted)
     - (rc-3's)
     - 0 (router)
     - not read
     - eco-sizing-1
   * - eco-3
     - 88f7389 with a sizing-only third round on eco-2's result, 7 threads
     - the round and the routed timing report
     - +0.053
     - 0
     - +0.222 (ss), 0.000 (ff) (extracted)
     - (rc-3's)
     - 0 (router)
     - not read
     - eco-sizing-1
   * - eco-3b
     - f844f21's sizing round on eco-2's result, 4 threads
     - the round and the routed timing report
     - +0.053
     - 0
     - +0.222 (ss), 0.000 (ff) (extracted)
     - (rc-3's)
     - 0 (router)
     - not read
     - eco-sizing-1
   * - rc-5
     - 65a04c1, clean clone, 8 threads, ``make signoff`` and ``make handoff``
     - sign-off (SIGNOFF OPEN) and hand-off
     - −2.608
     - not read
     - +0.223 (ss), +0.0003 (ff) (flow's extraction)
     - 88
     - 0 (router), DRC clean
     - 754,103 (final)
     - rc-6
   * - rc-6
     - f844f21, clean clone, 8 threads, ``make signoff`` and ``make handoff`` (release 1.1)
     - sign-off (SIGNOFF FAIL on the stale slack row alone) and hand-off
     - +0.012
     - 0
     - +0.298 (ss), +0.004 (ff)
     - 109
     - 0 (router), DRC clean
     - 753,813 (final)
     - rc-6
   * - rc-6-recheck
     - 0f576d6's sign-off configuration and pending rows on rc-6's build, ``signoff run --record``
     - sign-off
     - +0.012
     - 0
     - +0.298 (ss), +0.004 (ff)
     - (rc-6's)
     - (rc-6's)
     - 753,813 (final)
     - rc-6
   * - eco-buffer-1
     - 663320d's buffering round without the slack filter, on rc-6's round-2 input, 8 threads
     - the buffering round, its extraction and the sizing round
     - −1.972 (estimate after sizing)
     - not read
     - −0.046 (ff, before sizing)
     - (rc-6's)
     - 0 (router)
     - not read
     - eco-buffer-1
   * - eco-buffer-2
     - 663320d's buffering round, on rc-6's round-2 input, 8 threads
     - the buffering round, its extraction and the sizing round
     - −0.538 (estimate after sizing)
     - −0.538
     - −0.065 (ff, before sizing)
     - (rc-6's)
     - 0 (router)
     - not read
     - eco-buffer-1
   * - eco-buffer-2h
     - 663320d's sizing round with hold repair, on eco-buffer-2's round
     - the sizing round
     - −0.538 (estimate after sizing)
     - −0.538
     - +0.020 (ff, estimate after 6 hold buffers)
     - (rc-6's)
     - 0 (router)
     - not read
     - eco-buffer-1
   * - chain-ends-1
     - 663320d's chain stitching and tree stage on rc-6's global placement, 6 threads
     - clock trees
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - chain-ends-1
   * - rtl-table-1
     - 0ec2bea (table read by side of row R2), scratch build, 6 threads, ``make global_route``
     - global routing
     - −2.123 (global-route parasitics)
     - −545.1
     - −0.989 (ss), −0.434 (ff)
     - 2,123
     - not run
     - not read
     - RTL freeze
   * - rc-7
     - 663320d, clean clone, 8 threads, ``make signoff``
     - sign-off (SIGNOFF FAIL on slack and on the stale clocks row)
     - −1.658
     - −3.726 (3 endpoints)
     - +0.296 (ss), +0.028 (ff)
     - 104
     - 0 (router), DRC clean
     - 765,662 (final)
     - rc-7
   * - rtl-table-2
     - 70a95c2 with the word registers held in global placement, scratch worktree, 6 threads
     - ECO round 0 (stopped on 8 routing violations)
     - −0.891 (routed input, flow's extraction)
     - −18.960
     - −0.487 (ss), −0.247 (ff)
     - 100
     - 0 (router after detailed routing), 8 after the ECO round's retries
     - not read
     - RTL freeze
   * - routing-retry-2
     - fa5edb2 (release 1.0's final database), signoff 1.6d, ``--only routing``
     - sign-off's routing check alone
     - not read
     - not read
     - not read
     - not read
     - 0 read by the check, against the router's 6 met1 shorts
     - not read
     - eco-route-1
   * - routing-retry-3
     - fa5edb2 (release 1.0's final database), signoff 1.6d, ``--only routing``
     - sign-off's routing check alone
     - not read
     - not read
     - not read
     - not read
     - 0 read by the check, against the router's 6 met1 shorts
     - not read
     - eco-route-1
   * - routing-retry-4
     - fa5edb2 (release 1.0's final database), signoff 1.6d, ``--only routing``
     - sign-off's routing check alone
     - not read
     - not read
     - not read
     - not read
     - 0 read by the check, against the router's 6 met1 shorts
     - not read
     - eco-route-1
   * - capture-1
     - 704f873 with every SRAM capture flop more than 100 um from its pin moved to it (not committed), on rc-7's chain stitching, 6 threads
     - global routing
     - −1.024 (global-route parasitics)
     - −34.0
     - −0.285 (ss), −0.195 (ff)
     - 175
     - not run
     - not read
     - rc-7
   * - rc-7-recheck
     - 30f79bf's pending rows on rc-7's build, ``signoff run --record``
     - sign-off (SIGNOFF OPEN, 25 checks passed)
     - −1.658
     - −3.726 (3 endpoints)
     - +0.296 (ss), +0.028 (ff)
     - (rc-7's)
     - (rc-7's)
     - 765,662 (final)
     - rc-7
   * - capture-2
     - as capture-1, moving only the 96 capture flops beyond their macro's other edge
     - global routing
     - −1.019 (global-route parasitics)
     - −69.4
     - −0.309 (ss), −0.185 (ff)
     - 165
     - not run
     - not read
     - rc-7
   * - eco-rebuffer-1
     - 663320d, a second buffering round and a sizing round on rc-7's ``12_eco.odb``, 4 threads
     - sizing round's estimate
     - −1.653 (flow's extraction)
     - −3.874
     - +0.026 (ff)
     - (rc-7's)
     - not read
     - not read
     - eco-corridor-1
   * - eco-corridor-1
     - d925c51's ECO files, rc-7's round 2 and 3 on its round-2 input, 8 threads
     - routed timing report
     - +0.016 (flow's extraction)
     - 0
     - +0.027 (ff)
     - (rc-7's)
     - 0 (router)
     - not read
     - eco-corridor-1
   * - eco-upsize-1
     - eco-corridor-1's round-3 input, sizing round with upsizing, 4 threads
     - routed timing report
     - +0.020 (flow's extraction)
     - 0
     - +0.027 (ff)
     - (rc-7's)
     - 0 (router)
     - not read
     - eco-upsize-1
   * - eco-rebuffer-2
     - eco-corridor-1's result, a second buffering round with corridors and a sizing round, 3 threads
     - routed timing report
     - +0.015 (flow's extraction)
     - 0
     - +0.028 (ff)
     - (rc-7's)
     - 0 (router)
     - not read
     - eco-upsize-1
   * - eco-rebuffer-3
     - eco-upsize-1's result, a second buffering round and a sizing round with upsizing, 4 threads
     - routed timing report
     - +0.018 (flow's extraction)
     - 0
     - +0.023 (ff)
     - (rc-7's)
     - 0 (router)
     - not read
     - eco-upsize-1
   * - eco-root-1
     - as eco-rebuffer-3, with root buffers, 3 threads
     - routed timing report
     - +0.018 (flow's extraction)
     - 0
     - +0.028 (ff)
     - (rc-7's)
     - 0 (router)
     - not read
     - eco-upsize-1
   * - eco-root-2
     - as eco-root-1, with the second round's slack filter at 0 ns, 3 threads
     - routed timing report
     - +0.018 (flow's extraction)
     - 0
     - +0.027 (ff)
     - (rc-7's)
     - 0 (router)
     - not read
     - eco-upsize-1
   * - rc-8
     - d925c51, clean clone, 8 threads, ``make signoff``
     - stopped in ECO round 0, to make way for rc-9
     - not read
     - not read
     - not read
     - 104
     - 0 (router)
     - not read
     - eco-corridor-1
   * - rc-9
     - 9afff75, clean clone, 12 threads, ``make signoff``
     - sign-off, stopped by the session's landing before its verdict
     - +0.018
     - 0
     - +0.229 (ss), +0.027 (ff)
     - 104
     - 0 (router)
     - not read
     - rc-9
   * - eco-capmargin-1
     - rc-9's round-4 input, rounds 4 and 5 with the SRAM's output limits 2 fF lower, 3 threads
     - routed timing report
     - +0.018 (flow's extraction)
     - 0
     - +0.027 (ff)
     - (rc-9's)
     - 0 (router)
     - not read
     - eco-capmargin-1
   * - rc-10
     - f9bb347, clean clone, 12 threads, ``make signoff``, then ``make handoff``; release 1.2
     - sign-off, SIGNOFF PASS
     - +0.018
     - 0
     - +0.229 (ss), +0.027 (ff)
     - 104
     - 0 (router and sign-off)
     - 766,087
     - rc-10
   * - base-1
     - fdbaece (release 1.2's flow) on this session's placement, 4 threads
     - global routing
     - −0.988 (global-route parasitics)
     - −29.2
     - −0.024 (ss), −0.065 (ff)
     - 104
     - not run
     - not read
     - tree-6
   * - groute-3
     - run tree-6d's tree stage, the tree's nets down to the mids routed first, 8 threads
     - global routing
     - −1.270 (global-route parasitics)
     - −95.1
     - +0.410 (ss), +0.063 (ff)
     - 0
     - not run
     - not read
     - tree-6
   * - groute-4
     - cfb2fb1 from run tree-6f's tree stage, 8 threads
     - global routing
     - −1.109 (global-route parasitics, clock nets without wire)
     - −42.1
     - +0.397 (ss), +0.060 (ff), clock nets without wire
     - 0
     - not run
     - not read
     - tree-6
   * - dr-1
     - cfb2fb1 from run groute-4's database, the antenna repair's guide wires removed, 8 threads
     - detailed routing
     - not read
     - not read
     - not read
     - 0 (groute-4)
     - 0
     - not read
     - dr-1
   * - rc-11
     - c5647c8, clean clone, 7 threads; from global routing on at 2cc8981
     - detailed routing, stopped
     - not read
     - not read
     - not read
     - 0
     - stopped on DRT-1231 at c5647c8; at 2cc8981 stopped by hand in iteration 2 to free the machine for rc-12
     - not read
     - dr-1
   * - rc-12
     - 2cc8981, clean clone, 14 threads
     - sign-off, stopped with the session before DRC; fails grid, electrical, slack and ir
     - −6.072 (sign-off, ss)
     - −426.8
     - −0.610 (ss), −0.349 (ff)
     - 0
     - 0
     - not read
     - rc-12
   * - two-1
     - a46788a's two-pass tree from tree-6's placement, 6 threads
     - detailed routing
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - two-1
   * - rc-13
     - a46788a, clean clone, 14 threads
     - first tree pass, stopped by hand once rc-12's causes were found
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - rc-12
   * - rc-14
     - 1fde188 (clone started at 2a9774a), clean clone, 14 threads
     - ECO round 4, stopped with the session
     - +0.138 (round 4's input, ss)
     - 0.0
     - +0.026 (ff)
     - 0
     - 0
     - not read
     - rc-14
   * - rc-15
     - 18c2e47 (frozen RTL, second-revision tree), clean clone, 11 threads
     - sign-off: SIGNOFF PASS; own checks failed on the scan tracer's fault (fixed in 383b00e)
     - +0.063 (sign-off, ss)
     - 0.0
     - +0.027 (ff)
     - 0
     - 0
     - 778,741
     - rc-15
   * - rc-16
     - f846f89 (repaired RTL, release 1.2's stages), clean clone, 12 threads
     - global placement, stopped by hand when rc-15's result was read
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - rc-17
   * - rc-17
     - 383b00e (repaired RTL, second-revision tree), clean clone, 12 threads; from detailed routing 01fd34f, 14 threads
     - detailed routing: 1 NS Metal violation at u_corr_odd's web0 pin, stage stopped twice
     - −1.210 (global route, ss)
     - −108.3
     - +0.053 (ff)
     - 0
     - 1 (router)
     - not read
     - rc-17
   * - dr-retry-1
     - rc-17's global-route database, 01fd34f with the cells on violating nets moved a row before each retry (not committed), scratch build, 14 threads
     - detailed routing: the same violation after both retries; legalization put the cell back
     - not read
     - not read
     - not read
     - 0
     - 1 (router)
     - not read
     - rc-17
   * - dr-vip-1
     - rc-17's global-route database, 01fd34f with via-in-pin on met2 and met3, scratch build, 7 threads
     - detailed routing: the same violation after both retries
     - not read
     - not read
     - not read
     - 0
     - 1 (router)
     - not read
     - rc-17
   * - dr-access-1
     - rc-17's global-route database, 01fd34f with -min_access_points 5, scratch build, 7 threads
     - detailed routing: no violation
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - rc-17
   * - eco-probe-1
     - dr-access-1's database, 59b2dc9, ECO rounds at 14 threads
     - ECO round 5, stopped with the session
     - −0.996 (round 5's input, ss)
     - −68.2
     - +0.031 (ff)
     - 0
     - 0
     - not read
     - rc-17
   * - eco-detour-1
     - dr-access-1's database, 2de72a3 with a count of nets far beyond their pins, ECO round 0 at 7 threads
     - ECO round 0
     - −0.085 (after repair, ss)
     - −0.085
     - +0.046 (ff)
     - not read
     - 0
     - not read
     - rc-17
   * - eco-detour-2
     - dr-access-1's database, 2de72a3 with the antenna pass's corridors (123c54a), ECO round 0 at 7 threads
     - ECO round 0
     - −2.210 (round 1's input, ss)
     - not read
     - not read
     - not read
     - 0
     - not read
     - rc-17
   * - clear-sta-1
     - eco-probe-1's round-5 input, clear arcs traced
     - timing only
     - −4.39 (ss, through clear arcs)
     - not read
     - +0.12 (removal, ff)
     - not run
     - not run
     - not read
     - rc-17
   * - clear-place-1
     - rc-17's scan-stitched database, clear arcs traced, test_mode free
     - placement repair
     - −2.121 (−0.566 with test_mode at 0)
     - −1,899
     - +0.106 (ff)
     - not run
     - not run
     - not read
     - rc-17
   * - eco-detour-3
     - dr-access-1's database, 2de72a3 with the antenna corridors and the fallbacks (e2dc340), ECO round 0 at 4 threads
     - ECO round 0
     - −0.899 (round 1's input, ss)
     - not read
     - not read
     - not read
     - 0
     - not read
     - rc-17
   * - rc-18
     - bfb28ba (clone of 0813557, moved to 5af8dff before the ECO stage), 11 threads
     - sign-off: SIGNOFF FAIL (slack, electrical)
     - −0.557 (ss, sign-off)
     - −12.87 (47 endpoints)
     - +0.034 (ff)
     - 0
     - 0
     - 769,490 (sign-off's cell area)
     - rc-18
   * - rc-19
     - bfb28ba (clean clone of 9b7a44e), 14 threads
     - ECO round 0 (not finished when the session's landing time came)
     - −1.985 (global routing); −2.267 (ECO round 0's input)
     - −279.5 (global routing); −92.1 (round 0's input)
     - +0.026 (ff, round 0's input)
     - 0
     - 0 after detailed routing
     - not read
     - rc-19
   * - rc-20
     - rc-19's routed database, ECO stage at 811c26e (router stopped after 10 iterations), 10 threads
     - ECO round 0, stopped on 240 routing violations
     - +0.002 (after repair, on round 0's input parasitics)
     - not read
     - +0.026 (ff)
     - 0
     - 240
     - not read
     - rc-19
   * - tool-short-1
     - rc-19's routed database with a 20 um met1 wire drawn inside u_err0, signoff 1.6d, ``--only routing``
     - sign-off's routing check alone
     - not read
     - not read
     - not read
     - not read
     - 1, the drawn short (rules/Short/met1 with u_err0)
     - not read
     - rc-19
   * - rc-21
     - bfb28ba (clean clone of c39b8e6; global-route stage of e58e5ce from the tree stage's database), 14 threads
     - detailed routing, stopped after 10 iterations without converging
     - −0.037 (after repair on global-route parasitics)
     - −0.043 (the same)
     - +0.053 (ff, the same)
     - 0
     - 1,010 after iteration 9
     - not read
     - rc-21
   * - rc-21b
     - rc-21's build up to the tree stage, global-route stage of 7ebccd8, 8 threads
     - detailed routing, in iteration 4 when the session's landing time came
     - −0.004 (after repair on global-route parasitics)
     - −0.004 (the same)
     - +0.053 (ff, the same)
     - 0
     - 2,050 after iteration 3
     - not read
     - rc-21
