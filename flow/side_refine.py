# Probe, not part of the flow: cells put on the side of SRAM row R2 where their connections are,
# after global placement (record eco-buffer-1)
#
#   SIDE_IN=build/marlin_sle/6_global_place.odb SIDE_OUT=build/marlin_sle/6_side.odb \
#       SIDE_REPORT=build/marlin_sle/6_side.rpt openroad -python -no_init -exit flow/side_refine.py
#
# The SRAM rows close met1 to met4, so a net with pins in channel B (below row R2) and in channel A
# (above it) must be routed round through the column gaps. The placer counts such a net by its
# bounding box and sees no obstacle, and it splits the update, the table-read multiplexers and
# the error banks' read multiplexers between the two channels with no regard to the row (192 nets
# straight across row R2 after global placement in release 1.0, README "Open items"). Here each
# net's cost is the number of SRAM rows between its lowest and highest pin, and a cell in channel
# A or B moves to the mirror position on the other side of row R2 where that lowers the summed
# cost of its nets. Cells are taken by gain, in passes, until no move gains. Detailed placement
# then legalizes them. Cells in the front-end fence, fixed cells and nets of more than
# MAX_FANOUT pins (resets, enables and clocks, which repair buffers as trees) take no part.
import collections
import fnmatch
import os
import sys

import odb

MAX_FANOUT = 64
MAX_PASSES = 20
# Share of a channel's free area that moves may fill, net of what they take out
FILL_LIMIT = 0.5


def fail(message):
    sys.exit(f"side_refine: {message}")


for key in ("SIDE_IN", "SIDE_OUT", "SIDE_REPORT"):
    if not os.environ.get(key):
        fail(f"{key} is not set")
if not os.path.exists(os.environ["SIDE_IN"]):
    fail(f"no database {os.environ['SIDE_IN']}")

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["SIDE_IN"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# SRAM rows: macros grouped by their lower edge
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    fail("no SRAM in the database")
rows = {}
for inst in macros:
    box = inst.getBBox()
    rows.setdefault(box.yMin(), []).append(box)
rows = [(min(b.xMin() for b in boxes), max(b.xMax() for b in boxes), y, max(b.yMax() for b in boxes))
        for y, boxes in sorted(rows.items())]
if len(rows) != 3:
    fail(f"{len(rows)} SRAM rows, the floorplan has 3")
x_lo = min(row[0] for row in rows[1:])
x_hi = max(row[1] for row in rows[1:])
centres = [(row[2] + row[3]) / 2 for row in rows]
r2_lo, r2_hi = rows[1][2], rows[1][3]
# Channel B lies between rows R3 and R2, channel A between R2 and R1
limits = {1: (rows[0][3], r2_lo), 2: (r2_hi, rows[2][2])}


def bounds(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def centre(inst):
    x0, y0, x1, y1 = bounds(inst)
    return (x0 + x1) / 2, (y0 + y1) / 2


def band(x, y):
    """Channels by SRAM rows below the point; None west and east of the SRAM columns"""
    if x < x_lo or x > x_hi:
        return None
    return sum(1 for centre in centres if centre < y)


# Each net's terminals: movable cells by name, or a fixed band
nets = {}
cell_nets = collections.defaultdict(list)
cell_band = {}
movable = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or inst.isFixed() or inst.getGroup() is not None or master.getType() != "CORE":
        continue
    b = band(*centre(inst))
    if b in limits and bounds(inst)[1] >= limits[b][0] and bounds(inst)[3] <= limits[b][1]:
        movable[inst.getName()] = inst

for net in block.getNets():
    if net.isSpecial() or net.getSigType() != "SIGNAL":
        continue
    terms = list(net.getITerms())
    if len(terms) + len(list(net.getBTerms())) > MAX_FANOUT or len(terms) < 1:
        continue
    fixed = []
    cells = set()
    for term in terms:
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        inst = term.getInst()
        name = inst.getName()
        if name in movable:
            cells.add(name)
            continue
        ok, x, y = term.getAvgXY()
        if not ok:
            x, y = centre(inst)
        b = band(x, y)
        if b is not None:
            fixed.append(b)
    for term in net.getBTerms():
        box = term.getBBox()
        b = band((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
        if b is not None:
            fixed.append(b)
    if not cells or len(cells) + len(fixed) < 2:
        continue
    nets[net.getName()] = (fixed, sorted(cells))
    for name in cells:
        cell_nets[name].append(net.getName())

for name, inst in movable.items():
    cell_band[name] = band(*centre(inst))


def cost(net, moved=None, to=None):
    fixed, cells = nets[net]
    values = list(fixed) + [to if name == moved else cell_band[name] for name in cells]
    return max(values) - min(values)


def total_cost():
    return sum(cost(net) for net in nets)


def area(inst):
    x0, y0, x1, y1 = bounds(inst)
    return (x1 - x0) * (y1 - y0)


# Free area of each channel over the SRAM columns' span
placed = collections.Counter()
for name, inst in movable.items():
    placed[cell_band[name]] += area(inst)
free = {b: (x_hi - x_lo) * (hi - lo) - placed[b] for b, (lo, hi) in limits.items()}
inflow = collections.Counter()

# SIDE_FORCE="PATTERN:CHANNEL ..." puts the cells whose names match on channel B or A first, and
# keeps them there
forced = set()
for item in os.environ.get("SIDE_FORCE", "").split():
    pattern, channel = item.rsplit(":", 1)
    if channel not in ("A", "B"):
        fail(f"unread SIDE_FORCE item {item}")
    for name in movable:
        if fnmatch.fnmatchcase(name, pattern):
            cell_band[name] = 1 if channel == "B" else 2
            forced.add(name)

before = total_cost()
crossing_before = sum(1 for net in nets if cost(net) > 0)
moves = collections.Counter()
for step in range(MAX_PASSES):
    gains = []
    for name in movable:
        if name in forced:
            continue
        current = cell_band[name]
        target = 3 - current
        gain = sum(cost(net) - cost(net, name, target) for net in cell_nets[name])
        if gain > 0:
            gains.append((gain, name))
    moved = 0
    for _, name in sorted(gains, key=lambda item: (-item[0], item[1])):
        current = cell_band[name]
        target = 3 - current
        gain = sum(cost(net) - cost(net, name, target) for net in cell_nets[name])
        if gain <= 0:
            continue
        inst = movable[name]
        if inflow[target] + area(inst) - inflow[current] > FILL_LIMIT * free[target]:
            continue
        cell_band[name] = target
        inflow[target] += area(inst)
        moved += 1
        moves[(current, target)] += 1
    if moved == 0:
        break

# Mirror positions across row R2, kept inside the target channel
for name, inst in movable.items():
    now = band(*centre(inst))
    if cell_band[name] == now:
        continue
    x, y = inst.getLocation()
    x0, y0, x1, y1 = bounds(inst)
    height = y1 - y0
    if now == 1:
        distance = r2_lo - y1
        new_y = min(r2_hi + distance, limits[2][1] - height)
    else:
        distance = y0 - r2_hi
        new_y = max(r2_lo - distance - height, limits[1][0])
    inst.setLocation(x, int(new_y))

after = total_cost()
crossing_after = sum(1 for net in nets if cost(net) > 0)
with open(os.environ["SIDE_REPORT"], "w") as report:
    report.write(f"nets judged: {len(nets)}, movable cells in channels A and B: {len(movable)}\n")
    report.write(f"passes: {step + 1}\n")
    report.write(f"cells moved from channel B to A: {moves[(1, 2)]}, from A to B: {moves[(2, 1)]}\n")
    report.write(f"area moved in, um2: channel B {inflow[1] / dbu / dbu:.0f}, channel A {inflow[2] / dbu / dbu:.0f}; "
                 f"free before, um2: channel B {free[1] / dbu / dbu:.0f}, channel A {free[2] / dbu / dbu:.0f}\n")
    report.write(f"nets across an SRAM row: {crossing_before} before, {crossing_after} after\n")
    report.write(f"rows crossed, summed over nets: {before} before, {after} after\n")
print(open(os.environ["SIDE_REPORT"]).read(), end="")
if after > before:
    fail("the moves raised the cost")
odb.write_db(db, os.environ["SIDE_OUT"])
