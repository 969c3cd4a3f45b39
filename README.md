# Marlin-SLE

Marlin-SLE is the sweep linearization engine of a swept-source laser controller. It aligns four
14-bit ADC lanes, each on its own recovered clock, on the sweep marker, measures the reference
interferometer's phase error against the ideal quadratic sweep, learns a correction profile from
sweep to sweep and drives the tuning DAC with four interpolated 16-bit samples per core cycle. It is
one flat block, `marlin_sle`, in sky130 (sky130_fd_sc_hd and eight
sky130_sram_2kbyte_1rw1r_32x512_8) at 80 MHz.

![Routed layout of release 1.2](runs/rc-10/route.png)

## Release 1.2

Release 1.2 is signed off. It is commit f9bb347, built by run rc-10 with one `make signoff
THREADS=12 SIGNOFF_FLAGS=--record` on a clean clone with an empty build folder, then `make handoff`
(record "Release 1.2, run rc-10"). Its sign-off reads **SIGNOFF PASS** in func and shift at every
corner, with 28 checks passed and none failed (lock, frozen, rebuilt, levels, faults and record were
not applicable), and the own checks found no miss outside `signoff/pending`. The run wrote
`runs/signoff.csv`. `signoff run --release` on the same build then read SIGNOFF PASS with 29 checks
passed, record (which compares `runs/signoff.csv`) among them.

Releases 1.1 (commit f844f21, run rc-6) and 1.0 (commit fa5edb2, run rc-3) did not sign off, and
release 1.0 must not be used.

## Targets and results

Figures come from run rc-10 unless a cell names another run. The runs are listed in `runs/runs.rst`
and recorded beside it. The last column gives release 1.0 (run rc-3) or a better figure from
another run. Core clock figures are the own check's on the extracted final database. Figures that
rest on the SRAM's typical-only Liberty view (paths through SRAM pins, power, IR drop) are
estimates, so the setup and hold margins do not cover that view's error.

| Target | Limit | Release 1.2 (rc-10) | Release 1.1 (rc-6) | Before |
|---|---|---|---|---|
| Setup at ss, 5% OCV, 375 ps uncertainty | ≥ 0 | +0.018 ns (tt +2.753, ff +3.731), shift +0.513 | +0.012 ns (tt +2.651, ff +3.701), shift +0.439 | −5.951 ns on 110 endpoints (rc-3), −0.334 ns (signoff-3) |
| Hold at every corner | ≥ 0 | ss +0.229, tt +0.074, ff +0.027 ns, shift +0.294, +0.093, +0.027 | ss +0.298, tt +0.090, ff +0.004 ns, the same in shift | ff +0.021 ns (rc-3) |
| Flow against sign-off | within about 5% | equal (+0.018, +0.027 ns) | equal (+0.012, +0.004 ns) | |
| Core clock insertion and skew at ss | 3.5, 0.7 ns | 3.967, 1.362 ns (fails, pending), ff 1.488, 0.467, sign-off mean 3.336, skew 1.120 | 4.570, 1.871 ns (fails), ff 1.721, 0.670, sign-off mean 3.413, skew 1.765 | 4.708, 2.002 ns (rc-3), 3.957, 0.965 ns at the tree stage on placement parasitics (reach-1) |
| Lane clock insertion and skew at ss | 3.0, 0.5 ns | 1.960, 0.244 ns (lane3) | 1.977, 0.355 ns (lane3) | 1.954, 0.349 ns (rc-3) |
| Port registers from the mean arrival | ≤ 500 ps | 0.330 ns at ss | 0.873 ns at ss, 3 of 90 over (fails), passes at tt and ff | 0.996 ns (rc-3) |
| Clock-pin slew at tt | ≤ 150 ps | 142 ps | 184 ps at one pin (fails) | 138 ps (signoff-3) |
| Global routing | no overflow | 104 (fails, detailed routing clears them) | 109 (fails) | 88 (rc-3) |
| Detailed routing | no violation | 0 after every routing, ECO included | the same | 6 met1 shorts with u_err0 after the last ECO round (rc-3) |
| Slew and capacitance | Liberty and SDC | none in either mode at any corner (19 of 19 items) | 625 slew, 23 capacitance at ss (fails) | 885, 31 (rc-3), 416, 12 (signoff-3) |
| Antenna | no violation | none | 137 nets (fails) | 111 (rc-3) |
| DRC and LVS of the GDS | clean | clean, SRAMs as black boxes | the same | |
| Scan shift through 13 chains | every chain | 13 of 13, 9,791 flip-flops, final netlist | the same | |
| Gray pointer bus spread | ≤ 1 ns | 0.935 ns (lane1 read, ss) | 0.905 ns (lane1 read, ss) | 0.895 ns (rc-3) |
| Control output unknown after reset | none | none | none, and fails as it must without the cfg or a lane reset | |
| Bench from random start values | passes | passes at seed 1 (resets, workload) | the same | fails 6 ns in (rc-3) |
| Trigger to first drive word | ≤ 9 cycles | 8 | 8 | |
| Update span | ≤ 1,024 cycles | 1,024 | 1,024 | |
| Deskew latency spread, 20 resets | ≤ 1 cycle | 1 | 1 | |
| Drive samples per 1,000 active cycles | ≥ 4,000 | 4,000 | 4,000 | |
| RMS phase error by sweep 30 | ≤ a tenth of sweep 1's | passes (case converge) | 189 against 6,619 phase LSBs (case converge, matched bit for bit by the RTL and both netlists) | |
| Coverage | 90% of lines and branches | 100% lines, 98.9% branches | the same | |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 (default draw) | the same, and 26 of 30 at `--seed 3` (run mutants) | |
| Outline | 3,149.16 x 2,102.56 um | held (floorplan check) | the same | |
| Final utilization | reported | 47.57% (70,080 cells, 766,087 um², and the SRAMs) | 47.38% (69,270 cells, 753,813 um²) | 47.39% (rc-3) |
| Power and IR drop | drop ≤ 3% | 173.1 mW (estimate), 0.56% | 173.2 mW (estimate), 0.56% | 174.0 mW, 0.57% (rc-3) |
| CI time | 20 minutes | 14 min 3 s (clean clone of 855b0fa, beside rc-14's ECO stage); 11 min 57 s for 2a9774a | 9 min 21 s (clean clone of cac9238, quiet machine) | 9 min 24 s (a6b41b1, quiet machine) |

## Open items

Release 1.2's sign-off left no check open. `signoff/pending` keeps four rows, each with its figure
and run, and all are the project's own.

- On release 1.2 the core clock tree misses its targets at ss with 3.967 ns of insertion and
  1.362 ns of skew against 3.5 and 0.7 ns, because its trunks are routed round the SRAMs (row
  clock_tree_targets). The lane clocks meet theirs, and the sign-off's clocks check passes.
- The flow on main builds the second revision of the core tree in two passes, with the tree's nets
  routed and fixed ahead of the signal nets, and global routing ends with no overflow. On run
  rc-14's routed database, before the ECO stage, the tree reads 3.454 ns and 0.570 ns at ss and
  1.328 ns and 0.210 ns at ff, within the targets (records two-1 and rc-14). Run rc-14, a release candidate at commit
  1fde188, had reached ECO round 4 of 6 at the session's end, with setup at +0.138 ns at ss and
  hold at +0.026 ns at ff on that round's input and 30 slew misses left. Now that the ECO reads
  every net's parasitics, round 0's rerouting takes setup from +0.098 ns to −6.269 ns, and three
  rounds win it back. The worst path runs through
  net21908, whose pins lie 471 um apart on either side of SRAM u_err0: detailed routing gave it
  2,283 um of wire, and round 0's antenna diode and reroute 7,571 um (record rc-14). Such nets
  across the SRAM rows (192 after global placement in rc-7) are the next work. No sign-off was reached,
  so release 1.2 (f9bb347) stays the signed-off commit.
- Once routed, core sinks move by up to +0.204 ns at ss from their tree-stage arrival, against
  0.1 ns (row sink_shift; ff meets it), and the tree stage's skew is 0.500 ns at ss against the
  0.45 ns that the plan allows there. The tree stage's clock RC was fitted to readings that left
  the leaf pins out (record two-1).
- One port buffer's 79 um net to its trunk inverters has 14.5% more wire than its Manhattan
  length, against 10% (row trunk_length); the trunks are within 5.3%.
- Until commit 2a9774a the flow read the parasitics of a database that had passed through the
  clock route's DEF without the nets whose names hold '/', and left the supply rules behind, so
  that run rc-12 failed sign-off on its grid, slew, capacitance and timing (record rc-12). Both
  are fixed, and each read of parasitics now fails if a routed net with loads is left bare.
- The sign-off's routing check does not see shorts with an SRAM's obstruction. This is a fault of
  the `signoff` command, listed as the 'tool:' row routing_macro_shorts. It read none of release
  1.0's 6 shorts (runs rc-3 and routing-retry-1 to routing-retry-4), so the flow stops on any
  violation in the router's own report instead (`make test-route-check`). signoff is still 1.6d,
  and release 1.0's database is gone, so the row was not tried again.
- Release 1.2's margins are thin for setup (+0.018 ns), hold (+0.027 ns), slew (0.2 ps) and the
  capacitance at an SRAM output (about 1 fF, run eco-capmargin-1).
- The clock tree and placement stages repeat exactly at a fixed thread count (record repeat-1).

Each item in detail, the known weaknesses and the flow's stages, ECO rounds, CI and RTL freeze are
described in [doc/flow.rst](doc/flow.rst).

## Tools

The project needs these tools on PATH: Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and the `signoff` command. `signoff` is the project's sign-off, and only
its SIGNOFF PASS counts as signed off. The sky130A kit is read from `$PDK_ROOT` and the flow's
platform files from `$FLOW_HOME`.

## Test

```
make ci
```

`.ci/run` installs what is missing and calls `make ci`, which runs the model's self-checks,
`signoff run signoff/marlin_sle.toml --only lock,design,bench,coverage,mutants` and the flow through
global placement with its checks, then `signoff run --early` on the placed database.
