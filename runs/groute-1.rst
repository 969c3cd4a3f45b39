Global routing after the first clock trees
==========================================

``flow/global_route.tcl`` ran on the database of run cts-1 (8 threads, 761 s, 1.39 GB), with
layer adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4 and timing on global-route
parasitics with propagated clocks.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            659574        185201           28.08%             0 /  0 /  0
   met2            696394        200961           28.86%             0 /  1 /  1
   met3            739044        160979           21.78%             1 /  0 / 32
   met4            472801         61037           12.91%             1 /  1 /  3
   Total          2567813        608178           23.68%             2 /  2 / 36
   [INFO GRT-0018] Total wirelength: 5522967 um
   corner slow: setup -5.618 ns, tns -212.0 ns, hold -2.398 ns
   corner fast: setup 1.727 ns, tns 0.0 ns, hold -1.428 ns

Routing demand is low and the 36 overflows are local. Before the clock trees, global routing of the
placed database (run place-1, an experiment outside the flow) gave no overflow at all.

Timing is what fails, and it fails where the core tree's skew is. The worst setup endpoints are in
the update (``u_update/filter4_q[11]`` at −5.62 ns, ``u_update/corr_wdata`` at −2.7 ns), and the
worst hold endpoints are the SRAM capture flops of the correction banks
(``u_corr_odd/p0_rdata[25]`` at −1.40 ns at ff), where the SRAM clock pins arrive about 1 ns before
the flops beside them. Global-route parasitics on the long trunk wires add to the spread that run
cts-1 measured with placement parasitics.

The fix is the core tree of the next CTS run (record "Clock trees, first attempt"), not routing. Detailed routing waits
for it.
