Closure pass, run closure-1
===========================

Run closure-1 took the frozen netlist through every stage again with the flow of the closure
issue: estimates and extraction at the sign-off's corners (record "Correlation with sign-off"),
the front end fenced on the south edge, the inverter-trunk core tree (record cts-4), global and
detailed routing, and the ECO stage. It ran in ``build/closure1`` at 8 threads, stage by stage,
with the flow at the commits named below; a stage whose script changed was run again. Placement
took 33 minutes, the tree 8, global routing 5, detailed routing 17.

Global routing
--------------

With 50 extra iterations global routing ended with 88 overflows in 15 minutes, and with 20 it
ended with 209 in 4.6 minutes (``runs/closure-1/groute_congestion.txt``). The usage is 24%; the
overflows sit in two places: the front end's north-east corner where it meets the west end of
channel B, beside u_hist_even and u_err0 (x 800 to 1,000 um, y 400 to 800 um), and the gap between
columns c1 and c2 at row R2's top edge (x 1,600 to 1,700 um, y 1,100 to 1,200 um). Both are mouths
where the front end's and the update's nets cross into narrow passages. Detailed routing cleared
them (0 violations after 17 minutes), but global routing is not at zero overflow, and the next
floorplan should widen the front gap (30 um now) or lower the density at those mouths.

Three things that had worked on route-1 did not end here, and are out of the global-route stage:

- Under the double-width rule on the trunk nets, the router ended its 50 iterations with overflow
  left, dropped the rule from one trunk net (GRT-0273) and began 50 more.
- Design repair on global-route parasitics sends each net it changes back through the router's
  congestion iterations (``updateDirtyRoutes`` under ``ensureWireParasitic``); it had not ended
  after 20 minutes. Setup repair with incremental routing sat 8 minutes on its first move for the
  same reason.
- Antenna jumpers rerouted without ``-allow_congestion`` left their guides marked congested, and
  detailed routing refused them (DRT-0352). With the flag, 363 jumpers on 343 nets took the
  guide-level antenna misses from 1,215 to 914.

Repair therefore moved to the ECO round, on extracted parasitics.

ECO round
---------

The round reads the routed database and the parasitics that ``flow/extract.tcl`` wrote in a
session of its own, repairs slew, capacitance, setup and hold without incremental routing, with
unchanged cells locked, routes the whole design again from new guides, and gives diodes where the
new routes break the antenna rules.

.. list-table::
   :header-rows: 1

   * - Figure, func mode
     - Routed (sign-off on it)
     - After the round's repair, before routing again
   * - Setup at ss
     - −1.876 ns, 100 endpoints
     - −0.050 ns
   * - Hold at ss and ff
     - −0.860 ns, −0.355 ns
     - +0.202 ns, +0.021 ns
   * - Slew and capacitance misses at ss
     - 1,676 and 77 (worst 6.907 ns at _409_/A3)
     - 433 and 4
   * - Antenna nets
     - 841, worst ratio 2,050 against 400
     - not read

The first routing of the round, with antenna jumpers on its new guides, stopped in detailed
routing on a repair buffer's net (DRT-0206, checkConnectivity: u_cordic/net22734, two pins not
reached). The round now gives diodes only.

Run again with the jumpers left out, the round stopped in the same place on the same net, so the
jumpers were not the cause. ``check_placement`` after the round's legalization then found 12 cells
out of rows and 431 overlaps (for example place11602, a buf_12, over a tap cell): repair had resized
cells that were locked, and legalization cannot move a locked cell. Since the round routes the
whole design again anyway, it now legalizes with every cell free and checks the placement before
routing. Diodes at the routed wires, the round's first step in that version, stopped inside
repair_antennas on its own legalization (DPL-0036, 30 diodes), so the round gives no diodes for
now (``antenna_diodes`` 0).

With every cell free at legalization the round ran through (``runs/closure-1/eco_rounds.txt``):
the design was routed again to 0 router violations (4.30 m of wire, 554,039 vias), and the
extraction at the start of the next round read it as follows.

.. list-table::
   :header-rows: 1

   * - Figure, func mode, flow extraction at the sign-off's corners
     - Routed, round's input
     - After the round
   * - Setup at ss
     - −1.876 ns, TNS −85.4 ns
     - −2.908 ns, TNS −175.4 ns
   * - Hold at ss and ff
     - −0.860 ns, −0.355 ns
     - −0.140 ns, −0.239 ns
   * - Slew and capacitance misses at ss
     - 1,676 and 77
     - 652 and 30
   * - Antenna nets
     - 841
     - 999 (no diodes)

Hold and slew improved, but setup got worse: routing the whole design again also routed the
clock trunks again, on other detours, and the repair had been made against the old clock
arrivals. A second round's repair took setup to −0.284 ns and hold to +0.151 and +0.022 ns before
it too would route everything again; it was stopped there, since a round that moves the trunks
cannot converge. The round needs the clock nets kept (routed first and left in place, or guided)
while the data nets are routed again. This database did not go through sign-off.

Sign-off on the routed design (run signoff-2)
---------------------------------------------

The routed database went through filler, the final database and the GDS (``build/closure1_pre``),
and ``signoff run`` took it in func and shift at every corner, in 31 minutes at 6 threads, from a
copy of the configuration that points at that folder. Under that copy's name the pending rows,
which name marlin_sle, do not apply, so its verdict reads SIGNOFF FAIL; the checks that failed are
those the pending list holds open. 25 checks pass, among them drc (0 markers:
the npc.2 pairs are gone with and2_0 padded), lvs, equiv, gatesim, crossings, routing, parasitics,
grid, power (171.8 mW, an estimate, since the SRAM's power is its Liberty's) and ir (0.59%).

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-1 (route-1)
     - signoff-2 (closure-1, no ECO round)
   * - Setup at ss
     - −2.502 ns, 173 endpoints
     - −1.876 ns, 100 endpoints
   * - Hold at ss and ff
     - −0.647 ns, −0.265 ns
     - −0.860 ns, −0.355 ns
   * - Removal in shift
     - −0.48 ns on lane2_rst_n
     - none (resets held by case analysis)
   * - Slew and capacitance misses at ss
     - 2,609 and 286, worst 11.46 ns
     - 1,676 and 77, worst 6.907 ns
   * - Antenna nets
     - 1,127, worst ratio 1,726.58
     - 841, worst ratio 2,050
   * - DRC
     - 3 npc.2 markers
     - 0
   * - Mean core_clk arrival at ss (sign-off, no derate)
     - 4.543 ns
     - 3.372 ns
   * - Port registers from the mean at ss
     - 1.455 ns, 28 of 88 over 500 ps
     - 1.034 ns, 3 of 90 over
   * - Clock-pin slew at tt
     - within 150 ps
     - 166 ps at 24 of 9,791 pins

The worst setup path (``runs/closure-1/worst_setup.txt``) is not logic. Its launch clock reaches
u_update/point_q at 4.606 ns through trunk 0, whose second stage drives 935.7 fF of routed wire
with a 0.83 ns slew, so the distribution point after it takes 1.526 ns. Its capture clock arrives at
2.952 ns through a short trunk. The trunk stages were placed 1.5 mm apart along the channels, but
the clock nets may use only met3 and met4, which the SRAMs block, and the router took that trunk
round the macros. The estimates at the tree stage saw the straight path. The next tree needs
trunk stages about 1 mm apart and routed trunk lengths checked after global routing, or its
trunk nets on met1 to met4 as well.

The clock tree check on the final database, extracted at the sign-off's corners
(``runs/closure-1/clock_tree_final.txt``), reads core_clk at 4.761 ns insertion and 2.207 ns skew at
ss, and 1.786 and 0.792 ns at ff, against 3.894 and 1.070 ns at ss on the tree stage's estimates.
The lanes pass (1.911 ns and 0.183 ns worst at ss). The difference is the routed trunks.

Not run: sign-off on the ECO round's result (above), the Gray bus check, the scan shift simulation and the four-state
check on this database; ``make signoff`` from a clean checkout.
