# Marlin-SLE

Marlin-SLE is the sweep linearization engine of a swept-source laser controller. It takes four
14-bit ADC lanes on their own recovered clocks, aligns them on the sweep marker, demodulates the
reference interferometer into a phase, measures the phase error against the ideal quadratic sweep,
learns a correction profile from sweep to sweep and drives the tuning DAC with four interpolated
16-bit samples per core cycle. It is one flat block, `marlin_sle`, in sky130 (sky130_fd_sc_hd and
eight sky130_sram_2kbyte_1rw1r_32x512_8), at 80 MHz.

![Routed layout of release 1.0](runs/route.png)

**Release 1.0 is commit fa5edb2**, built by run rc-3: one `make signoff` on a clean clone with an
empty build folder, then `make handoff` (record "Release 1.0, run rc-3"). The figures in this README
come from that run unless a row names another. The commits after fa5edb2 up to ffba493 change
records, documents, pending rows and analysis scripts that no build target runs; from c36f917 on
they change the routing stages, which are not yet in a release (below).

The design is **not signed off**. Sign-off on release 1.0 reads SIGNOFF OPEN: 24 checks pass, DRC
and LVS among them, and hold is met at every corner, but four checks are open, each in
`signoff/pending` with its figure: setup −5.951 ns at ss on 110 endpoints, 885 slew and 31
capacitance misses, 111 antenna nets, and three port registers up to 0.996 ns from the mean core_clk
arrival. The core clock tree misses its insertion and skew targets. The flow's router also left
6 shorts on met1 between one net and u_err0's footprint, which the sign-off does not see (Open
items). The picture shows release 1.0's routed layout with the core_clk tree drawn over the cells.

The flow has changed since release 1.0 in its routing stages, and no release has been built from it
yet (record eco-route-1). The shorts came from the ECO round's slow-net step: incremental global
routing keeps a net's guides while its pins stay in their gcells, so the router routed net21856
again inside guides that crossed u_err0. Detailed routing and every ECO routing now stop on any
violation in the router's report. The ECO rounds give fresh global routes (loads off for one
incremental pass, back on for the next) to the nets that still miss their slew limit, to every net
whose guides cross an SRAM and to the nets that a violation names, and their global routing
reserves less of each layer on the routed database. Run eco-2 took that ECO stage (commit 1ed9ffd)
from release 1.0's detailed routing to −2.608 ns of setup at ss on 5 endpoints (TNS −4.35 ns),
+0.3 ps of hold at ff, 601 slew misses, 130 antenna nets and no routing violation, on the flow's
extraction; release 1.0's ECO ended at −5.951 ns on 110 endpoints. Release candidate rc-4, at the
intermediate commit c36f917, was stopped in its first ECO round after run pre-1 had shown that this
commit's flow stops there on 3 shorts across u_err0.

The best timing so far is still run closure-2 (sign-off run signoff-3: setup −0.334 ns on 6
endpoints, 416 slew misses, 814 antenna nets), built in steps over several commits. The release's
ECO rounds put one antenna diode at each failing pin and route those nets again; that takes the
antenna nets from 814 to 111, but the rounds' rerouted nets detour round SRAM row R2, and setup
falls from −0.061 ns after round 0's repair to −5.951 ns at the end (Open items).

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
Run rc-3 is release 1.0 (commit fa5edb2, clean clone, 8 threads); its sign-off is the `signoff run`
inside its `make signoff`, and its own checks ran there too. The column "Best so far" gives a
better figure from another run where there is one: closure-2 is closure-1's routed design after
the ECO stage of commit 07fddc5, and signoff-3 is `signoff run` on it. Figures that rest on the
SRAM's typical-only Liberty view (paths through SRAM pins, power, IR drop) are estimates.

| Target | Limit | Release 1.0 (run rc-3) | Best so far |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, 375 ps uncertainty | ≥ 0 at sign-off | −5.951 ns, 110 endpoints, TNS −155.5 ns (fails); −0.553 ns at tt; shift mode +0.241 ns | −0.334 ns, 6 endpoints (signoff-3); −2.608 ns, 5 endpoints, TNS −4.35 ns on the flow's extraction after the ECO stage of 1ed9ffd (eco-2, not signed off) |
| Hold at every corner | ≥ 0 | +0.257 ns at ss, +0.062 ns at tt, +0.021 ns at ff; the same in shift | |
| Flow against sign-off | within about 5% | flow's −5.951 ns equals sign-off's | slack equal at the 20 worst setup and hold endpoints (correlation on route-1) |
| Core clock insertion and skew at ss | 3.5 ns, 0.7 ns | 4.708 ns, 2.002 ns on the extracted final database (fails; 1.757 ns and 0.704 ns at ff, fails); mean arrival 3.439 ns and skew 1.871 ns at sign-off | at the tree stage on placement parasitics 3.957 ns, 0.965 ns (rc-3's tree database, check run by hand; record reach-1) |
| Lane clock insertion and skew at ss | 3.0 ns, 0.5 ns | 1.954 ns, 0.349 ns worst (lane3) | |
| Port registers from the mean arrival | ≤ 500 ps | 0.996 ns at ss, 3 of 90 over (fails) | 0.925 ns (rc-2) |
| Clock-pin slew at tt | ≤ 150 ps | 185 ps at one pin (fails) | 138 ps (signoff-3) |
| Global routing | no overflow | 88 overflows (fails) | |
| Detailed routing | no violation | 0 after detailed routing; 6 met1 shorts with u_err0's footprint after the last ECO round (fails; not seen by the sign-off) | 0 (closure-2); 0 after the ECO stage of 1ed9ffd, which now stops on any (eco-2) |
| Slew and capacitance | Liberty and SDC limits | 885 slew and 31 capacitance misses at ss (fails) | 416 and 12 (signoff-3) |
| Antenna rules | no violation | 111 nets (fails) | 110 (rc-2) |
| DRC and LVS of the GDS | clean | clean, SRAMs read as black boxes | |
| Scan shift through all 13 chains | every chain | 13 of 13 chains, 9,791 flip-flops, on the final netlist | |
| Gray pointer buses between clocks | spread within 1 ns | 0.895 ns worst (lane1 read, ss) | |
| No control output unknown after reset | none | none; fails as it must when cfg or a lane reset is never applied | |
| Bench from random start values | passes | fails 6 ns in on the frozen RTL's assertion (open, pending row random_start) | |
| Trigger to first drive word | ≤ 9 cycles | 8 | |
| Update span | ≤ 1,024 cycles | 1,024 | |
| Deskew latency spread over 20 resets | ≤ 1 cycle | 1 | |
| Drive samples per 1,000 active cycles | ≥ 4,000 | 4,000 | |
| Learning loop, RMS phase error by sweep 30 | ≤ a tenth of the first sweep's | 189 against 6,619 phase LSBs in the reference model with the recommended settings (run learning, not part of the release run) | |
| Coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30 and 19 of 20 on the default draw; 26 of 30 on `--seed 3` (run mutants) | |
| Outline | 3,149.16 x 2,102.56 um | held by the floorplan check | |
| Final utilization | reported | 47.39% (69,189 cells of 754,726 um² and the SRAMs) | |
| Power and IR drop | drop ≤ 3% | 174.0 mW (estimate), 0.57% | |
| CI time | 20 minutes | 12 minutes 1 second on a clean clone of 1ed9ffd, with an empty HOME and 15 threads of ECO runs beside it | 9 minutes 24 seconds (a6b41b1, quiet machine) |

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
timing-driven. `.ci/run` installs what is missing and calls it. A clean clone of commit 1ed9ffd
passed it in 12 minutes 1 second at 6 threads for each half, with an empty HOME, while two ECO
runs of 7 and 8 threads shared the machine; a clean clone of a6b41b1 had passed in 9 minutes 24
seconds on a quiet machine.

## Flow

| Target | Does |
|---|---|
| `make place` | synthesis, floorplan, grid, taps, scan swap, global placement, chain stitching, placement repair |
| `make cts` | clock trees and repair (`flow/cts.tcl`) |
| `make global_route` | global routing with 20 extra iterations against overflow, then antenna jumpers on the guides (repair waits for the ECO round's extracted parasitics) |
| `make detail_route` | detailed routing on met1 to met4 (`flow/detail_route.tcl`), which stops on any violation in the router's report; `flow/antenna.tcl` runs no diode round in the release flow |
| `make eco` | two ECO rounds and a sizing round on the routed database, each on parasitics extracted in its own session (`flow/extract.tcl`, `flow/eco.tcl`): slow clock leaves stepped up (`flow/clock_eco.tcl`), design, setup and hold repair, legalization of new and resized cells only (a site clear of their neighbours), incremental routing of the nets that changed, then one antenna diode at each failing pin (`flow/diodes.tcl`) and those nets routed again; each routing reads the router's report, routes the nets that it names and their neighbours again where it lists violations, and stops if any remain (`flow/reroute.tcl`); a round that stops on DRT-1231 runs again with the named cells moved; the sizing round repairs setup by sizing cells up only and routes again the nets whose pins moved (record eco-sizing-1); then the routed timing report (`flow/correlate.tcl`) |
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

- Release 1.0 is not signed off (record "Release 1.0, run rc-3"). Its first ECO round repaired
  setup to −0.061 ns, and after that round's routing and antenna pass round 1 found −29.632 ns;
  round 1 repaired to −7.420 ns and ended at −5.951 ns. The rerouted nets detour round SRAM row R2
  (runs split-1 and eco-route-1). The flow at commit 1ed9ffd routes those nets afresh and reserves
  less in the ECO's global routing: from the same detailed routing, run eco-2 found −14.374 ns
  after round 0, repaired to −0.529 ns in round 1 and ended at −2.608 ns on 5 endpoints. Its worst
  path runs through a clkbuf_1 that round 1's repair added and whose net no later repair saw
  (0.494 pF at 9.0 ns of slew); its hold margin at ff is 0.3 ps, and 130 nets break an antenna
  rule. A release from this flow is the next step.
- Routing shorts: release 1.0's layout has 6 met1 shorts between net21856 and u_err0's macro,
  inside the SRAM's south-west corner (x 948.7 to 981.5 um, y 784.0 to 830.2 um); one of them lies
  on the macro's drawn met1 in the kit's GDS. The layout must not be used. The flow now stops on any
  violation in the router's report (`make test-route-check` shows the check rejecting release 1.0's
  report). The sign-off's routing check read 0 shorts on release 1.0 and its DRC reads the SRAM as
  a black box, so the flow's stop stands in for it (pending row routing_macro_shorts, a 'tool:'
  row).
- Detours across SRAM row R2: 210 nets in release 1.0 carry more than 1 mm of wire beyond what
  their pins need (`flow/net_detours.py`; up to 9 mm for pins 425 um apart). Global placement
  puts 192 nets straight across the row (`flow/row_crossings.py`), whose routes must go round
  through the column gaps, and global routing already gives 80 nets guides that reach more than
  1 mm beyond their pins (`flow/guide_detours.py`). The slew misses, the setup misses and the antenna ratios come from
  these nets. Three cures were tried to global routing and not adopted (records reach-1 and
  update-1): u_unwrap in a fence of its own within the core clock's reach (142 crossings, but
  1,214 overflows at the c1 to c2 gap, and 108 with that gap widened to 90 um, with setup 1.5 ns
  worse); and the update held in channel B (42 crossings, 62,970 overflows, since its nets to
  channel A's units then all cross the row). The update's cells have to be split between the
  channels by their connections.
- Global routing: 88 overflows in release 1.0, most at channel B's mouth beside the front end's
  fence and at the north mouth of the c1 to c2 gap.
- Core clock tree: 4.708 ns insertion and 2.002 ns skew at ss on release 1.0's extracted final
  database, against 3.957 ns and 0.965 ns at the tree stage; the trunks are routed round the
  SRAMs on met3 and met4, and stages at the bends do not help (record tree-5). u_unwrap lies
  beyond the 3.6 mm reach from the core clock pin (390 cells in release 1.0's placement,
  `flow/reach_count.py`). Three port registers sit more than 500 ps from the mean; giving them
  leaves of their own from mids up to 600 um away made them later.
- Antennas: 111 nets in release 1.0, 814 on closure-2 (side-area ratios on long met3 and met4
  runs). The pins that are left need ten diodes or more; a buffer beside each was tried (run
  antenna-2) but could not be judged.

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
