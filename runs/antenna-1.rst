One diode a pin, run antenna-1
==============================

Closure-2's routed design broke the antenna rules on 814 nets, nearly all of them side-area ratios
on met3 and met4. The rule in the technology LEF allows a ratio of 400 where the metal carries no
diffusion, and about 2,600 and more once it does::

    ANTENNADIFFSIDEAREARATIO PWL ( ( 0 400 ) ( 0.0125 400 ) ( 0.0225 2609 ) ( 22.5 11600 ) ) ;

So one diode_2 (0.4347 um2 of diffusion) cures any pin up to a ratio of about 2,770, and each
further diode adds only about 174. repair_antennas sizes its diodes to the ratio: on closure-1 it
put 3,736 of them on 842 nets, mostly in clusters round the few pins at ten times the limit and
more, and detailed routing ended at 1,237 violations. The new pass (flow/diodes.tcl) reads the
check's report and puts exactly one diode at each named pin, at the pin's own place. Unchanged
cells are locked, so legalization moves only the diodes. The touched nets lose their wires, get new
guides from incremental global routing and are routed again.

The run took closure-2's ECO output (build of run closure-2, 12_eco.odb), at 4 threads, from a
script in a scratch folder that runs the same commands as the ECO round's antenna pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-2
     - antenna-1
   * - Antenna nets
     - 814
     - 178
   * - Violating pins
     - 945
     - 192
   * - Diodes
     - 0
     - 945 (largest move 11.9 um)
   * - Nets routed again
     -
     - 832
   * - Detailed-routing violations
     - 0
     - 12,182 after the first iteration, 0 after the 55th (15 minutes)
   * - Time
     -
     - 24.5 minutes

The pins that are left mostly need ten diodes or more (106 of 192): long nets into small gates
(mux2_1 and mux4 inputs of the table-read multiplexers) and SRAM address pins, whose antenna gate
area is only 0.06 um2. Diodes cannot cure those, but a buffer beside the pin would, by cutting the
metal that the pin sees. That was not tried. runs/antenna-1/antenna_summary.txt counts the pins by
layer, cell and the diodes that each would need.

Timing was not analysed after the pass. The ECO round now runs it after its repair and routing, so
that the release run shows its effect on slack and slew.
