Release 1.2, run rc-10
======================

Run rc-10 built commit f9bb347 from a clean clone with an empty build folder, by one
``make signoff THREADS=12 SIGNOFF_FLAGS=--record``, started at 01:30 UTC on 2026-12-28, then
``make handoff``. Against rc-9 (commit 9afff75), the commit changes only ECO rounds 4 and 5: they
read the SRAM's output capacitance limits 2 fF lower (record eco-capmargin-1), and the pending row
for electrical was taken out, for the run to judge.

The sign-off inside ``make signoff`` read **SIGNOFF PASS**: 28 checks passed; lock, frozen, rebuilt,
levels, faults and record were not applicable. The own checks after it found no miss outside
signoff/pending; the own clock tree check missed its core_clk targets at ss, which stay open as the
pending row clock_tree_targets. runs/signoff.csv was written by this run.

Up to round 4's input, rc-10 repeated rc-9 figure for figure (the same reports of synthesis,
floorplan, placement, the trees, global and detailed routing, and the same ECO lines in rounds 0 to
3). Rounds 4 and 5 repeated run eco-capmargin-1 figure for figure, at 12 threads against its 3.

``make handoff`` then wrote the hand-off views in 340 s, and their check passed all 20 of its items.
Last, ``signoff run signoff/marlin_sle.toml --release`` on the same build (its own --out, 12
threads) read SIGNOFF PASS with 29 checks passed: the 28 above and record, which compared the 21
figures of runs/signoff.csv with the run's and found them equal.

Times: the GDS was written at 04:39, 3 h 9 min after the start (11,824 s by times.txt, of which
3,437 s in ECO round 0). The sign-off took 36 min, the own checks 18 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - rc-9 (sign-off stopped before its verdict)
     - rc-10
   * - Verdict
     - none
     - SIGNOFF PASS, 28 checks passed
   * - Setup at ss, tt, ff (func), sign-off
     - +0.018, +2.745, +3.726 ns
     - +0.018, +2.753, +3.731 ns (slack: 42 of 42 items passed)
   * - Setup at ss (shift), sign-off
     - +0.513 ns
     - +0.513 ns
   * - Hold at ss, tt, ff (func), sign-off
     - +0.229, +0.074, +0.027 ns
     - +0.229, +0.074, +0.027 ns; +0.294, +0.093, +0.027 ns in shift
   * - Electrical, sign-off
     - 17 of 19 items; one capacitance miss (u_corr_odd/u_macro/dout0[17], 28.17 fF against 27.56 fF)
     - 19 of 19 items, no slew or capacitance miss
   * - Antenna, DRC, LVS, routing
     - antenna, LVS and routing passed; DRC not finished
     - all pass (DRC 3 of 3 items, 0 violations; LVS with the SRAMs as black boxes)
   * - Clocks check (port registers within 500 ps of the mean, clock-pin slew at tt)
     - passed, 40 of 40
     - passed, 40 of 40; port registers 0.330 ns from the mean at ss, clock-pin slew 141.9 ps
   * - Core clock at ss, own check on the extracted final database
     - not run
     - 3.967 ns insertion, 1.362 ns skew (fails against 3.5 and 0.7; pending row); 1.488 ns and
       0.467 ns at ff; lanes 1.960 ns and 0.244 ns worst (lane3), within 3.0 and 0.5
   * - Routed setup and hold in the flow (``12_timing``, OpenRCX)
     - +0.018 ns at ss, +0.027 ns at ff
     - +0.018 ns at ss, +0.027 ns at ff
   * - Global-route overflow
     - 104
     - 104 (the same global route)
   * - Nets with more than 1 mm of detour (``flow/net_detours.py``)
     - 4
     - 4
   * - Cells, standard-cell area, utilization
     - not read
     - 70,080 placed cells, 766,087 um²; utilization 47.78% by the sign-off, 47.57% by the own check
   * - Wire, vias (sign-off)
     - not read
     - 4,191 mm, 567,930 vias
   * - Power, IR drop (estimates: the SRAM has a typical view only)
     - not read
     - 173.1 mW, 10.1 mV (0.56%)

The worst setup path at ss runs inside u_update, from history_low5_q to hist_wdata[11], at
+0.018 ns (runs/rc-10/worst_setup.txt). The worst hold path at ff is at +0.027 ns
(runs/rc-10/worst_hold.txt). The clock tree excerpt, the global-route congestion report, the
detoured nets and the layout picture are in ``runs/rc-10/``.

What is still open
------------------

- Core clock tree at ss: 3.967 ns insertion and 1.362 ns skew against 3.5 and 0.7 (pending row
  clock_tree_targets). The sign-off's clocks check passes.
- Global routing ends with 104 overflows, which detailed routing clears (0 violations after every
  routing).
- Setup at ss has 18 ps of margin, hold at ff 27 ps.
- The SRAM margin ensures 1 fF, not 2 fF, below the SRAM's limit: the least capacitance slack on an
  SRAM output is +1.03 fF (u_corr_odd/u_macro/dout0[5], flow's extraction, run eco-capmargin-1).
