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

Release 1.2 has four RTL faults that main repairs (commit bfb28ba; flow notes, section RTL
freeze): a register request raised in the first cfg_clk edges of a core reset is acknowledged and
lost; a stop and start after a pass that ended before step 0 lose the next run's first pass and set
UPDATE_LATE; and a core or cfg reset asserted in mid-cycle can write a wrong SRAM word or carry out
a register request that mixes two. **Main's RTL is not signed off**, so release 1.2 (commit
f9bb347) stays the last signed-off layout, and it keeps these four faults. Main's release
candidates: rc-17 stopped in detailed routing on one violation at an SRAM pin (record rc-17); rc-18
read **SIGNOFF FAIL** (record rc-18), setup −0.557 ns at ss through a clear arc from the sampled
core reset and 1,474 slew misses at the clock gates' test_mode pins; rc-19, a clean clone of
commit 9b7a44e with a fix for each, was still in its ECO stage's first round when the
session's landing time came, and did not finish (record rc-19); rc-21 and rc-21b, with the repair
moved to global routing, stopped in detailed routing (record rc-21).

The flow on main, with the second revision of the core tree, reached SIGNOFF PASS on the frozen RTL
in run rc-15 (record rc-15), in 4 h 10 min with its own checks. That run is no release, since its
RTL has the four faults, and its own scan shift simulation failed on a fault of the check's chain
tracer, fixed in commit 383b00e, after which the same netlist passes.

Releases 1.1 (commit f844f21, run rc-6) and 1.0 (commit fa5edb2, run rc-3) did not sign off, and
release 1.0 must not be used.

## Targets and results

Figures come from release 1.2 (run rc-10) and from run rc-15, the flow on main with the frozen RTL,
unless a cell names another run. The runs are listed in `runs/runs.rst` and recorded beside it. The
last column gives release 1.0 (run rc-3) or a better figure from another run. Core clock and
Gray-bus figures are the own checks' on the extracted final database; "early/late" is the latest
late less the earliest early arrival with common clock path pessimism removed, and "late only" the
spread of late arrivals, which release 1.2's checks measured. Figures that rest on the SRAM's
typical-only Liberty view (paths through SRAM pins, power, IR drop) are estimates, so the setup and
hold margins do not cover that view's error.

| Target | Limit | Release 1.2 (rc-10) | Main's flow, frozen RTL (rc-15) | Before |
|---|---|---|---|---|
| Setup at ss, 5% OCV, 375 ps uncertainty | ≥ 0 | +0.018 ns (tt +2.753, ff +3.731), shift +0.513 | +0.063 ns (tt +3.036, ff +3.915), shift +0.480 | −5.951 ns on 110 endpoints (rc-3) |
| Hold at every corner | ≥ 0 | ss +0.229, tt +0.074, ff +0.027 ns, shift +0.294, +0.093, +0.027 | ss +0.306, tt +0.103, ff +0.027 ns, the same in shift | ff +0.021 ns (rc-3) |
| Flow against sign-off | within about 5% | equal (+0.018, +0.027 ns) | equal (+0.063, +0.027 ns) | |
| Core clock insertion and skew at ss | 3.5, 0.7 ns | 3.967, 1.362 ns late only (fails, pending) | 3.707 ns, 1.072 ns early/late, 0.795 late only (fails, pending); ff 1.422, 0.398 | 3.321, 0.500 ns late only at the tree stage (rc-15) |
| Lane clock insertion and skew at ss | 3.0, 0.5 ns | 1.960, 0.244 ns late only (lane3) | 1.912, 0.307 ns early/late (lane3) | 1.954, 0.349 ns (rc-3) |
| Port registers from the mean arrival | ≤ 500 ps | 0.330 ns at ss | 0.165 ns at ss | 0.996 ns (rc-3) |
| Clock-pin slew at tt | ≤ 150 ps | 142 ps | 109 ps | 184 ps (rc-6) |
| Global routing | no overflow | 104 (fails, detailed routing clears them) | 0 | 88 (rc-3) |
| Detailed routing | no violation | 0 after every routing, ECO included | the same | 6 met1 shorts with u_err0 (rc-3); 1 at an SRAM pin on the repaired RTL (rc-17) |
| Slew and capacitance | Liberty and SDC | none in either mode at any corner (19 of 19 items) | the same | 885, 31 (rc-3) |
| Antenna | no violation | none | none | 111 (rc-3) |
| DRC and LVS of the GDS | clean | clean, SRAMs as black boxes | the same | |
| Scan shift through 13 chains | every chain | 13 of 13, 9,791 flip-flops, final netlist | 13 of 13 with the tracer fixed (commit 383b00e) | |
| Gray pointer bus spread | ≤ 1 ns | not measured early/late | 1.072 ns early/late (lane1 read, ss; fails, pending), 0.825 late only | |
| Control output unknown after reset | none | none | none | |
| Register port: take and req_done change only at their clock's edges (own watch, `make transfer-enables`) | every bench run | not run (watch added later) | not run | fails on the frozen RTL (commit 18c2e47) in cases cfg_reset_at_take and core_reset_at_serve; main's RTL passed 10 of 10 runs |
| Bench from random start values | passes | passes at seed 1 (resets, workload) | the same | fails 6 ns in (rc-3) |
| Trigger to first drive word | ≤ 9 cycles | 8 | 8 | |
| Update span | ≤ 1,024 cycles | 1,024 | 1,024 | |
| Deskew latency spread, 20 resets | ≤ 1 cycle | 1 | 1 | |
| Drive samples per 1,000 active cycles | ≥ 4,000 | 4,000 | 4,000 | |
| RMS phase error by sweep 30 | ≤ a tenth of sweep 1's | passes (case converge) | the same | |
| Coverage | 90% of lines and branches | 100% lines, 98.9% branches | the same; the same on main's RTL | |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 (default draw) | the same; on main's RTL 29 of 30, 19 of 20 (record "Mutants over three draws") | |
| Outline | 3,149.16 x 2,102.56 um | held (floorplan check) | the same | |
| Final utilization | reported | 47.57% (70,080 cells, 766,087 um², and the SRAMs) | 47.77% (70,578 cells, 778,741 um²) | 47.39% (rc-3) |
| Power and IR drop | drop ≤ 3% | 173.1 mW (estimate), 0.56% | 179.0 mW (estimate), 0.58% | 174.0 mW, 0.57% (rc-3) |
| CI time | 20 minutes | 13 min 9 s (clean clone of b0d5071, empty HOME, 3 threads each, beside two routing probes); 12 min 1 s for e4b9667 | | 9 min 21 s (cac9238, quiet machine) |

## Open items

- Main's RTL (commit bfb28ba) must be laid out and signed off, with the registers' clear and
  preset arcs traced in func mode (`sta_preset_clear_arcs_enabled`, commit f9cd2be) and the fall
  of an asynchronously asserting synchronizer's output at a clock edge a false path, proved by
  `make prove-reset-fall` (commit 5af8dff). Run rc-18 read SIGNOFF FAIL with 26 checks passed
  (record rc-18): 47 endpoints missed setup at ss, worst −0.557 ns from u_rst_core_sampled/sync_q
  through u_update/hist_en[0]'s clear arc and a chain of ten buffers on u_gate_update's enable
  (`runs/rc-18/setup_ss.txt`), and the test_mode net, which the flow held at 0 and so left
  unrepaired, reached the clock gates' SCE pins with up to 80.73 ns of slew. Since commit 9b7a44e
  the clock gate clones' enable and test inputs come through buffer trees built with the clones,
  and design repair runs with test_mode free while timing repair keeps it at 0. Run rc-19 laid out
  that commit: placement +0.056 ns and the tree stage +0.101 ns at ss, 0 overflows, 0 routing
  violations, no slew or capacitance miss at placement; on its routed database the worst path
  through a clear arc read −1.160 ns at u_corr_even's din0[17] before the ECO stage
  (`runs/rc-19/clear_arcs_route.txt`). It did not reach the sign-off (record rc-19). The next
  candidate must run from one commit at the start of a session; rc-19 needed 1 h 10 min to the
  routed database at 14 threads, and its ECO round 0 ran for nearly 4 hours without finishing. On
  rc-21's machine the stages up to the tree took 1 h 17 min, against about 47 min in rc-19.
- The sampled core reset reaches u_regs' RESET_B pins through nine buffer levels, 5.5 ns from
  sync_q at ss on rc-19's routed database; the clear-arc paths to the SRAM pins start from that tree
  (record rc-19).
- The clock gates' test input tree has upper nets across the die: after rc-19's ECO round 0
  repair, 9 pins on them still missed the slew limit (worst 2.88 ns against 0.75 ns), though no
  clock gate's SCE pin did; the buffering rounds that cut such nets were not reached (record rc-19).
- ECO round 0's routing was slow: in rc-19 its detailed routing of 1,952 repaired nets took about
  2 h 15 min to reach 0 violations, and its antenna pass's routing had 424 violations left after
  1 h 18 min when the session stopped (record rc-19). The repair now runs at global routing
  (commits e58e5ce and 7ebccd8) and the diodes at the antenna stage (commit 03cb7e2). Run rc-21
  read −0.037 ns at ss and 11 slew misses after that repair, against −1.985 ns and 855 slew
  violations before it, but its detailed routing did not converge: 1,010 violations after ten
  iterations (2 h 8 min), where rc-19's ended clean in 1,087 s. Run rc-21b, with the moving cells
  padded, had 2,050 violations after four iterations, against rc-21's 5,003, when the session's
  landing time came (record rc-21). Where the violations lie was not read, and the antenna stage
  has not run yet. So main's flow has not yet routed the repaired design clean; the last commit
  whose flow did is c39b8e6 (rc-19, up to ECO round 0).
- ECO round 0's rerouting loses setup that its repair gained. On rc-17's repaired RTL, replays of
  round 0 read −6.285 ns at ss on round 1's input with the earlier flow, and −0.899 ns with the
  antenna pass's corridors and the fallback to old guides (commits 123c54a and e2dc340, runs
  eco-detour-1 to eco-detour-3, record rc-17). The later rounds must recover the rest.
- Core clock tree: on rc-15's final database 3.707 ns of insertion and 1.072 ns of early/late skew
  at ss, against 3.5 and 0.7 ns (row clock_tree_targets). The tree stage had 3.321 ns and 0.500 ns
  on late arrivals; the ECO stage's repair and rerouting add the rest, and sinks move by up to
  +0.422 ns from their tree-stage arrival (row sink_shift). The ECO rerouted one trunk to +67.4%
  over its Manhattan length, and one port buffer net is +14.5% after the clock route (row
  trunk_length). The lane clocks meet their targets, and the sign-off's clocks check passes.
- Gray pointer buses: lane1's read bus spreads 1.072 ns early/late at ss on rc-15 against 1.0 ns,
  because bit 5 takes 1.624 ns from its launching register's clock pin against about 0.96 ns for
  the others (row gray_bus_spread). The other buses are within 0.882 ns.
- The sign-off's routing check read 0 shorts on release 1.0's database, whose router report lists
  6 met1 shorts with u_err0's obstruction: the 'tool:' row routing_macro_shorts, and the flow stops
  on any violation in the router's own report instead (`make test-route-check`). Tried again on
  2026-12-31 with signoff 1.6d, the check failed a 20 um met1 wire drawn inside u_err0 on rc-19's
  routed database (run tool-short-1), so it sees such a short when drawn; release 1.0's database is
  gone, and why its shorts went unseen is not known, so the row stays open.
- Margins are thin: setup +0.018 ns (release 1.2) and +0.063 ns (rc-15) at ss, hold +0.027 ns at
  ff in both, on the SRAM's typical-only view.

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

`.ci/run` installs what is missing and calls `make ci`, which runs the model's self-checks, the
reset fall proof and its failing case,
`signoff run signoff/marlin_sle.toml --only lock,design,bench,coverage,mutants` and the flow through
global placement with its checks, then `signoff run --early` on the placed database.
