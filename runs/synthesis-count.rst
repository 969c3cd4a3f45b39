First synthesis and the filter size
===================================

The first whole-design synthesis (flow script as first written, Yosys default ABC mapping with a
12.5 ns delay target, FILTER_TAPS = 5) gave 65,941 sky130_fd_sc_hd cells (62,121 without buffers
and tie cells), 9,672 of them flip-flops, and 553,000 um² of standard cells. The plan expected about
37,000 cells.

.. list-table:: Cell area by unit, first synthesis
   :header-rows: 1

   * - Unit
     - Area (um²)
   * - u_update (FILTER_TAPS = 5)
     - 177,993
   * - u_demod
     - 98,502
   * - u_synth
     - 68,896
   * - u_cordic
     - 40,371
   * - u_unwrap
     - 31,092
   * - u_lane0_fifo to u_lane3_fifo
     - 4 x 21,560
   * - u_regs
     - 19,061
   * - u_regport, u_deskew, gates, reset synchronizers, top
     - 14,600

Two things came out of it. First, the default ABC script maps every adder to a ripple chain, so a
registered 32-bit add took 13.2 ns at ss, and the update missed timing by up to 4 ns before placement.
Mapping with ``&dch`` and ``&nf`` at an 8 ns delay target, then buffering and sizing, took the same
adder to 5.2 ns. The flow's synthesis now maps that way.

Second, the count is far over the plan. The learning filter's taps are the one sizing parameter that
the requirements leave open (3 to 9). With the delay-driven mapping:

.. list-table:: Cells against FILTER_TAPS
   :header-rows: 1

   * - FILTER_TAPS
     - Cells
     - Without buffers
     - Flip-flops
   * - 5
     - 61,856
     - 58,565
     - 9,672
   * - 3
     - 57,723
     - 54,641
     - 9,400

Three taps come nearest 37,000, so FILTER_TAPS is 3. The rest of the excess is in the demodulator's
seven multipliers (13,700 cells), the update's 32-entry addend buffer (about 3,300 cells) and the
flip-flop elastic buffers, which the plan sized lower. The count stays inside the specification's
ceiling of 74,000 cells.
