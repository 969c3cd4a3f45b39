A fence for u_unwrap within the core clock's reach, runs reach-1 and gap-2
=========================================================================

In rc-2, u_unwrap was out of the front end's fence and its placer put it north of that fence at the
west edge, more than the 3.6 mm reach from the core_clk pin (record rc-2). A count on rc-2's placed
database (flow/reach_count.py) finds 393 cells beyond the reach: 388 of u_unwrap, 4 at the top level
and 1 of u_rst_lane2; on its final database 409 (387 of u_unwrap, 14 clock-gate clones of
u_gate_front). These runs give u_unwrap a fence of its own, closed to other cells, on top of the
front end's fence and within the reach: x 330.00 to 888.06 um (the front end's east side), y 859.52
to 1,185.92 um, whose north-west corner is 3,599 um (Manhattan) from the pin's centre at x 2,743.21
um. Each run is a clean clone of commit fa5edb2 with the change applied to flow/global_place.tcl and
to the procedure that makes repair cells join a fence (flow/front_end.tcl, used by flow/place.tcl),
built from synthesis to global routing at 4 threads (reach-1) or 3 threads (gap-2). The release run
rc-3, the same commit without the change at 8 threads, gives the figures beside them. The clock tree
figures are the flow's own clock tree check on the tree stage's database, at ss on placement
parasitics (rc-3's figure from the same check run by hand on its tree-stage database).

Two other forms were tried first and failed in global placement:

- The core's north-west corner beyond the reach closed as well, by three exclusive fences that no
  cell joins. Global placement stopped at its first iteration (GPL-0304, step length NaN) in a
  region with four bins: it cannot place a fence with no cells.
- The fence with soft placement blockages over the five column gaps between SRAMs in all three
  rows, to leave the gaps' vertical tracks to nets that cross a row. Global placement counted the
  blockages' area as fixed area inside each fence: it raised the front end's target density to
  0.68 and set u_unwrap's to −1.15, then diverged (GPL-0305). Soft blockages cannot be used
  together with these fences.

.. list-table::
   :header-rows: 1

   * - Figure
     - rc-3 (no unwrap fence)
     - reach-1 (unwrap fence)
     - gap-2 (unwrap fence, c1 to c2 gap 90 um)
   * - Cells beyond the reach after global placement
     - 393 (390 of u_unwrap)
     - 10 (lane reset synchronizers and u_lane3_fifo, which the core reach does not bind)
     - 5 (lane reset synchronizers)
   * - Nets straight across row R2 after global placement, after placement repair
     - 192, 202
     - 142, 142
     - 213, 217 (counted with the 60 um gap's column edges)
   * - Setup at ss after placement repair
     - +0.050 ns
     - +0.254 ns
     - +0.020 ns
   * - core_clk at ss after the tree: insertion, skew
     - 3.957 ns, 0.965 ns
     - 3.927 ns, 0.912 ns
     - 4.021 ns, 1.070 ns
   * - Global-route overflow
     - 88
     - 1,214
     - 108
   * - Setup at ss after global routing
     - −1.911 ns, TNS −523.0 ns
     - −4.440 ns, TNS −89.1 ns
     - −3.409 ns, TNS −205.5 ns
   * - Nets whose route guides reach more than 1 mm beyond their pins' box (flow/guide_detours.py)
     - 80
     - 130
     - 89

With its own fence, u_unwrap stays within the reach and 60 fewer nets run straight across row R2,
but the tree stage's core clock figures hardly move (3.927 and 0.912 ns against 3.957 and
0.965 ns): the far u_unwrap cells were not what set the insertion at that stage. And the placer then packs the update into
two blocks facing each other across row R2, both ends of them beside the c1 to c2 gap (channel A
from x 750 to 1,900 um, channel B from 1,000 to 2,000 um, against x 250 to 2,000 um in rc-2),
and the nets between the two halves go through that gap: 1,214 overflows, nearly all between x
1,500 and 1,800 um at y 1,000 to 1,200 um, the north half of the gap and its mouth. In rc-2 the
unfenced u_unwrap had drawn the channel A half of the update west, which spread these nets over
the front gap as well.

Run gap-2 widens the c1 to c2 gap from 60 to 90 um (column c1 and the fence's east side 30 um
further west), which takes the overflow back to 108. Setup after global routing stays 1.5 ns worse
than without the fence. The worst path runs from a capture flop at u_hist_even's read port
(p0_rdata[19], 0.815 pF, 3.38 ns slew) into the update's alpha sum, so the update's new shape
lengthens the history bank's read wires as well.

Neither is adopted. The fence keeps u_unwrap within reach, but the update's placement decides both
the congestion at the gap and the long read wires, so a cure must give the update's two halves
their places (the plan puts the update in channel B, with only the error banks' reads going round
row R2). That was not tried.
