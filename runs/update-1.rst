The update held in channel B, run update-1
==========================================

The plan puts the learning update in channel B and only the error banks' reads round row R2. In
rc-3's placement the update's cells (181,259 um²) lie 91,060 um² in channel B, 57,777 um² in
channel A and 30,019 um² west of column c1, and 192 nets run straight across row R2 after global
placement. Run update-1 holds every u_update cell that synthesis made in channel B (x 948.06 to
3,139.04 um, y 427.42 to 783.36 um) by an inclusive region, which other cells may share. It is a
clean clone of commit fa5edb2 with three changes, built from synthesis to global routing at 4
threads:

- flow/global_place.tcl creates the region (odb::dbRegion_create, setRegionType INCLUSIVE) and
  puts the 17,862 u_update cells in its group;
- flow/place.tcl and the tree stage make every cell that lies inside the region's box join its
  group before legalization (the procedure in flow/front_end.tcl, as for the front end's fence);
- cells that repair leaves over an SRAM whose nearest rows are channel B's (over row R3, or the
  lower half of row R2) join the group too.

The last two were found necessary on the way. Detailed placement treats the inclusive region as a
fence for cells outside its group: without the join it could not place 662 buffers that the
placer's timing repair had added to the update's nets in channel B (DPL-0036), and without the
last change 186 long-wire buffers over the SRAMs (DPL-0036 again), since the only rows within
their reach lie in the region.

.. list-table::
   :header-rows: 1

   * - Figure
     - rc-3
     - update-1
   * - Nets straight across row R2 after global placement, after placement repair
     - 192, 202
     - 42, 54
   * - Setup estimate after global placement (ideal clocks)
     - −2.62 ns, TNS −74.07 ns
     - −0.88 ns, TNS −23.04 ns
   * - Setup at ss after placement repair
     - +0.050 ns
     - +0.243 ns
   * - core_clk at ss after the tree: insertion, skew (own check, placement parasitics)
     - 3.957 ns, 0.965 ns
     - 3.862 ns, 0.944 ns
   * - Global-route overflow
     - 88
     - 62,970 (usage 31.38% against 23.16%)
   * - Setup at ss after global routing
     - −1.911 ns, TNS −523.0 ns
     - −10.414 ns, TNS −12,052 ns; hold −3.743 ns

After placement every figure is better: a fifth of the crossings, and the best slack before repair
so far. Global routing then overflows at 62,970 places, nearly all over row R2 between x 1,200
and 2,800 um (y 800 to 1,200 um): the cells that the placer had put in channel A are joined by
many nets to channel A's logic (the synthesizer, the register file and the error banks' port 0),
and with the update in channel B those nets all cross the row. The count of nets straight across
the row, which takes only nets whose pins lie near both edges within 150 um in x, does not see
them, so it is no guide to routing on its own. Not adopted; global routing was stopped after its
final report.

What this leaves for a cure: the update's logic in channel A is bound to channel A's units, so it
must stay there, and the nets that cross the row must be few and routed through the column gaps.
Which of the update's cells belong to which side has to come from its netlist (or from a
hierarchy kept in synthesis), not from the unit's name.
