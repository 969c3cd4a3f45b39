Trunk stages at the bends, runs tree-5 and tree-5b
==================================================

Run closure-1 lost its setup to the core trunks: the router took the run from a trunk stage in
channel B to a distribution point in channel A round the front end along the die's south edge. The
guides of core_trunk_0_1 run west along y 0 to 6 um from x 1,635 to 938 um and back north through
the front end, about 4 mm for a stage 1.2 mm from its load. Stages had been spread evenly along
each path, so the router was free to choose any route between them.

These two runs tried the obvious cure on closure-1's placement (flow at 601b2ce, CTS and global
routing only, 6 threads): a stage at every bend of the trunk path and at most 1 mm between stages,
so that each run between stages is a straight line along a channel or up a column gap.

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-1
     - tree-5 (bends, 1 mm)
     - tree-5b (as tree-5, clock on met2 to met4)
   * - Trunk stages, core_clk
     - 38
     - 84
     - 84
   * - Latest core sink at the tree stage, ss estimate
     - 3.660 ns
     - 3.848 ns
     - 3.848 ns
   * - Global-route overflow
     - 209
     - 158
     - 136
   * - Setup at ss after global routing
     - −1.829 ns
     - −2.210 ns
     - −1.710 ns
   * - Hold at ss and ff after global routing
     - −0.515, −0.291 ns
     - +0.037, −0.056 ns
     - −1.055, −0.451 ns

The bends fixed the runs along the channels, but not the runs that cross row R2 from channel B to
channel A. Each of those now starts and ends at a stage in line, 600 to 700 um apart, and the
router still went round:

- core_trunk_14_2 at x 2,395 um, in the 40 um gap between c2 and c3, went east along channel B to
  the east strip beside the keep-out, up it, and back west along channel A.
- core_trunk_11_4 in the front gap went up in a staircase through the front end.
- With met2 open to the clock as well (tree-5b), core_trunk_13_3 took a longer detour still.

The congestion report shows why. The gaps' mouths at channel A are full (vertical capacity 0 to 15
tracks a gcell, each over by one), and the router weighs the clock nets like any other net. A
clock net can only be kept in a gap with tracks reserved for it, for example by routing the trunks
first and fixing them, or by wider gaps, which the fixed outline leaves little room for.

Neither run went further. The release flow keeps the evenly spread 1.5 mm stages of run closure-1,
whose routed trunks are known, and the ECO round now keeps the clock wires as routed (record
closure-2). The scripts of these runs were not committed.
