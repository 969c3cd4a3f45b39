# Marlin-SLE

Marlin-SLE is the sweep linearization engine of a swept-source laser controller. It takes four
14-bit ADC lanes on their own recovered clocks, aligns them on the sweep marker, demodulates the
reference interferometer into a phase, measures the phase error against the ideal quadratic sweep,
learns a correction profile from sweep to sweep and drives the tuning DAC with four interpolated
16-bit samples per core cycle. It is one flat block, `marlin_sle`, in sky130 (sky130_fd_sc_hd and
eight sky130_sram_2kbyte_1rw1r_32x512_8), at 80 MHz.

![Placed layout](runs/place.png)

The design is **not signed off**. The RTL, bench and model are complete at full size, and the
flow reaches placement repair. A first clock-tree stage and global routing run, but the core tree
misses its targets and its skew breaks timing after global routing. A better core tree, detailed
routing, GDS and the sign-off run are the next work.

## Targets and results

Placement figures come from run place-1 (commit aad4079, `make place`, 8 threads), bench figures
from `signoff run signoff/marlin_sle.toml --only lock,design,bench` on the same RTL. Timing is at
placement, with placement parasitics and ideal clocks, so it is not a sign-off figure.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 5% OCV, 375 ps uncertainty | ≥ −0.63 ns at placement, ≥ 0 at sign-off | +0.942 ns, TNS 0 | place-1 |
| Hold at ff_n40C_1v95 | ≥ 0 | +0.144 ns | place-1 |
| Slew, capacitance, fanout after placement repair | no violation | none | place-1 |
| Trigger to first drive word | ≤ 9 cycles | 8 | bench run test=workload |
| Update span | ≤ 1,024 cycles | 1,024 | bench run test=workload |
| Deskew latency spread over 20 resets | ≤ 1 cycle | 1 | bench run test=deskew |
| Drive samples per 1,000 active cycles | ≥ 4,000 | 4,000 | bench run test=workload |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | signoff --only mutants, default draw |
| SRAM area | ≥ 2,276,000 um² | 2,276,308 um² | place-1 floorplan |
| Starting utilization | 45% | 45.00%, die 3,149.16 x 2,102.56 um | place-1 floorplan |
| Cells | about 37,000 planned, 74,000 ceiling | 57,723 at synthesis (FILTER_TAPS 3) | synthesis-count |
| Core clock insertion and skew at ss | 3.5 ns, 0.7 ns | 4.948 ns, 2.763 ns (fails; 0.615 ns skew without the gate pins) | cts-2 |
| Lane clock insertion and skew at ss | 3.0 ns, 0.5 ns | 2.259 ns (lane2), 0.400 ns (lane3) worst | cts-2 |
| Global route after the trees | no overflow | 36 overflows, 5.52 m of wire | groute-1 |
| Setup at ss and hold at ff on global-route parasitics | ≥ 0 | −5.618 ns, −1.428 ns (fails, core tree skew) | groute-1 |
| Scan shift through all 13 chains | every chain | 13 of 13 on the placed netlist | make scan-sim on place-1 |
| Gray bus spread, IR drop, routed timing | see the specification | not measured yet | |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, plan review (reStructuredText) |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the SRAM's simulation model |
| model/ | Python reference model and the generator of tests/cases/ |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table and records |

## Tools

The project needs the machine's EDA tools on PATH: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 and the `signoff` command, which is the project's sign-off. The
sky130A kit is read from `$PDK_ROOT`.

## Test

```
make ci
```

`make ci` runs the model's self-checks, `signoff run signoff/marlin_sle.toml --only
lock,design,bench,mutants`, the flow through global placement with its checks for unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies, `signoff run --early`
on the placed database, and the floorplan and scan check with its failing case. `.ci/run` installs
what is missing and calls it.

`make place` runs the flow through placement repair, `make cts check-clock-tree` the clock trees and
their check, `make scan-sim four-state` our own scan and reset simulations, and `make bench` the
bench alone.

## Open items

The design is not signed off, and RTL freeze is not declared, so the outline is not fixed yet.
`signoff/pending` lists every check that waits for routing and GDS, the core clock tree's miss, and
the project's own checks that cannot run yet (Gray bus spread, scan shift on a final netlist).

Known weaknesses, found by the bench and by reading the design:

- Deskew drops one non-marker word a cycle while it searches. A lane whose phase moves by a whole
  cycle within about 100 cycles of a search can leave one extra word queued, and the marker then
  shows a cycle late (spread 2 seen on 3 of 12 seeds of an earlier bench). The bench now moves lane
  phases only while no words are written, and the spread is 1 over 24 seeds.
- Mutant survivors of the default draw (29 of 30 and 18 of 20 caught): a constant bit of the update's
  error window feed, which only a filter of 5 or more taps reads (sle_update.sv line 220), the late
  pass's kill condition, where the specification allows either history outcome (line 291), and a
  clear term of the update's reading flag, whose extra error-bank reads nothing at the ports sees
  (line 186). The draw of `--seed 3` catches 25 of 30, under the 85% bar, and its survivors are
  listed in the run record "Mutants over three draws": equivalent logic, clock-gate enables, reset release one edge early,
  and the same late-pass case.
- The four-state reset check covers the core and cfg resets. A lane reset that is never applied
  leaves no unknown at the outputs within its 400 cycles, so that case is not detected.
- The same-word assertion in `sle_sram` fires in an RTL simulation that starts from all ones before
  reset has acted. No sign-off check keeps assertions there.
- The learning loop of the bench cases does not converge. The plant model has no memory, so the
  cases check bit-exact behaviour, not convergence.
- The cell count is 56% over the plan's 37,000, mostly in the demodulator's multipliers, the
  update's addend buffer and the flip-flop elastic buffers (run record "First synthesis and the filter size").
- Global placement takes about 20 minutes on 8 threads, so CI takes about 28 minutes against its
  20-minute aim.
