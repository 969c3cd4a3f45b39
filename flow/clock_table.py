#!/usr/bin/env python3
"""Clock insertion table of the integration notes, from the sign-off's timing lists."""
import argparse
import statistics
import sys
from pathlib import Path

CLOCKS = ["core_clk", "lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "cfg_clk"]
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]


def sink_arrivals(path):
    arrivals = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "sink":
            continue
        if len(fields) != 4:
            sys.exit(f"{path}: unexpected sink line: {line}")
        arrivals.setdefault(fields[1], []).append(float(fields[3]))
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", type=Path, help="the sign-off run's --out folder")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    per_corner = {}
    for corner in CORNERS:
        path = args.signoff_out / "timing" / args.mode / corner / "sta.tsv"
        if not path.is_file():
            sys.exit(f"missing {path}")
        per_corner[corner] = sink_arrivals(path)

    for clock in CLOCKS:
        cells = []
        for corner in CORNERS:
            values = per_corner[corner].get(clock)
            if not values:
                sys.exit(f"no sink of {clock} at {corner}")
            cells.append(f"{min(values):.3f}, {statistics.mean(values):.3f}, {max(values):.3f}")
        count = len(per_corner[CORNERS[0]][clock])
        print(f"{clock:10s} {cells[0]:24s} {cells[1]:24s} {count:,}")


if __name__ == "__main__":
    main()
