# Marlin-SLE

Marlin-SLE is the sweep linearization engine of a swept-source laser controller. It takes four
14-bit ADC lanes on their own recovered clocks, aligns them on the sweep marker, demodulates the
reference interferometer into a phase, measures the phase error against the ideal quadratic sweep,
learns a correction profile from sweep to sweep and drives the tuning DAC with four interpolated
16-bit samples per core cycle. It is one flat block, `marlin_sle`, in sky130 (sky130_fd_sc_hd and
eight sky130_sram_2kbyte_1rw1r_32x512_8), at 80 MHz.

![Routed layout](runs/route.png)

The design is **not signed off**, and release 1.0 is not made. The best database for timing is
run closure-2: closure-1's routed design after two rounds of the reworked ECO stage, which repairs
on extracted parasitics and routes again only the nets that it changed. Sign-off on it (run
signoff-3) passes 25 checks, DRC and LVS among them, meets hold at every corner, and leaves four
checks open, each in `signoff/pending` with its figure: setup −0.334 ns at ss on 6 endpoints, 416
slew and 12 capacitance misses, 814 antenna nets, and three port registers more than 500 ps from
the mean core_clk arrival. The picture shows run closure-2, with the routed core_clk tree drawn
over the cells.

Two clean-clone release runs followed (record "Release candidates rc-1 and rc-2"). rc-1 stopped in
its first ECO round on a pin that lost its access point (DRT-1231). rc-2, with a wider front gap,
the unwrap unit out of the front-end fence and one antenna diode at each failing pin, reached
sign-off with 109 global-route overflows and 110 antenna nets, the best figures so far, but its ECO
rounds routed nets into the congested north mouth of the c1 to c2 gap on long detours, and setup
fell to −7.418 ns. rc-2 is also not a single-commit run, because the ECO stage was mended while it
ran, so it is not the release.

## RTL freeze

The RTL is frozen at commit aad4079 (run record "RTL freeze"). The first full pass called for no
RTL change: every miss it found lies in the clock tree, routing or the flow, not in the logic. The
outline that 45% starting utilization gives for the frozen netlist is now fixed:

| Item | Value |
|---|---|
| Die | 3,149.16 x 2,102.56 um, 6,621,298 um² |
| Core | (10.12, 10.88) to (3,139.04, 2,091.68) um, 3,128.92 x 2,080.80 um |
| Utilization at the floorplan | 45.00% (cells after scan 601,482 um², SRAMs 2,276,308 um²) |

A later RTL change needs a reason from a report, a review or a failing test, and names it. The one
change since, to the SRAM model's assertion, leaves the netlist's cells unchanged. The same fix to
the top level's write-after-read assertion lets the bench start from random values, but it changed
the synthesized netlist by 27 cells, and that placement overflowed global routing ten times over;
it is not in release 1.0, and the random-start run is an open miss (run record "RTL freeze").

## Targets and results

Figures name the run that made them; the runs are in `runs/runs.rst` and their records beside it.
Run closure-1 placed, built the tree and routed with the flow of commits 28a636d and 3612001;
run closure-2 is the ECO stage of commit 07fddc5 on that routed design; run signoff-3 is `signoff
run` on closure-2's final database and GDS, from a copy of the configuration that points at its
folder (under that copy's name the pending rows do not apply, so its verdict reads SIGNOFF FAIL).
Figures that rest on the SRAM's typical-only Liberty view (paths through SRAM pins, power, IR drop)
are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, 375 ps uncertainty | ≥ 0 at sign-off | −0.334 ns, 6 endpoints, TNS −1.50 ns (fails); shift mode +0.210 ns | signoff-3 |
| Hold at every corner | ≥ 0 | +0.206 ns at ss, +0.032 ns at tt, +0.024 ns at ff; shift +0.206 ns at ss | signoff-3 |
| Flow against sign-off | within about 5% | slack equal at the 20 worst setup and hold endpoints on route-1; on closure-2 the flow's −0.334 ns equals sign-off's | correlation on route-1, closure-2 |
| Core clock insertion and skew at ss | 3.5 ns, 0.7 ns | 4.763 ns, 2.200 ns on closure-2's extracted final database (fails; 1.794 and 0.796 ns at ff); mean arrival 3.368 ns and skew 2.095 ns at sign-off | clock tree check on closure-2, signoff-3 |
| Lane clock insertion and skew at ss | 3.0 ns, 0.5 ns | 1.932 ns, 0.183 ns worst | clock tree check on closure-2 |
| Port registers from the mean arrival | ≤ 500 ps | 1.032 ns at ss, 3 of 90 over (fails) | signoff-3 |
| Clock-pin slew at tt | ≤ 150 ps | 138 ps | signoff-3 |
| Global routing | no overflow | 209 overflows at two channel mouths (fails); 109 with the wider front gap | closure-1, rc-2 |
| Detailed routing | no violation | 0, 4.27 m of wire, 552,288 vias | closure-2 |
| Slew and capacitance | Liberty and SDC limits | 416 slew and 12 capacitance misses at ss (fails) | signoff-3 |
| Antenna rules | no violation | 814 nets (fails); 110 with one diode a pin, at the cost of setup (−7.418 ns) | signoff-3, rc-2 |
| DRC and LVS of the GDS | clean | clean | signoff-3 |
| Scan shift through all 13 chains | every chain | 13 of 13 chains, 9,791 flip-flops, on closure-2's final netlist | scan-sim-final on closure-2 |
| Gray pointer buses between clocks | spread within 1 ns | 0.848 ns worst (lane0 write, ss) | check-gray-bus on closure-2 |
| No control output unknown after reset | none | none; fails as it must when cfg or a lane reset is never applied | make four-state |
| Bench from random start values | passes | fails 6 ns in on the frozen RTL's assertion (open, pending row random_start) | make random-start |
| Trigger to first drive word | ≤ 9 cycles | 8 | signoff-3 bench |
| Update span | ≤ 1,024 cycles | 1,024 | signoff-3 bench |
| Deskew latency spread over 20 resets | ≤ 1 cycle | 1 | signoff-3 bench |
| Drive samples per 1,000 active cycles | ≥ 4,000 | 4,000 | signoff-3 bench |
| Learning loop, RMS phase error by sweep 30 | ≤ a tenth of the first sweep's | 189 against 6,619 phase LSBs in the reference model with the recommended settings | learning |
| Coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | signoff-3 |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30 and 19 of 20 on the default draw; 26 of 30 on `--seed 3` | signoff-3, mutants |
| Outline | 3,149.16 x 2,102.56 um | held by the floorplan check | closure-1 |
| Final utilization | reported | 47.55% (67,868 cells of 751,210 um² and the SRAMs) | signoff-3 |
| Power and IR drop | drop ≤ 3% | 172.3 mW (estimate), 0.59% | signoff-3 |
| CI time | 20 minutes | 10 minutes 24 seconds on a clean clone of 9801337 | CI |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, plan review, integration notes (reStructuredText) |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the SRAM's simulation model |
| model/ | Python reference model and the generator of tests/cases/ |
| tests/ | own checks' benches (scan shift, four-state) and their cases |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys, OpenROAD and KLayout scripts, one per stage, and the own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table, records, layout pictures and report excerpts |

## Tools

The project needs the machine's EDA tools on PATH: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 and the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS is signed off. The sky130A kit is read from `$PDK_ROOT` and the flow's platform
files from `$FLOW_HOME`.

## Test

```
make ci
```

`make ci` runs the model's self-checks, `signoff run signoff/marlin_sle.toml --only
lock,design,bench,coverage,mutants`, and beside them the flow through global placement with its
checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies,
the floorplan, outline and scan checks with their failing cases, then `signoff run --early` on the
placed database. CI places without timing drive (`CI_PLACEMENT=fast`), since none of its checks
depends on it; the release flow places timing-driven. `.ci/run` installs what is missing and calls
it. A clean clone of commit 9801337 passed it in 10 minutes 24 seconds at 6 threads for each half.

## Flow

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, grid, taps, scan swap, global placement, chain stitching, placement repair |
| `make cts` | clock trees and repair (`flow/cts.tcl`) |
| `make global_route` | global routing with 20 extra iterations against overflow, then antenna jumpers on the guides (repair waits for the ECO round's extracted parasitics) |
| `make detail_route` | detailed routing on met1 to met4 (`flow/detail_route.tcl`; `flow/antenna.tcl` runs no diode round in the release flow) |
| `make eco` | two ECO rounds on the routed database, each on parasitics extracted in its own session (`flow/extract.tcl`, `flow/eco.tcl`): slow clock leaves stepped up (`flow/clock_eco.tcl`), design, setup and hold repair, legalization of new and resized cells only (a site clear of their neighbours), incremental routing of the nets that changed and of those that still miss their slew limit, then one antenna diode at each failing pin (`flow/diodes.tcl`) and those nets routed again; a round that stops on DRT-1231 runs again with the named cell moved; then the routed timing report (`flow/correlate.tcl`) |
| `make finish gds` | filler, the final database, DEF and netlist, then the GDS |
| `make signoff` | every stage to GDS, `signoff run signoff/marlin_sle.toml` in func and shift at every corner, then the own checks |
| `make handoff` | the hand-off views from the final database and their check (doc/integration.rst, "Hand-off views") |

The own checks in `make signoff` are the scan shift simulation of the final netlist
(`tests/scan_shift.py`), a four-state Icarus simulation in which no control output is unknown
after each reset (`tests/four_state.py`), the clock tree check in both modes
(`flow/clock_tree_check.tcl`), the Gray bus check (`flow/gray_bus_check.tcl`) with its failing
case, the final utilization figure, and the bench from random start values (`make random-start`).
Each own check was seen to fail on a bad input: a swapped chain pair, a reset never applied,
limits cut to a tenth, limits cut to a hundredth. The random-start run was seen to fail only on
the RTL before its assertion fix, and keeps no failing case of its own. A miss whose row is in
`signoff/pending` is reported as open; any other miss fails the target. `make signoff
SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`.

Runs repeat at a fixed thread count (`THREADS`, 8 by default). `BUILD` (default
`build/marlin_sle`) is where the stages write; the sign-off configuration reads that folder.

## Open items

`signoff/pending` lists every check that the last sign-off run left open, each with its figure and
run. In short:

- Release 1.0 is not made. rc-1 (commit 9cded6f) stopped on DRT-1231 in its first ECO round. rc-2
  ran to sign-off, but with setup at −7.418 ns and the ECO code changed while it ran (record
  "Release candidates rc-1 and rc-2"). The next release run must start from one commit, with a
  cure for the detours below.
- Global routing and ECO detours: a 60 um front gap with the unwrap unit out of the fence took the
  overflow from 143 to 88 (run gap-1) and 109 in rc-2. What is left sits at the north mouth of the
  c1 to c2 gap, and ECO rounds that route nets through it send them on detours of several
  millimetres (0.875 pF on a net whose ends are 510 um apart in rc-2). `flow/net_detours.py` counts
  192 nets in rc-2 (134 in closure-2) with over 1 mm of extra wire, most of them straight across
  row R2 between repair's long-wire buffers on its two edges. The slew misses, most of the setup
  that each round gives back, and the trunk detours come from these places. In rc-2 the
  unwrap unit also went north of the fence, beyond the 3.6 mm reach from the core clock pin.
- Core clock tree: the trunks are routed round the SRAMs on met3 and met4 (4.763 ns insertion and
  2.200 ns skew at ss on closure-2), and stages at the bends do not help, because the router takes
  the gap crossings round as well (record tree-5). Three port registers sit more than 500 ps from
  the mean; giving them leaves of their own from mids up to 600 um away made them later.
- Antennas: 814 nets on closure-2, side-area ratios on long met3 and met4 runs. One diode at each
  failing pin took that to 178 on closure-2's design (run antenna-1) and to 110 in rc-2, but the
  passes route hundreds of nets again, and some took the detours above. The pins that are left
  need ten diodes or more; a buffer beside each was tried (run antenna-2) but could not be judged.
- The random-start bench run fails on the frozen RTL's assertion; the fix is recorded and waits for
  routing margin.

Known weaknesses, found by the bench and by reading the design:

- Deskew drops one non-marker word a cycle while it searches. A lane whose phase moves by a whole
  cycle within about 100 cycles of a search can leave one extra word queued, and the marker then
  shows a cycle late (spread 2 seen on 3 of 12 seeds of an earlier bench). The bench now moves lane
  phases only while no words are written, and the spread is 1 over 24 seeds.
- Mutant survivors: the default draw catches 29 of 30 (19 of 20 control mutants) and `--seed 3`
  26 of 30 (18 of 20), both over their bars. The survivors change no port, each for a reason read
  from the RTL and listed in the run record "Mutants over three draws"; they are judged equivalent
  by reading, not proved.
- The four-state reset check now fails when a lane reset is never applied (`make four-state` runs
  that case). It still checks only that no control output is unknown, not the values.
- The bench runs from zeros and the mutants from all ones. `make random-start` runs it from random
  start values and stops 6 ns in on the correction-order assertion in `marlin_sle.sv`, which, like
  the SRAM model's assertion before it was fixed, is armed before reset has acted.
- The bench cases' update settings (a smoothing filter) do not make the learning loop converge,
  because the error points are phase while the drive sets the phase step. With the specification's
  recommended settings (a backward-difference filter, γ and α from the tuning slope), the reference
  model's loop on the workload plant stays below a tenth of its first sweep's RMS phase error from
  sweep 15 (189 against 6,619 phase LSBs at sweep 29, run record "Learning loop convergence"), and
  `make model-check` fails when it does not. No bench case runs those settings yet. The register
  ranges cap the loop gain at a quarter of the tuning slope times L/1024.
- The cell count is 56% over the plan's 37,000, mostly in the demodulator's multipliers, the
  update's addend buffer and the flip-flop elastic buffers (run record "First synthesis and the filter size").
- Timing-driven global placement takes about 17 minutes on 8 threads. CI places without timing
  drive and runs the bench beside placement, and took 10 minutes 24 seconds on a clean clone of
  9801337, within its 20-minute aim.
