# Nets whose global-route guides reach far beyond their pins, in a globally routed database: the
# guides' bounding box against the pins' box, half-perimeters in um
#
#   GUIDE_DB=build/marlin_sle/10_groute.odb openroad -python -no_init -exit flow/guide_detours.py
import os
import sys

import odb

EXCESS_UM = 1000.0

path = os.environ.get("GUIDE_DB", "build/marlin_sle/10_groute.odb")
if not os.path.exists(path):
    sys.exit(f"guide_detours: no database {path}")
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

guided = 0
rows = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() != "SIGNAL":
        continue
    guides = net.getGuides()
    if not guides:
        continue
    guided += 1
    boxes = [guide.getBox() for guide in guides]
    guide_span = (max(b.xMax() for b in boxes) - min(b.xMin() for b in boxes)
                  + max(b.yMax() for b in boxes) - min(b.yMin() for b in boxes)) / dbu
    pins = [term.getBBox() for term in net.getITerms()] + [term.getBBox() for term in net.getBTerms()]
    if len(pins) < 2:
        continue
    xs = [(b.xMin() + b.xMax()) / 2 / dbu for b in pins]
    ys = [(b.yMin() + b.yMax()) / 2 / dbu for b in pins]
    pin_span = max(xs) - min(xs) + max(ys) - min(ys)
    if guide_span - pin_span > EXCESS_UM:
        rows.append((guide_span - pin_span, net.getName(), pin_span, min(xs), min(ys), max(xs), max(ys)))
if guided == 0:
    sys.exit(f"guide_detours: no route guides in {path}")
rows.sort(reverse=True)
print(f"{path}: {guided} nets with guides; {len(rows)} whose guides reach more than "
      f"{EXCESS_UM:.0f} um beyond their pins' box")
print(f"{'net':36s} {'excess um':>9s} {'pins HPWL':>9s}  pin box (um)")
for excess, name, span, x0, y0, x1, y1 in rows[:20]:
    print(f"{name:36s} {excess:9.0f} {span:9.0f}  ({x0:.0f}, {y0:.0f}) to ({x1:.0f}, {y1:.0f})")
