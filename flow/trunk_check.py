# Core clock trunk nets against their Manhattan length: the global-route guides or the routed wire
#
#   TRUNK_DB=build/marlin_sle/10_groute.odb TRUNK_VIEW=guides openroad -python -no_init -exit flow/trunk_check.py
#   TRUNK_DB=build/marlin_sle/11_route.odb TRUNK_VIEW=wires openroad -python -no_init -exit flow/trunk_check.py
#
# A trunk net is the output of a core port buffer or trunk stage. Its Manhattan length is the
# rectilinear Steiner tree of its pins, exact on the Hanan grid up to seven pins. A guide's length is
# its run along its layer less one gcell, so that a via's guide counts nothing.
import itertools
import os
import sys

import odb

LIMIT = float(os.environ.get("TRUNK_DETOUR_LIMIT", "0.10"))
EXACT_PINS = 7


def spanning_length(points):
    if len(points) < 2:
        return 0.0
    reached = [points[0]]
    rest = list(points[1:])
    total = 0.0
    while rest:
        best = min(((abs(a[0] - b[0]) + abs(a[1] - b[1]), index)
                    for index, b in enumerate(rest) for a in reached))
        total += best[0]
        reached.append(rest.pop(best[1]))
    return total


def steiner_length(points):
    best = spanning_length(points)
    if len(points) < 3 or len(points) > EXACT_PINS:
        return best
    hanan = {(x, y) for x, _ in points for _, y in points} - set(points)
    for count in range(1, len(points) - 1):
        for extra in itertools.combinations(sorted(hanan), count):
            best = min(best, spanning_length(list(points) + list(extra)))
    return best


def guide_length(net, tech):
    boxes = [(guide.getLayer(), guide.getBox()) for guide in net.getGuides()]
    if not boxes:
        return None
    gcell = min(min(box.dx(), box.dy()) for _, box in boxes)
    total = 0
    for layer, box in boxes:
        run = box.dx() if layer.getDirection() == "HORIZONTAL" else box.dy()
        total += max(0, run - gcell)
    return total


path = os.environ.get("TRUNK_DB", "")
view = os.environ.get("TRUNK_VIEW", "")
if view not in ("guides", "wires"):
    sys.exit("trunk_check: TRUNK_VIEW must be guides or wires")
if not os.path.exists(path):
    sys.exit(f"trunk_check: no database {path!r}")
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

rows = []
for inst in block.getInsts():
    name = inst.getName()
    if not (name.startswith("core_trunk_") or name.startswith("core_port_")):
        continue
    output = inst.findITerm("Y") or inst.findITerm("X")
    net = output.getNet() if output else None
    if net is None:
        sys.exit(f"trunk_check: {name} drives no net")
    pins = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        pins.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    manhattan = steiner_length(sorted(set(pins)))
    if view == "guides":
        length = guide_length(net, db.getTech())
    else:
        wire = net.getWire()
        length = wire.getLength() if wire else None
    if length is None:
        sys.exit(f"trunk_check: net {net.getName()} has no {view} in {path}")
    rows.append((length / dbu / manhattan - 1 if manhattan > 0 else 0.0, net.getName(), len(pins), manhattan, length / dbu))
if not rows:
    sys.exit(f"trunk_check: no core trunk nets in {path}")

rows.sort(reverse=True)
over = [row for row in rows if row[0] > LIMIT]
print(f"{path}: {len(rows)} trunk nets, {view} against the Manhattan length, limit +{100 * LIMIT:.0f}%")
print(f"{'net':28s} {'pins':>4s} {'Manhattan um':>12s} {view + ' um':>10s} {'excess':>7s}")
for excess, name, count, manhattan, length in rows:
    print(f"{name:28s} {count:4d} {manhattan:12.0f} {length:10.0f} {100 * excess:+6.1f}%")
total_manhattan = sum(row[3] for row in rows)
total_length = sum(row[4] for row in rows)
print(f"total {total_manhattan:.0f} um Manhattan, {total_length:.0f} um of {view}")
if over:
    print(f"FAIL trunk nets over the limit: {len(over)}, worst {over[0][1]} at {100 * over[0][0]:+.1f}%")
    sys.exit(1)
print("trunk check: passed")
