# Nets whose routed wire runs far beyond their pins' bounding box, from a routed database
#
#   DETOUR_DB=build/marlin_sle/final.odb openroad -python -no_init -exit flow/net_detours.py
import collections
import os
import sys

import odb

EXCESS_UM = 1000.0

path = os.environ.get("DETOUR_DB", "build/marlin_sle/final.odb")
if not os.path.exists(path):
    sys.exit(f"net_detours: no database {path}")
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

rows = []
total = 0.0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None:
        continue
    boxes = [term.getBBox() for term in net.getITerms()] + [term.getBBox() for term in net.getBTerms()]
    if len(boxes) < 2:
        continue
    length = net.getWire().getLength() / dbu
    total += length
    xs = [box.xCenter() / dbu for box in boxes]
    ys = [box.yCenter() / dbu for box in boxes]
    hpwl = max(xs) - min(xs) + max(ys) - min(ys)
    # A Steiner tree of a few pins stays within about 1.5 times the bounding box's half perimeter
    excess = length - max(1.5 * hpwl, hpwl + 50.0)
    rows.append((excess, net.getName(), length, hpwl, len(boxes), min(xs), min(ys), max(xs), max(ys)))
if not rows:
    sys.exit(f"net_detours: no routed signal net in {path}")

detoured = sorted((row for row in rows if row[0] > EXCESS_UM), reverse=True)
print(f"{path}: {len(rows)} routed signal nets, {total / 1000:.0f} mm of wire")
print(f"{len(detoured)} nets carry more than {EXCESS_UM:.0f} um of wire beyond max(1.5 x HPWL, HPWL + 50 um)")
print()
print(f"{'net':36s} {'wire um':>8s} {'HPWL um':>8s} {'pins':>5s}  pin box (um)")
for excess, name, length, hpwl, pins, x1, y1, x2, y2 in detoured[:20]:
    print(f"{name[:36]:36s} {length:8.0f} {hpwl:8.0f} {pins:5d}  ({x1:.0f}, {y1:.0f}) to ({x2:.0f}, {y2:.0f})")
print()
squares = collections.Counter((int((row[5] + row[7]) / 2 // 400 * 400), int((row[6] + row[8]) / 2 // 400 * 400)) for row in detoured)
print("detoured nets by 400 um square of their pin box's centre (lower-left corner of the square):")
for (x, y), count in sorted(squares.items(), key=lambda item: -item[1]):
    print(f"  x {x:5d} y {y:5d}  {count}")
