#!/usr/bin/env python3
"""Four-state reset simulation of the marlin_sle RTL in Icarus."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/four_state_tb.sv"
SRAM_MODEL = ROOT / "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
RESETS = ["core_rst_n", "cfg_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]


class Failure(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(
        description="Hold all six resets for 16 cycles of each running clock with every input known, release "
                    "them, and check that dac_valid, status, cfg_ack, dac_data and cfg_rdata carry no X or Z from "
                    "a few cycles after every reset synchronizer has released, through a read of ID and through "
                    "lane traffic, that the lane buffers' pointers are known, and that the lanes align on a marker.",
        epilog="--never-reset PORT leaves that reset high from time 0, so the logic behind it is never "
               "initialized, and --case FILE takes the same from lines 'never-reset PORT' ('#' starts a "
               "comment). The check must fail with cfg_rst_n or any lane reset left out.")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description with the RTL files")
    parser.add_argument("--work", default=str(ROOT / "build/four_state"), help="folder for the image and logs")
    parser.add_argument("--never-reset", choices=RESETS, action="append", default=[],
                        help="reset port that is never asserted")
    parser.add_argument("--case", help="file of 'never-reset PORT' lines")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for compilation and for simulation")
    args = parser.parse_args()

    started = time.monotonic()
    never = list(args.never_reset)
    if args.case:
        for number, line in enumerate(Path(args.case).read_text().splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2 or words[0] != "never-reset" or words[1] not in RESETS:
                print(f"FAIL four-state: {args.case} line {number} is not 'never-reset PORT': {line}")
                return 1
            never.append(words[1])
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(Path(args.design).read_text())
        library = Path(os.environ.get("PDK_ROOT", "")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
        sources = [ROOT / name for name in design["files"]]
        # The clock gate wrapper instantiates the kit's gate cell
        cells = [library / "primitives.v", library / "sky130_fd_sc_hd.v"]
        for path in cells + [SRAM_MODEL, BENCH] + sources:
            if not path.is_file():
                raise Failure(f"missing {path}")

        image = work / "four_state.vvp"
        includes = [f"-I{ROOT / folder}" for folder in design.get("inc", [])]
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", str(image), "-s", "four_state_tb",
             *includes, *map(str, cells), str(SRAM_MODEL), *map(str, sources), str(BENCH)],
            work / "four_state_compile.log", args.timeout)

        log = work / "four_state_sim.log"
        plusargs = [f"+never_{port}" for port in never]
        run(["vvp", "-n", str(image), *plusargs], log, args.timeout)

        unknowns = []
        errors = []
        done = None
        checking = read = aligned = None
        for line in log.read_text().splitlines():
            if line.startswith("UNKNOWN "):
                unknowns.append(line)
            elif line.startswith("ALIGNED ") or line.startswith("NOT ALIGNED"):
                aligned = line
            elif line.startswith("CHECKING "):
                checking = line.split(maxsplit=2)[2]
            elif line.startswith("READ "):
                read = line
            elif line.startswith("DONE "):
                done = re.match(r"DONE samples (\d+) unknowns (\d+) at (.*)$", line)
            elif re.search(r"\b(error|fatal)\b", line, re.I):
                errors.append(line)
        for port in never:
            print(f"{port} is never asserted")
        for line in unknowns:
            print(line)
        if aligned and aligned.startswith("NOT ALIGNED"):
            print(aligned)
        for line in errors:
            print(f"FAIL {line}")
        reasons = []
        count = int(done.group(2)) if done else len(unknowns)
        if count or unknowns:
            reasons.append(f"{max(count, len(unknowns))} unknown bits sampled")
        if errors:
            reasons.append(f"{len(errors)} errors in the simulation")
        if aligned and aligned.startswith("NOT ALIGNED"):
            reasons.append("the lanes did not align on a marker")
        if checking is None or read is None or aligned is None or done is None:
            reasons.append(f"the bench did not reach the check, the register read, the lane traffic or its end, "
                           f"see {log}")
        if reasons:
            raise Failure(", ".join(reasons))
        samples = int(done.group(1))
        if samples == 0:
            raise Failure("no output was sampled")
        print(f"checked {samples} core cycles from {checking} to {done.group(3)}, read {read[5:]}, {aligned}")
    except Failure as failure:
        print(f"FAIL four-state: {failure} ({time.monotonic() - started:.0f} s)")
        return 1
    print(f"PASS four-state: no output unknown after reset, the register read or the lane traffic "
          f"({time.monotonic() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
