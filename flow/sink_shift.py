# Clock sinks whose latency moved between two runs of flow/clock_tree_check.tcl (SINK_ARRIVALS
# files), for one clock, by corner
#
#   python3 flow/sink_shift.py TREE_FILE ROUTED_FILE [clock] [limit ns]
import collections
import sys

if len(sys.argv) < 3:
    sys.exit("sink_shift: give the tree stage's and the routed database's sink files")
clock = sys.argv[3] if len(sys.argv) > 3 else "core_clk"
limit = float(sys.argv[4]) if len(sys.argv) > 4 else 0.1


def read(path):
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"sink_shift: {path}:{number}: cannot parse {line.strip()!r}")
            if fields[0] == clock:
                found[(fields[1], fields[2])] = float(fields[3])
    if not found:
        sys.exit(f"sink_shift: no {clock} sinks in {path}")
    return found


before = read(sys.argv[1])
after = read(sys.argv[2])
missing = set(before) ^ set(after)
if missing:
    sys.exit(f"sink_shift: {len(missing)} sinks in one file only, such as {sorted(missing)[0]}")
failed = False
by_corner = collections.defaultdict(list)
for key, latency in before.items():
    by_corner[key[0]].append((after[key] - latency, key[1]))
for corner, shifts in sorted(by_corner.items()):
    shifts.sort()
    low, high = shifts[0], shifts[-1]
    worst = max(low, high, key=lambda item: abs(item[0]))
    status = "ok  " if abs(worst[0]) <= limit else "FAIL"
    failed |= status == "FAIL"
    mean = sum(shift for shift, _ in shifts) / len(shifts)
    print(f"{status} {clock} {corner}: {len(shifts)} sinks, shift {low[0]:+.3f} to {high[0]:+.3f} ns, "
          f"mean {mean:+.3f} ns, worst {worst[1]} (limit {limit:.3f})")
sys.exit(1 if failed else 0)
