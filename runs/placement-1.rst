Placement 1: the committed flow through placement repair
========================================================

This run rebuilt everything from commit aad4079 in an empty build folder with ``make place picture``
on 8 threads: synthesis with the delay-driven ABC mapping, FILTER_TAPS = 3, the CORDIC at one
micro-rotation a stage and the history banks without port-1 capture flops. It is the run that the
README's placement figures come from.

.. list-table:: Stage times, 8 threads
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
   * - 1_synth
     - 75
     - 266
   * - 2_floorplan to 5_scan_swap
     - 15
     - 361
   * - 6_global_place
     - 1,228
     - 958
   * - 7_scan_stitch
     - 5
     - 427
   * - 8_place
     - 505
     - 988

The floorplan step sized the outline from the netlist at 45%: die 3,149.16 x 2,102.56 um, core
3,128.92 x 2,080.80 um, 601,482 um² of cells after scan and 2,276,308 um² of SRAMs, with
115,260 um² of the PLL keep-out inside the core. After repair the design area is 3,019,123 um² (46%).

.. code-block:: text

   before repair: setup -0.070 ns, tns -0.1 ns
   corner slow: setup 0.942 ns, tns 0.0 ns, hold 0.463 ns
   corner fast: setup 4.275 ns, tns 0.0 ns, hold 0.144 ns

No slew, capacitance or fanout violation is left. The two worst setup paths run through the same
logic: the read pointer of a lane buffer selects the head word's marker through the 32-to-1
storage mux, deskew decides to pop, and that decision loads the 56-bit aligned word.

.. code-block:: text

   u_lane0_fifo/storage_q[31][14] -> u_deskew/out_sample[32]   max_delay 10 (lane0_clk to core_clk)  slack 0.942
   u_lane2_fifo/read_pointer_q[0] -> u_deskew/out_sample[32]   core_clk                              slack 1.000
      read_pointer_q[0]/Q 0.826, buffer tree to the mux selects 3.015, mux4_2 4.321,
      deskew decision 6.979, load-enable fanout of 56 bits 9.744, D 10.638

The hold figure at ff is 0.144 ns on the register port inputs (cfg_wdata to u_regport/held_wdata_q),
which the tree and port buffers will move.

Not checked by this run: clock trees, routing, extraction, and the sign-off's own timing. Timing here
uses placement parasitics and ideal clocks.
