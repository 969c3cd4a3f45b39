#!/usr/bin/env python3
"""Test vectors for the Marlin-SLE testbench, generated from the reference model.

Each case is a folder tests/cases/<case>/ of plain hex files for $readmemh,
one word a line, with a fixed number of digits in each file and no comments.

============  ======  ==========================================================
File          Digits  Content
============  ======  ==========================================================
params.hex    8       [0] L, [1] sweeps S, [2] marker delay, [3] advance a,
                      [4] FILTER_TAPS, [5] lines of regs.hex,
                      [6] lines of tables.hex, [7] lines of final.hex
regs.hex      11      {address[11:0], data[31:0]}, register writes in order
tables.hex    12      {select[3:0], index[11:0], data[31:0]}, table words
                      written through TABLE_SELECT, TABLE_INDEX and TABLE_DATA
lanes.hex     16      {lane3, lane2, lane1, lane0}, 16-bit lane words with the
                      valid and marker bits, L lines a sweep, sweep after sweep
dac.hex       16      expected dac_data, L lines a sweep, sweep after sweep
final.hex     12      as tables.hex, every word of err0, err1, hist_even,
                      hist_odd, corr_even and corr_odd after the stop
late.hex      12      {sweep[3:0], address[11:0], data[31:0]}, register writes
                      made while the engine runs, only in some cases
============  ======  ==========================================================

The marker delay counts core cycles from the first drive word of a sweep to
its marker sample at the lane pins. The testbench writes the registers and the
tables, sets CONTROL.RUN, waits for READY and gives S triggers L cycles apart,
or L + N cycles with +gap=N. Lane words are driven as they stand in lanes.hex,
valid and marker bits included. Before the first sweep the lanes carry the
first word of sweep 0 and after the last sweep the last word of that sweep,
each with the marker clear.

Sweep k is driven from the profile after passes 0 to k-2. The bench stops the
engine once the drive of the last sweep is over, pass S-2 is done and the last
collection has ended, which cancels pass S-1. By then pass S-1 has issued its
first 32 steps, which wrote their history but no correction. So final.hex holds
the correction after passes 0 to S-2, and the history after passes 0 to S-2
and those 32 steps.

The model takes every table word as zero before the start unless tables.hex
writes it. In the short case the lane words of sweep 1 from sample 601 on have
the valid bit clear, so its collection stops with 600 points stored and is
aborted by the marker of sweep 2, and pass 1 ends before its step 582.

A case marked to settle must also show its loop converging: the RMS of the
error points that the model collects from the last sweep's lane words must be
at most a tenth of the first sweep's, or --check fails it.

A write in late.hex is made once the drive of its sweep k is past cycle 256.
Collections after sweep k and passes from pass k on use it, because pass k
copies its settings near the end of sweep k. That holds only when collection
k-1 is complete, so late writes go in sweeps 1 to S-2 after a complete
collection.

Usage: gen_cases.py [--check] [case ...]
"""

import argparse
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import marlin_sle_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
FINAL_TABLES = range(6)
SETTLING_RATIO = 10.0


# Laser, interferometer and ADC

@dataclass
class Plant:
    seed: int
    rate_center: float          # beat phase step at zero drive, phase LSBs a sample
    rate_slope: float           # change of the step over full-scale drive
    rate_curve: float           # quadratic term of the tuning curve
    rate_cubic: float           # cubic term of the tuning curve
    direction: int = 1          # sign of the interferometer phase
    power_slope: float = 0.15
    power_ripple: float = 0.04
    offsets: tuple = (180.0, -140.0, 95.0, -60.0)
    dc: tuple = (3100.0, 3000.0, 3200.0)
    amplitude: tuple = (2950.0, 3050.0, 2900.0)
    skew: tuple = (0.0, 0.012, -0.008)
    monitor: float = 5000.0
    noise: float = 1.5
    valid_samples: dict = field(default_factory=dict)

    def rate(self, x):
        return (self.rate_center + self.rate_slope * x
                + self.rate_curve * x * x + self.rate_cubic * x * x * x)

    def sweep(self, k, dac_words):
        rng = random.Random(self.seed * 1000 + k)
        phase = rng.uniform(0.0, 2.0 * math.pi)
        ripple = rng.uniform(0.0, 2.0 * math.pi)
        length = len(dac_words)
        valid = self.valid_samples.get(k, length)
        lanes = []
        for n, word in enumerate(dac_words):
            x = sum(model.dac_samples(word)) / 4.0 / 32768.0
            if n > 0:
                phase += self.direction * self.rate(x) * 2.0 * math.pi / 65536.0
            power = 1.0 + self.power_slope * x + self.power_ripple * math.sin(
                3.0 * math.pi * n / length + ripple)
            samples = []
            for c in range(3):
                fringe = self.amplitude[c] * math.cos(phase + 2.0 * math.pi * c / 3.0 + self.skew[c])
                samples.append(self.offsets[c] + power * (self.dc[c] + fringe))
            samples.append(self.offsets[3] + power * self.monitor)
            codes = [max(-8192, min(8191, round(s + rng.gauss(0.0, self.noise)))) for s in samples]
            lanes.append(tuple(model.lane_word(code, marker=(n == 0), valid=(n < valid))
                               for code in codes))
        return lanes


# Cases

@dataclass
class Case:
    name: str
    length: int
    sweeps: int
    advance: int
    marker_delay: int
    alpha: int
    gamma: int
    taps: list
    plant: Plant
    drive_start: float = -0.7
    drive_end: float = 0.7
    gain_error: tuple = (1.0, 1.0, 1.0, 1.0)
    power_gain: int = 0x4000
    power_center: float = 0.0
    extra_tables: list = field(default_factory=list)
    late_writes: list = field(default_factory=list)
    settles: bool = False

    def base_profile(self):
        span = self.drive_end - self.drive_start
        return [round((self.drive_start + span * p / (model.POINTS - 1)) * 32768.0 * 65536.0)
                for p in range(model.POINTS)]

    def config(self):
        plant = self.plant
        target = 9000.0
        gains = [round(16384.0 * target / plant.amplitude[c] * self.gain_error[c]) for c in range(3)]
        gains.append(round(self.power_gain * self.gain_error[3]))
        couplings = self.couplings(gains[3])

        # With OFFSET3 at the monitor's level for power_center, p is the departure from that power,
        # so the coupler offsets take the level that the couplings leave behind
        levels = list(plant.dc) + [plant.monitor]
        offsets = [round(plant.offsets[k] + self.power_center * levels[k]) for k in range(4)]
        d0, d1 = self.ideal_increments()
        return model.Config(length=self.length, advance=self.advance, alpha=self.alpha,
                            gamma=self.gamma, d0=d0, d1=d1, taps=list(self.taps),
                            offsets=offsets, gains=gains, couplings=couplings)

    def couplings(self, power_gain):
        power_scale = self.plant.monitor * power_gain / 16384.0
        return [round(32768.0 * self.plant.dc[c] / power_scale) for c in range(3)]

    def ideal_increments(self):
        """Straight-line fit of the measured phase step over the sweep with the
        base drive alone. The demodulator reads the interferometer phase with
        the opposite sign, hence the minus, and half an LSB is added because
        the unwrap takes the floor of the ideal increment."""
        base = self.base_profile()
        drive = model.drive_values(base, [0] * model.POINTS)
        cycles = model.drive_samples(drive, self.length)
        steps = [-self.plant.direction * self.plant.rate(sum(c) / 4.0 / 32768.0) for c in cycles]
        count = self.length - 1
        mean_n = sum(range(1, self.length)) / count
        mean_s = sum(steps[1:]) / count
        slope = (sum((n - mean_n) * (steps[n] - mean_s) for n in range(1, self.length))
                 / sum((n - mean_n) ** 2 for n in range(1, self.length)))
        intercept = mean_s - slope * mean_n
        return round((intercept + 0.5) * 65536.0), round(slope * 65536.0)

    def initial_tables(self):
        memories = model.Memories()
        memories.store_profile("base", self.base_profile())
        for select, index, data in self.extra_tables:
            memories.write(select, index, data)
        # Every history, correction and base word is written, because a gate-level run starts the SRAMs at random
        errors = sorted({(select, index) for select, index, _ in self.extra_tables if select < 2})
        whole = [(select, index) for select in range(2, 8) for index in range(model.BANK_WORDS)]
        writes = [(select, index, memories.words(select)[index]) for select, index in errors + whole]
        return memories, writes


def scattered(seed, count, low, high):
    rng = random.Random(seed)
    return [rng.randint(low, high) for _ in range(count)]


def profile_words(kind, points, values):
    """Table writes that set the given points of a history or correction profile."""
    select = {"hist": 2, "corr": 4, "base": 6}[kind]
    return [(select + (p & 1), p >> 1, value) for p, value in zip(points, values)]


def workload_plant():
    return Plant(seed=11, rate_center=8000.0, rate_slope=8000.0,
                 rate_curve=270.0, rate_cubic=-420.0, direction=1)


def build_cases():
    cases = []

    cases.append(Case(
        name="workload", length=1024, sweeps=8, advance=16, marker_delay=100,
        alpha=0xC000, gamma=400, taps=[4096, 8192, 4096],
        plant=workload_plant(), gain_error=(1.01, 0.99, 1.0, 1.0)))

    # The workload plant under the recommended update settings, which the tuning slope of this
    # plant (G = -0.2404) sets to a backward difference, gamma 32767, alpha 0x827D and no advance.
    # Its loop must settle within the 30 sweeps.
    cases.append(Case(
        name="converge", length=1024, sweeps=30, advance=0, marker_delay=100,
        alpha=0x827D, gamma=32767, taps=[-32767, 32767, 0],
        plant=workload_plant(), gain_error=(1.01, 0.99, 1.0, 1.0), settles=True))

    cases.append(Case(
        name="sched_1500_a127", length=1500, sweeps=4, advance=127, marker_delay=40,
        alpha=0x8000, gamma=500, taps=[6144, 12288, 6144],
        plant=Plant(seed=23, rate_center=-9000.0, rate_slope=7000.0,
                    rate_curve=-280.0, rate_cubic=360.0, direction=1,
                    offsets=(-210.0, 130.0, 40.0, 75.0)),
        drive_start=0.65, drive_end=-0.6))

    # The beat runs past half the sample rate here, so the phase step wraps and
    # so does the ideal-increment accumulator.
    cases.append(Case(
        name="sched_4096_a0", length=4096, sweeps=3, advance=0, marker_delay=128,
        alpha=0xFFFF, gamma=-300, taps=[4096, 8192, 4096],
        plant=Plant(seed=37, rate_center=32000.0, rate_slope=17000.0,
                    rate_curve=60.0, rate_cubic=-88.0, direction=-1),
        drive_start=-0.72, drive_end=0.72))

    # Start from history near the positive limit at point 1023, so the held
    # h[1023] saturates, and correction at points 1020 to 1023 near the negative
    # limit, so b + c leaves the 32-bit range there and D saturates. Point 5
    # carries base and correction that cancel, so c can saturate without moving
    # the drive.
    case = Case(
        name="sched_1024_a127", length=1024, sweeps=4, advance=127, marker_delay=128,
        alpha=0xF000, gamma=400, taps=[6144, 12288, 6144],
        plant=Plant(seed=53, rate_center=7000.0, rate_slope=9000.0,
                    rate_curve=-320.0, rate_cubic=480.0, direction=1),
        drive_start=0.7, drive_end=-0.7)
    hist_points = list(range(992, 1024))
    hist_values = scattered(41, len(hist_points) - 1, -(1 << 30), 1 << 30) + [0x7FFFF000]
    corr_points = list(range(0, 16)) + list(range(1020, 1024))
    corr_values = scattered(43, 16, -(1 << 24), 1 << 24) + [-0x7FF00000] * 4
    corr_values[5] = 0x7FFFFF00
    case.extra_tables = (profile_words("hist", hist_points, hist_values)
                         + profile_words("corr", corr_points, corr_values)
                         + profile_words("base", [5], [case.base_profile()[5] - 0x7FFFFF00]))
    cases.append(case)

    short_cut = 601
    stale = scattered(61, model.BANK_WORDS, 0, 0xFFFFFFFF)
    cases.append(Case(
        name="short", length=1024, sweeps=3, advance=16, marker_delay=77,
        alpha=0xC000, gamma=600, taps=[4096, 8192, 4096],
        plant=Plant(seed=71, rate_center=8000.0, rate_slope=8000.0,
                    rate_curve=270.0, rate_cubic=-420.0, direction=1,
                    valid_samples={1: short_cut}),
        extra_tables=[(1, w, stale[w]) for w in range(256, model.BANK_WORDS)]))

    # OFFSET3 sits at the monitor's level for 1.04 of nominal power, so the power monitor reads
    # below it in the low-drive part of every sweep and p goes negative there. Coupler 1's level
    # falls with power and its coupling is negative. Sweep 1 ends its valid words after sample 777,
    # which leaves an odd point count and stores 776 points. During sweep 1 the power monitor is
    # recalibrated and the update gets new coefficients, so collection 2 and passes 1 and 2 run
    # with settings that collection 1 and pass 0 must not see.
    odd_cut = 777
    stale = scattered(89, model.BANK_WORDS, 0, 0xFFFFFFFF)
    case = Case(
        name="power", length=1024, sweeps=3, advance=5, marker_delay=61,
        alpha=0xE000, gamma=500, taps=[5120, 6144, 5120],
        plant=Plant(seed=83, rate_center=7500.0, rate_slope=8500.0,
                    rate_curve=-240.0, rate_cubic=300.0, direction=1,
                    power_slope=0.25, power_ripple=0.05,
                    offsets=(-150.0, 210.0, -90.0, 120.0),
                    dc=(2400.0, -1300.0, 800.0),
                    valid_samples={1: odd_cut}),
        gain_error=(0.98, 1.03, 1.01, 1.0), power_gain=0x6AAB, power_center=1.04,
        extra_tables=[(1, w, stale[w]) for w in range(model.BANK_WORDS)])
    recalibrated = 0x9555
    registers = model.REGISTERS
    case.late_writes = ([(1, registers["GAMMA"], 700), (1, registers["ALPHA"], 0xD000),
                         (1, registers["TAP0"] + 1, 7168), (1, registers["GAIN0"] + 3, recalibrated)]
                        + [(1, registers["COUPLE0"] + k, model.unsigned(value, 16))
                           for k, value in enumerate(case.couplings(recalibrated))])
    cases.append(case)

    return {case.name: case for case in cases}


# Files

def write_hex(path, words, digits):
    path.write_text("".join("%0*x\n" % (digits, word) for word in words))


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def table_line(select, index, data):
    return select << 44 | index << 32 | model.unsigned(data, 32)


def lanes_line(lanes):
    return sum(word << (16 * k) for k, word in enumerate(lanes))


def final_lines(memories):
    return [table_line(select, index, memories.words(select)[index])
            for select in FINAL_TABLES for index in range(model.BANK_WORDS)]


def late_lines(late):
    return [sweep << 44 | address << 32 | model.unsigned(data, 32) for sweep, address, data in late]


def run_with_late_writes(regs, filter_taps, memories, sweeps, plant, late, constants=model.Constants()):
    """model.run with the late writes of sweep k taken from collection k+1 and pass k on."""
    writes = list(regs)
    engine = model.Engine(model.Config.from_register_writes(writes, filter_taps), memories, constants)
    dac = []
    lanes = []
    for k in range(sweeps):
        if k >= 1:
            writes += [(address, data) for sweep, address, data in late if sweep == k - 1]
            engine.config = model.Config.from_register_writes(writes, filter_taps)
        words = engine.sweep_words()
        sweep_lanes = plant(k, words)
        engine.collect(sweep_lanes)
        if k >= 1:
            engine.run_pass()
        dac.append(words)
        lanes.append(sweep_lanes)
    writes += [(address, data) for sweep, address, data in late if sweep == sweeps - 1]
    engine.config = model.Config.from_register_writes(writes, filter_taps)
    engine.stop()
    return engine, dac, lanes


def check_late_writes(case):
    for sweep, _, _ in case.late_writes:
        if not 1 <= sweep <= case.sweeps - 2 or sweep - 1 in case.plant.valid_samples:
            raise ValueError("%s: late write in sweep %d" % (case.name, sweep))


def generate(case, folder):
    config = case.config()
    memories, table_writes = case.initial_tables()
    regs = config.register_writes()
    if case.late_writes:
        check_late_writes(case)
        engine, dac, lanes = run_with_late_writes(regs, len(config.taps), memories, case.sweeps,
                                                  case.plant.sweep, case.late_writes)
    else:
        engine, dac, lanes = model.run(config, memories, case.sweeps, case.plant.sweep)

    final = final_lines(engine.memories)
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "params.hex",
              [case.length, case.sweeps, case.marker_delay, case.advance,
               len(config.taps), len(regs), len(table_writes), len(final)], 8)
    write_hex(folder / "regs.hex", [address << 32 | data for address, data in regs], 11)
    write_hex(folder / "tables.hex", [table_line(*write) for write in table_writes], 12)
    write_hex(folder / "lanes.hex", [lanes_line(word) for sweep in lanes for word in sweep], 16)
    write_hex(folder / "dac.hex", [word for sweep in dac for word in sweep], 16)
    write_hex(folder / "final.hex", final, 12)
    if case.late_writes:
        write_hex(folder / "late.hex", late_lines(case.late_writes), 12)
    return engine


def check(folder, constants=model.Constants()):
    """Replay a case folder through the model. Returns a list of mismatches."""
    params = read_hex(folder / "params.hex")
    length, sweeps, _, _, filter_taps, regs_count, tables_count, final_count = params[:8]
    regs = read_hex(folder / "regs.hex")
    tables = read_hex(folder / "tables.hex")
    lanes = read_hex(folder / "lanes.hex")
    dac = read_hex(folder / "dac.hex")
    final = read_hex(folder / "final.hex")
    late = read_hex(folder / "late.hex") if (folder / "late.hex").exists() else []

    problems = []
    for name, lines, expected in (("regs.hex", regs, regs_count), ("tables.hex", tables, tables_count),
                                  ("lanes.hex", lanes, length * sweeps), ("dac.hex", dac, length * sweeps),
                                  ("final.hex", final, final_count)):
        if len(lines) != expected:
            problems.append("%s has %d lines, expected %d" % (name, len(lines), expected))
    if problems:
        return problems

    config = model.Config.from_register_writes(
        [(line >> 32, line & 0xFFFFFFFF) for line in regs], filter_taps)
    memories = model.Memories()
    for line in tables:
        memories.write(line >> 44, line >> 32 & 0xFFF, line & 0xFFFFFFFF)
    lane_sweeps = [[tuple(line >> (16 * k) & 0xFFFF for k in range(4))
                    for line in lanes[k * length:(k + 1) * length]] for k in range(sweeps)]
    if late:
        late_writes = [(line >> 44, line >> 32 & 0xFFF, line & 0xFFFFFFFF) for line in late]
        engine, predicted, _ = run_with_late_writes([(line >> 32, line & 0xFFFFFFFF) for line in regs],
                                                    filter_taps, memories, sweeps,
                                                    lambda k, words: lane_sweeps[k], late_writes, constants)
    else:
        engine, predicted, _ = model.replay(config, memories, lane_sweeps, constants)

    predicted = [word for sweep in predicted for word in sweep]
    for n, (want, got) in enumerate(zip(dac, predicted)):
        if want != got:
            problems.append("dac.hex line %d: file %016x, model %016x" % (n, want, got))
            break
    for n, (want, got) in enumerate(zip(final, final_lines(engine.memories))):
        if want != got:
            problems.append("final.hex line %d: file %012x, model %012x" % (n, want, got))
            break
    return problems


def rms(values):
    return math.sqrt(sum(value * value for value in values) / len(values))


def settling_curve(folder):
    """RMS of the error points of each sweep of a case folder, in phase LSBs.

    The points depend only on the lane words and the demodulator and unwrap
    settings, so each sweep is collected on its own without the update.
    """
    params = read_hex(folder / "params.hex")
    length, sweeps, filter_taps = params[0], params[1], params[4]
    regs = read_hex(folder / "regs.hex")
    config = model.Config.from_register_writes(
        [(line >> 32, line & 0xFFFFFFFF) for line in regs], filter_taps)
    lanes = read_hex(folder / "lanes.hex")
    engine = model.Engine(config, model.Memories())
    curve = []
    for k in range(sweeps):
        words = [tuple(line >> (16 * lane) & 0xFFFF for lane in range(4))
                 for line in lanes[k * length:(k + 1) * length]]
        curve.append(rms(engine.collect(words)))
    return curve


def settling_problems(curve):
    if len(curve) < 2:
        return ["%d sweeps, too few to settle" % len(curve)]
    if curve[-1] * SETTLING_RATIO > curve[0]:
        return ["sweep %d RMS %.0f is above a tenth of sweep 0's %.0f" % (len(curve) - 1, curve[-1], curve[0])]
    return []


def check_case(case, folder, constants=model.Constants()):
    """check() of a case folder and, for a case that must settle, its learning curve.

    Returns the problems and the curve, which is None for other cases.
    """
    if not folder.is_dir():
        return ["missing folder %s" % folder], None
    problems = check(folder, constants)
    if problems or not case.settles:
        return problems, None
    curve = settling_curve(folder)
    return settling_problems(curve), curve


def summary(case, engine):
    errors = [max(abs(e) for e in engine.memories.error_bank(k % 2)[:engine.collections[k].stored])
              for k in range(len(engine.collections))]
    correction = engine.memories.profile("corr")
    return "%-16s L %4d  S %d  steps %s  last errors %s  corr range %.1f to %.1f DAC LSB" % (
        case.name, case.length, case.sweeps, engine.passes, errors[-2:],
        min(correction) / 65536.0, max(correction) / 65536.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="replay the case folders through the model instead of writing them")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    cases = build_cases()
    names = args.cases or list(cases)
    failed = False
    for name in names:
        folder = CASES_DIR / name
        if args.check:
            problems, curve = check_case(cases[name], folder)
            print("%-16s %s" % (name, "FAIL " + "; ".join(problems) if problems else "PASS"))
            if curve:
                print("    RMS by sweep %s" % " ".join("%.0f" % value for value in curve))
            failed |= bool(problems)
        else:
            print(summary(cases[name], generate(cases[name], folder)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
