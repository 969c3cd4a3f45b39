ECO round 0 without its antenna pass, run split-1
================================================

In release 1.0 (run rc-3) ECO round 0 repaired setup to −0.061 ns on extracted parasitics, then
routed its repaired nets and the slow nets again, then, in its antenna pass, put 938 diodes on 817
nets and routed those again; round 1 then found −29.632 ns at ss and −1.197 ns at ff. The round
reports no timing between its routing and its antenna pass. Run split-1 measures it: round 0
again on rc-3's routed database (11_route.odb) and its extracted parasitics, with the antenna pass
turned off (``eco_antenna_passes 0`` in flow/back_end.tcl) in a clean clone of commit fa5edb2, at
8 threads. The two cells that rc-3's round 0 had freed after DRT-1231 were given to it from the
start (ECO_NO_ACCESS), as in rc-3's third attempt, so the repair is the same. Its output was then
timed by flow/correlate.tcl, which extracts the routed database at both RC corners, as the next
round would.

.. list-table::
   :header-rows: 1

   * - Figure
     - rc-3's detailed routing (11_route.odb)
     - after round 0 without the antenna pass (split-1)
     - after round 0 with it (rc-3)
   * - Setup at ss, extracted
     - −1.818 ns
     - −10.748 ns
     - −29.632 ns
   * - Setup at ff, extracted
     - +3.637 ns
     - +0.807 ns
     - −1.197 ns
   * - Hold at ss, ff
     - −0.669 ns, −0.320 ns
     - +0.179 ns, +0.004 ns
     - +0.236 ns, −0.003 ns
   * - Nets with more than 1 mm of extra wire (flow/net_detours.py)
     - 171
     - 195
     - 265
   * - Wire
     - 3,925 mm
     - 4,135 mm
     - 4,357 mm
   * - Routing violations at the end of the round
     - 0
     - 0
     - 0
   * - Antenna nets
     - 824
     - 817
     - 175

The repair itself read −0.061 ns on the old routes' parasitics and estimates for the new nets. The
round's routing of the 2,179 repaired nets and 286 slow nets alone took that to −10.748 ns, and
the antenna pass's routing of 817 more nets to −29.632 ns. Both lose timing, by adding nets that
detour round SRAM row R2 (24 and then 70 more nets over 1 mm of extra wire). The antenna pass
loses more and also breaks the fast corner. So a round's repair must be judged after its own
routing, and the antenna pass must come before that repair, or route its nets without detours;
neither was tried. The run was stopped after this timing; its database was not taken further.
