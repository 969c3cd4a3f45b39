#!/usr/bin/env python3
"""Learning curve of the closed loop on the bench's plant, from the reference model.

Usage: learning.py [--record | --settings FILE]

Without options the curves of the record are printed, and --record also
rewrites the table in runs/learning.rst. --settings runs the bench's plant
with the recommended settings and the register writes of FILE on top, and
exits with 1 when the loop does not settle.
"""

import argparse
import dataclasses
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import marlin_sle_model as model

RECORD = Path(__file__).resolve().parent.parent / "runs" / "learning.rst"
TABLE_START = ".. The table below is written by model/learning.py --record"
TABLE_END = ".. End of the generated table"

SWEEPS = 30
RATIO = 10.0
SETTLED_SWEEPS = 5

DIFFERENCE_TAP = 32767
TARGET_LOOP_GAIN = 0.25


# Recommended update settings

def tuning_gain(config, base):
    """Change of the measured phase step per DAC code, in phase LSBs a sample.

    The ideal increment d1 is the change of the step per sample, and the base
    profile's end-to-end slope is the change of drive per sample, so their
    ratio carries both the size and the sign of the tuning slope.
    """
    samples_per_point = config.length / model.POINTS
    drive_per_sample = (base[-1] - base[0]) / 65536.0 / (model.POINTS - 1) / samples_per_point
    return config.d1 / 65536.0 / drive_per_sample


def difference_taps(filter_taps):
    half = (filter_taps - 1) // 2
    taps = [0] * filter_taps
    taps[half - 1] = -DIFFERENCE_TAP
    taps[half] = DIFFERENCE_TAP
    return taps


def loop_gain(config, gain):
    """Loop gain k of one sweep for slow errors, None unless the taps sum to zero.

    Such taps turn an error ramp of x a point into f = x * sum of w_i * (i - H).
    """
    if sum(config.taps):
        return None
    half = (len(config.taps) - 1) // 2
    moment = sum(tap * (i - half) for i, tap in enumerate(config.taps))
    samples_per_point = config.length / model.POINTS
    return -gain * samples_per_point * moment * config.gamma / 2.0 ** 32


def recommended(config, base):
    """The configuration with a, α, γ and the taps set by the recommended rule."""
    gain = tuning_gain(config, base)
    samples_per_point = config.length / model.POINTS
    gamma = round(-TARGET_LOOP_GAIN * 2.0 ** 32 / (gain * samples_per_point * DIFFERENCE_TAP))
    config = dataclasses.replace(config, advance=0, gamma=max(-32767, min(32767, gamma)),
                                 taps=difference_taps(len(config.taps)))

    # Both poles of the two-sweep loop at 1 - sqrt(k)
    alpha = round((1.0 - 2.0 * math.sqrt(loop_gain(config, gain))) * 65536.0)
    return dataclasses.replace(config, alpha=max(0, min(0xFFFF, alpha)))


# Settings kept in a case file

def read_settings(path, config):
    """Apply the register writes of a case file (NAME value, # comments) to config."""
    writes = config.register_writes()
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        name, value = line.split()
        if name.startswith("TAP"):
            address = model.REGISTERS["TAP0"] + int(name[3:])
        else:
            address = model.REGISTERS[name]
        writes.append((address, int(value, 0)))
    return model.Config.from_register_writes(writes, len(config.taps))


# Closed loop

def rms(values):
    return math.sqrt(sum(value * value for value in values) / len(values))


def learning_curve(case, config, sweeps=SWEEPS):
    """RMS of the error points of each sweep, in phase LSBs."""
    memories, _ = case.initial_tables()
    engine = model.Engine(config, memories)
    curve = []
    for k in range(sweeps):
        points = engine.collect(case.plant.sweep(k, engine.sweep_words()))
        if k >= 1:
            engine.run_pass()
        curve.append(rms(points))
    return curve


def settled_from(curve):
    """First sweep from which every sweep stays RATIO below sweep 0, or None."""
    limit = curve[0] / RATIO
    first = None
    for k, value in enumerate(curve):
        if value > limit:
            first = None
        elif first is None:
            first = k
    return first


def verdict(curve):
    """Problems of a learning curve, empty when its last sweeps stay RATIO below sweep 0."""
    if len(curve) < SWEEPS:
        return ["%d sweeps, expected %d" % (len(curve), SWEEPS)]
    limit = curve[0] / RATIO
    worst = max(curve[-SETTLED_SWEEPS:])
    if worst > limit:
        return ["sweeps %d to %d reach %.0f, above sweep 0's %.0f / %g" % (
            len(curve) - SETTLED_SWEEPS, len(curve) - 1, worst, curve[0], RATIO)]
    return []


# Runs of the record

def bench_case(name="workload"):
    return gen_cases.build_cases()[name]


def runs():
    """(title, case, config) of each curve in the record."""
    workload = bench_case("workload")
    best = recommended(workload.config(), workload.base_profile())
    wrong = read_settings(gen_cases.CASES_DIR / "learning_wrong_sign.txt", best)
    wide = bench_case("sched_4096_a0")
    return [
        ("Workload settings", workload, workload.config()),
        ("Recommended", workload, best),
        ("Wrong-signed γ", workload, wrong),
        ("Recommended, L 4096", wide, recommended(wide.config(), wide.base_profile())),
    ]


def settings_line(title, case, config):
    gain = tuning_gain(config, case.base_profile())
    k = loop_gain(config, gain)
    return "%-20s %-16s L %4d  G %+.4f  a %3d  α 0x%04X  γ %6d  taps %s  k %s" % (
        title, case.name, config.length, gain, config.advance, config.alpha, config.gamma,
        config.taps, "none" if k is None else "%.3f" % k)


def settled_text(curve):
    first = settled_from(curve)
    return "never" if first is None else "sweep %d" % first


def table(titles, curves):
    rows = [[str(k)] + ["{:,}".format(round(curve[k])) for curve in curves]
            for k in range(len(curves[0]))]
    rows.append(["Bar"] + ["{:,}".format(round(curve[0] / RATIO)) for curve in curves])
    rows.append(["Settled"] + [settled_text(curve) for curve in curves])
    widths = [7] + [max(len(title), 8) for title in titles]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(["Sweep"] + titles, widths)), rule]
    for cells in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return lines


def write_record(titles, curves):
    text = RECORD.read_text()
    start = text.index(TABLE_START)
    end = text.index(TABLE_END)
    block = [TABLE_START, "", *table(titles, curves), ""]
    RECORD.write_text(text[:start] + "\n".join(block) + "\n" + text[end:])


def report(title, case, config):
    curve = learning_curve(case, config)
    problems = verdict(curve)
    print(settings_line(title, case, config))
    print("    %s" % " ".join("%.0f" % value for value in curve))
    verdict_text = "FAIL " + "; ".join(problems) if problems else "PASS"
    print("    settled from %s, %s" % (settled_text(curve), verdict_text))
    return curve, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--record", action="store_true", help="rewrite the table in runs/learning.rst")
    parser.add_argument("--settings", type=Path,
                        help="check only the recommended settings with this file's register writes")
    args = parser.parse_args()

    if args.settings:
        case = bench_case()
        config = read_settings(args.settings, recommended(case.config(), case.base_profile()))
        _, problems = report(args.settings.name, case, config)
        return 1 if problems else 0

    titles = []
    curves = []
    for title, case, config in runs():
        curve, _ = report(title, case, config)
        titles.append(title)
        curves.append(curve)
    if args.record:
        write_record(titles, curves)
    return 0


if __name__ == "__main__":
    sys.exit(main())
