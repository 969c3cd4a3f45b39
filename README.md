# Marlin-SLE

Marlin-SLE is the sweep linearization engine of a swept-source laser controller. It takes four
14-bit ADC lanes on their own recovered clocks, aligns them on the sweep marker, demodulates the
reference interferometer into a phase, measures the phase error against the ideal quadratic sweep,
learns a correction profile from sweep to sweep and drives the tuning DAC with four interpolated
16-bit samples per core cycle. It is one flat block, `marlin_sle`, in sky130 (sky130_fd_sc_hd and
eight sky130_sram_2kbyte_1rw1r_32x512_8), at 80 MHz.

![Routed layout of release 1.2](runs/rc-10/route.png)

**Release 1.2 is commit f9bb347**, built by run rc-10: one `make signoff THREADS=12
SIGNOFF_FLAGS=--record` on a clean clone with an empty build folder, then `make handoff` (record
"Release 1.2, run rc-10"). Its sign-off reads **SIGNOFF PASS** in func and shift at every corner:
28 checks passed, none failed, and lock, frozen, rebuilt, levels, faults and record were not
applicable. `runs/signoff.csv` was written by that run. `signoff run --release` on the same build
then read SIGNOFF PASS too, with 29 checks passed (record, which compares runs/signoff.csv, among
them). The figures in this README come from it
unless a row names another run.

- Setup at ss is met by +0.018 ns, hold at ff by +0.027 ns, both on the SRAM's typical-only view,
  so neither margin covers that view's error. Shift mode has +0.513 ns of setup at ss.
- Electrical passes with no slew or capacitance miss, antenna with no net, DRC and LVS clean (the
  SRAMs read as black boxes), and the clocks check passes with the port registers 0.330 ns from the
  mean core_clk arrival at ss.
- The own checks after the sign-off found no miss outside `signoff/pending`. The own clock tree
  check misses its core_clk targets at ss, 3.967 ns of insertion and 1.362 ns of skew against 3.5
  and 0.7 ns. That item stays open as the pending row clock_tree_targets; the lane clocks meet
  theirs.

Against release 1.1 (commit f844f21, run rc-6), release 1.2 changes only the ECO stage. Buffered
pieces are routed in corridors over their old wire (record eco-corridor-1). The sizing rounds step
up the drivers of nets that still miss a limit, and a second buffering and sizing round follows
(record eco-upsize-1). The last two rounds read the SRAM's output capacitance limits 2 fF lower
(record eco-capmargin-1). OpenSTA's violator filter drops capacitance misses under 1 fF, which had
left run rc-9 with one SRAM pin 0.61 fF over at sign-off. Release 1.1 (run rc-6) met timing but
failed electrical (625 slew and 23 capacitance misses), antenna (137 nets) and clocks. Release 1.0
(commit fa5edb2, run rc-3) has 6 met1 shorts with u_err0 and must not be used.

## RTL freeze

The RTL is frozen at commit aad4079 (run record "RTL freeze"). The first full pass called for no
RTL change: every miss it found lies in the clock tree, routing or the flow, not in the logic. The
outline that 45% starting utilization gives for the frozen netlist is now fixed:

| Item | Value |
|---|---|
| Die | 3,149.16 x 2,102.56 um, 6,621,298 um² |
| Core | (10.12, 10.88) to (3,139.04, 2,091.68) um, 3,128.92 x 2,080.80 um |
| Utilization at the floorplan | 45.00% (cells after scan 601,482 um², SRAMs 2,276,308 um²) |

A later RTL change needs a reason from a report, a review or a failing test, and names it. Two
changes since touch only assertions, and the synthesized netlist stays the frozen one byte for byte
(run record "RTL freeze"). The SRAM model's same-word check and the top level's write-after-read
check wait for the first core edge in reset, so the bench can start from random values (`make
random-start`). The top level's check does so in simulation alone, because its first form changed
the synthesized netlist by 27 cells.

## Targets and results

Figures name the run that made them; the runs are in `runs/runs.rst` and their records beside it.
Run rc-10 is release 1.2 (commit f9bb347, clean clone, 12 threads); its sign-off is the `signoff run`
inside its `make signoff`, and its own checks ran there too. Run rc-6 is release 1.1. The column
"Before" gives release 1.0 (run rc-3) or a better figure from another run. Figures that rest on the
SRAM's typical-only Liberty view (paths through SRAM pins, power, IR drop) are estimates.

| Target | Limit | Release 1.2 (run rc-10) | Release 1.1 (run rc-6) | Before |
|---|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, 375 ps uncertainty | ≥ 0 at sign-off | +0.018 ns (u_update/history_low5_q to hist_wdata[11]); +2.753 ns at tt, +3.731 ns at ff; shift mode +0.513 ns at ss | +0.012 ns (u_regport/req_addr[0] to rdata_hold_q[12]); +2.651 ns at tt, +3.701 ns at ff; shift mode +0.439 ns at ss | −5.951 ns on 110 endpoints (rc-3); −0.334 ns (signoff-3) |
| Hold at every corner | ≥ 0 | +0.229 ns at ss, +0.074 ns at tt, +0.027 ns at ff; +0.294, +0.093 and +0.027 ns in shift | +0.298 ns at ss, +0.090 ns at tt, +0.004 ns at ff; the same in shift | +0.021 ns at ff (rc-3) |
| Flow against sign-off | within about 5% | flow's +0.018 ns and +0.027 ns equal sign-off's | flow's +0.012 ns and +0.004 ns equal sign-off's |  |
| Core clock insertion and skew at ss | 3.5 ns, 0.7 ns | 3.967 ns, 1.362 ns on the extracted final database (fails, pending; 1.488 ns and 0.467 ns at ff); mean arrival 3.336 ns and skew 1.120 ns at sign-off | 4.570 ns, 1.871 ns on the extracted final database (fails; 1.721 ns and 0.670 ns at ff); mean arrival 3.413 ns and skew 1.765 ns at sign-off | 4.708 ns, 2.002 ns (rc-3); 3.957 ns, 0.965 ns at the tree stage on placement parasitics (record reach-1) |
| Lane clock insertion and skew at ss | 3.0 ns, 0.5 ns | 1.960 ns, 0.244 ns worst (lane3) | 1.977 ns, 0.355 ns worst (lane3) | 1.954 ns, 0.349 ns (rc-3) |
| Port registers from the mean arrival | ≤ 500 ps | 0.330 ns at ss, none over | 0.873 ns at ss, 3 of 90 over (fails); passes at tt and ff | 0.996 ns (rc-3) |
| Clock-pin slew at tt | ≤ 150 ps | 142 ps worst | 184 ps at one pin (fails) | 138 ps (signoff-3) |
| Global routing | no overflow | 104 overflows (fails); detailed routing clears them | 109 overflows (fails) | 88 (rc-3) |
| Detailed routing | no violation | 0 after detailed routing and after every ECO routing | 0 after detailed routing and after every ECO routing | 6 met1 shorts with u_err0 after the last ECO round (rc-3) |
| Slew and capacitance | Liberty and SDC limits | none at any corner in either mode (19 of 19 items) | 625 slew and 23 capacitance misses at ss (fails) | 885 and 31 (rc-3); 416 and 12 (signoff-3) |
| Antenna rules | no violation | none | 137 nets (fails) | 111 (rc-3) |
| DRC and LVS of the GDS | clean | clean, SRAMs read as black boxes | clean, SRAMs read as black boxes |  |
| Scan shift through all 13 chains | every chain | 13 of 13 chains, 9,791 flip-flops, on the final netlist | 13 of 13 chains, 9,791 flip-flops, on the final netlist |  |
| Gray pointer buses between clocks | spread within 1 ns | 0.935 ns worst (lane1 read, ss) | 0.905 ns worst (lane1 read, ss) | 0.895 ns (rc-3) |
| No control output unknown after reset | none | none | none; fails as it must when cfg or a lane reset is never applied |  |
| Bench from random start values | passes | passes at seed 1 (resets and workload) | passes at seed 1 (resets and workload) | fails 6 ns in (rc-3) |
| Trigger to first drive word | ≤ 9 cycles | 8 | 8 |  |
| Update span | ≤ 1,024 cycles | 1,024 | 1,024 |  |
| Deskew latency spread over 20 resets | ≤ 1 cycle | 1 | 1 |  |
| Drive samples per 1,000 active cycles | ≥ 4,000 | 4,000 | 4,000 |  |
| Learning loop, RMS phase error by sweep 30 | ≤ a tenth of the first sweep's | passes (bench case converge) | 189 against 6,619 phase LSBs (bench case converge, which the RTL and both netlists match bit for bit) |  |
| Coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | 100% of lines, 98.9% of branches |  |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30 and 19 of 20 on the default draw | 29 of 30 and 19 of 20 on the default draw; 26 of 30 on `--seed 3` (run mutants) |  |
| Outline | 3,149.16 x 2,102.56 um | held by the floorplan check | held by the floorplan check |  |
| Final utilization | reported | 47.57% (70,080 cells of 766,087 um² and the SRAMs) | 47.38% (69,270 cells of 753,813 um² and the SRAMs) | 47.39% (rc-3) |
| Power and IR drop | drop ≤ 3% | 173.1 mW (estimate), 0.56% | 173.2 mW (estimate), 0.56% | 174.0 mW, 0.57% (rc-3) |
| CI time | 20 minutes | 12 minutes 23 seconds on a clean clone of 20a8afe, with an empty HOME, beside a sign-off run; 9 minutes 9 seconds (f93ea30) beside the release run rc-10 | 9 minutes 21 seconds on a clean clone of cac9238, with an empty HOME on a quiet machine | 9 minutes 24 seconds (a6b41b1, quiet machine) |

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
the floorplan, outline and scan checks with their failing cases, the routing-report check (`make
test-route-check`: it must reject release 1.0's last ECO report with its 6 shorts and a missing
report, and pass an empty one), then `signoff run --early` on the placed database. CI places without
timing drive (`CI_PLACEMENT=fast`), since none of its checks depends on it; the release flow places
timing-driven. `.ci/run` installs what is missing and calls it. A clean clone of commit cac9238
passed it in 9 minutes 21 seconds at 6 threads for each half, with an empty HOME, on a quiet
machine, and one of 00cc0fd in 10 minutes 40 seconds while a sign-off run shared the machine. A clean
clone of f93ea30 passed in 9 minutes 9 seconds beside run rc-10, and the last, of 20a8afe, in 12
minutes 23 seconds beside a sign-off run of release 1.2's build.

## Flow

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, grid, taps, scan swap, global placement, chain stitching (each core chain starts and ends at the flip-flops beside its scan pins), output registers more than 300 um from their pins moved beside them, placement repair |
| `make cts` | clock trees and repair (`flow/cts.tcl`); registers that the tree builder hangs on an inner net of a lane or cfg_clk tree move to the nearest leaf buffer |
| `make global_route` | global routing with 20 extra iterations against overflow, then antenna jumpers on the guides (repair waits for the ECO round's extracted parasitics) |
| `make detail_route` | detailed routing on met1 to met4 (`flow/detail_route.tcl`), which stops on any violation in the router's report; `flow/antenna.tcl` runs no diode round in the release flow |
| `make eco` | two ECO rounds, then twice a buffering round and a sizing round, on the routed database, each on parasitics extracted in its own session (`flow/extract.tcl`, `flow/eco.tcl`): slow clock leaves stepped up (`flow/clock_eco.tcl`), design, setup and hold repair, legalization of new and resized cells only (a site clear of their neighbours), incremental routing of the nets that changed, then one antenna diode at each failing pin (`flow/diodes.tcl`) and those nets routed again; each routing reads the router's report, routes the nets that it names and their neighbours again where it lists violations, and stops if any remain (`flow/reroute.tcl`); a round that stops on DRT-1231 runs again with the named cells moved; the sizing round repairs setup by sizing cells up only and routes again the nets whose pins moved (record eco-sizing-1); the buffering round, before it, puts a buf_8 on the routed wire of each net with a slew, capacitance or antenna miss and at least 0.5 ns of setup slack wherever more than 800 um of wire hangs below one driver (`flow/route_buffers.py`, `flow/route_buffers.tcl`, record eco-buffer-1), and each piece is then routed in a corridor of guides over its part of the old wire in place of its global route (record eco-corridor-1); the buffering and sizing rounds run twice, the sizing rounds step up the drivers of nets that still miss a slew or capacitance limit, and the second buffering round takes every net that still misses, whatever its slack, and puts a buffer at the driver of a short one (record eco-upsize-1); the second buffering round and the sizing round after it read the SRAM's output capacitance limits 2 fF lower, since OpenSTA's violator filter drops capacitance misses under 1 fF (record eco-capmargin-1); the sizing round also repairs hold; then the routed timing report (`flow/correlate.tcl`) |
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

`signoff/pending` lists what the last sign-off run left open, each with its figure and run. Release
1.2's sign-off left no check open; the two rows left are the project's own. In short:

- Core clock tree: 3.967 ns insertion and 1.362 ns skew at ss on release 1.2's extracted final
  database (3.970 ns and 1.318 ns in rc-7, 4.570 ns and 1.871 ns in release 1.1), against 3.5 ns and
  0.7 ns; pending row clock_tree_targets. The trunks are routed round the SRAMs on met3 and met4,
  and stages at the bends do not help (record tree-5). u_unwrap lies beyond the 3.6 mm reach from
  the core clock pin (390 cells in release 1.0's placement, `flow/reach_count.py`). The sign-off's
  clocks check (port registers, clock-pin slew) passes.
- Margins: setup at ss +0.018 ns and hold at ff +0.027 ns, both on the SRAM's typical-only view.
  The least capacitance slack on an SRAM output is about 1 fF (+1.03 fF at u_corr_odd's dout0[5]
  by the flow's extraction, run eco-capmargin-1), and the least slew slack 0.2 ps
  (u_regs/_2014_/Y); the sign-off found no miss.
- The capture flops of the SRAMs' port-1 reads still lie across SRAM row R2 from their pins (225
  SRAM capture flops more than 100 um from their pins at rc-7's global placement; moving them raised
  global-route overflow, runs capture-1 and capture-2). The route corridors keep the buffered pieces
  of those nets on their old wire (record eco-corridor-1).
- Detours across SRAM row R2: 4 nets in release 1.2 carry more than 1 mm of wire beyond what their
  pins need (`flow/net_detours.py`, runs/rc-10/detours.txt), against 54 in rc-7 and 128 in release
  1.1. Global placement puts 192 nets straight across the row (`flow/row_crossings.py`), most of
  them from the 8:1 table-read multiplexer, whose mux4 cells take words from both channels (record
  eco-buffer-1). A register per side of the row took that to 74, but the placer put the channel-B
  register at the c1 to c2 gap's north mouth and global routing overflowed at 2,123 places, so the
  RTL change was taken back (record "RTL freeze"). Held in their channels while global placement
  ran, the three registers gave 77 crossings and 100 overflows (run rtl-table-2), but that run's
  first ECO round stopped on 8 routing violations it could not clear.
- ECO round 0's rerouting takes setup from +0.043 ns to −10.722 ns in rc-7, rc-9 and rc-10 (round 1
  recovers it): wire25053, a clkbuf_1 from design repair, drives 0.919 pF once routed. Not changed.
- Global routing: 104 overflows in release 1.2 (the same in rc-7 and rc-9), 109 in release 1.1,
  most at channel B's mouth beside the front end's fence and at the north mouth of the c1 to c2 gap.
  Detailed routing ends with no violation.
- Sign-off's routing check does not see shorts with an SRAM's obstruction: it read 0 on release
  1.0's database, whose router report lists 6 met1 shorts with u_err0, again with signoff 1.6d
  (runs routing-retry-1 to routing-retry-4), and its DRC reads the SRAM as a black box. The flow's stop on any
  violation in the router's report stands in for it (`make test-route-check` shows the check
  rejecting release 1.0's report; pending row routing_macro_shorts, a 'tool:' row).
- Repeatability: rc-6's clock tree stage gave a different database from rc-5's and rc-3's, from the
  same placement and unchanged settings (one more instance mirrored at legalization), and global
  routing then had 109 overflows against 88. The cause was not found.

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
- The bench runs from zeros and the mutants from all ones. `make random-start` runs the resets and
  workload cases from random start values at one seed (seeds 1 and 4 were run by hand), not the
  whole bench.
- The bench cases' update settings (a smoothing filter) do not make the learning loop converge,
  because the error points are phase while the drive sets the phase step. With the specification's
  recommended settings (a backward-difference filter, γ and α from the tuning slope), the reference
  model's loop on the workload plant stays below a tenth of its first sweep's RMS phase error from
  sweep 15 (189 against 6,619 phase LSBs at sweep 29, run record "Learning loop convergence"), and
  `make model-check` fails when it does not. The bench case `converge` runs those settings on the
  workload plant for 30 sweeps, and in `make bench` the RTL matched the model bit for bit in a run
  of 2.4 s. `make model-check` fails the case unless the RMS of its last sweep is at most a tenth of
  its first (same record). The register ranges cap the loop gain at a quarter of the tuning slope
  times L/1024.
- The cell count is 56% over the plan's 37,000, mostly in the demodulator's multipliers, the
  update's addend buffer and the flip-flop elastic buffers (run record "First synthesis and the filter size").
- Timing-driven global placement takes about 20 minutes on 8 threads (1,207 s in release 1.0). CI
  places without timing drive and runs the bench beside placement.
