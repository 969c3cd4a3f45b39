# Buffer places along the routed wire of long nets, for the ECO stage's buffering round
#
#   BUFFER_DB=routed.odb BUFFER_NETS=nets.txt BUFFER_PLAN=plan.txt BUFFER_SPAN=700 [BUFFER_ROOT=1] \
#       openroad -python -no_init -exit flow/route_buffers.py
#
# Design repair buffers a net along a Steiner tree of its pins. A net with pins on both edges of an
# SRAM row gets its tree straight over the macro, which met1 to met4 cannot cross, so repair's
# buffers land on the two edges and the net between them is routed round through the column gaps,
# with several millimetres of wire behind one driver (record "Release 1.1, run rc-6": 625 slew
# misses, worst 5.79 ns at u_err0/u_macro/addr1[2] behind 3.7 mm of wire). Here the routed wire
# itself is the tree: each named net's wire is read as a graph, rooted at its driver, and cut where
# the wire below a cut would exceed BUFFER_SPAN um, so that no driver sees more than that. A buffer
# goes at each cut, on the route, and takes the loads below it. A net that breaks an antenna rule
# by a factor f is cut into at least 1.5 f pieces, so that no gate sees more than about two thirds
# of the metal that its limit allows. The plan names every buffer's
# place, its driver (the net's driver or an earlier buffer) and its loads; flow/route_buffers.tcl
# makes the edits.
#
# Plan lines:
#   net NAME
#   buffer ID PARENT X_UM Y_UM          PARENT is 'root' or an earlier buffer's ID of the same net
#   load ID INSTANCE PIN                a load that moves to buffer ID's output
#   wire ID X0 Y0 X1 Y1                 a box of the old wire that the piece driven by ID ('root':
#                                       the net's driver) keeps as its route corridor
import collections
import heapq
import math
import os
import sys

import odb


def fail(message):
    sys.exit(f"route_buffers: {message}")


for key in ("BUFFER_DB", "BUFFER_NETS", "BUFFER_PLAN", "BUFFER_SPAN"):
    if not os.environ.get(key):
        fail(f"{key} is not set")
for key in ("BUFFER_DB", "BUFFER_NETS"):
    if not os.path.exists(os.environ[key]):
        fail(f"no file {os.environ[key]}")
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["BUFFER_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
span = float(os.environ["BUFFER_SPAN"]) * dbu
# BUFFER_ROOT=1: a named net (not an antenna one) that needs no cut gets one buffer at its driver
root_buffers = os.environ.get("BUFFER_ROOT") == "1"

macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def over_macro(x, y):
    return any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in macros)


def wire_graph(net):
    """Adjacency of the wire's points in the plane, and the point at each pin"""
    wire = net.getWire()
    if wire is None:
        return None, None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    adjacency = collections.defaultdict(set)
    junctions = {}
    pins = {}
    previous = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            previous = None
        elif op in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = junctions.get(decoder.getJunctionValue())
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            junctions[decoder.getJunctionId()] = point
            adjacency[point]
            if previous is not None and previous != point:
                adjacency[previous].add(point)
                adjacency[point].add(previous)
            previous = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            if previous is not None:
                junctions[decoder.getJunctionId()] = previous
        elif op == odb.dbWireDecoder.ITERM:
            if previous is not None:
                pins[decoder.getITerm().getId()] = previous
    join_tees(adjacency)
    return adjacency, pins


def join_tees(adjacency, tolerance=300):
    """The router starts each path afresh, often on another path's segment and not at a point of
    it: such a segment is split at the nearest place to the path's end, which joins the two"""
    segments = {tuple(sorted((a, b))) for a in adjacency for b in adjacency[a]}
    for point in list(adjacency):
        px, py = point
        for a, b in list(segments):
            if point in (a, b):
                continue
            if a[0] == b[0] and min(a[1], b[1]) < py < max(a[1], b[1]) and abs(px - a[0]) <= tolerance:
                split = (a[0], py)
            elif a[1] == b[1] and min(a[0], b[0]) < px < max(a[0], b[0]) and abs(py - a[1]) <= tolerance:
                split = (px, a[1])
            else:
                continue
            segments.discard((a, b))
            adjacency[a].discard(b)
            adjacency[b].discard(a)
            for end in (a, b):
                adjacency[end].add(split)
                adjacency[split].add(end)
                segments.add(tuple(sorted((end, split))))
            if split != point:
                adjacency[point].add(split)
                adjacency[split].add(point)
                segments.add(tuple(sorted((point, split))))
            break


def nearest(adjacency, box):
    cx, cy = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return min(adjacency, key=lambda p: abs(p[0] - cx) + abs(p[1] - cy))


def length(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def plan_net(net, factor):
    adjacency, pins = wire_graph(net)
    if not adjacency:
        return None, "no wire"
    net_span = span
    if factor is not None:
        wire = sum(length(a, b) for a in adjacency for b in adjacency[a]) / 2
        net_span = min(span, wire / math.ceil(1.5 * factor))
    driver = None
    loads = []
    for term in net.getITerms():
        if term.isOutputSignal():
            driver = term
        elif term.isInputSignal():
            loads.append(term)
    if driver is None or list(net.getBTerms()):
        return None, "no cell driver"
    # A pin's own shape joins the wire ends on it: the points on or next to each pin are tied together
    point_of = {}
    halo = 500
    for term in list(net.getITerms()):
        box = term.getBBox()
        on_pin = [p for p in adjacency
                  if box.xMin() - halo <= p[0] <= box.xMax() + halo and box.yMin() - halo <= p[1] <= box.yMax() + halo]
        for a in on_pin:
            for b in on_pin:
                if a != b:
                    adjacency[a].add(b)
        point_of[term.getId()] = pins.get(term.getId()) or nearest(adjacency, box)
    root = point_of[driver.getId()]
    # Shortest-path tree over the wire from the driver
    distance = {root: 0}
    parent = {root: None}
    queue = [(0, root)]
    while queue:
        d, point = heapq.heappop(queue)
        if d > distance[point]:
            continue
        for other in adjacency[point]:
            nd = d + length(point, other)
            if nd < distance.get(other, float("inf")):
                distance[other] = nd
                parent[other] = point
                heapq.heappush(queue, (nd, other))
    for term in loads:
        if point_of[term.getId()] not in distance:
            return None, "wire not connected"
    # Keep only the wire that leads to a load
    children = collections.defaultdict(list)
    needed = set()
    for term in loads:
        point = point_of[term.getId()]
        while point is not None and point not in needed:
            needed.add(point)
            point = parent[point]
    for point in needed:
        if parent[point] is not None:
            children[parent[point]].append(point)
    loads_at = collections.defaultdict(list)
    for term in loads:
        loads_at[point_of[term.getId()]].append(term)
    # Bottom up: the wire that each point's branch shows its parent, with a cut on the edge above a
    # point each time the wire below would pass the span
    order = sorted(needed, key=lambda p: -distance[p])
    below = collections.Counter()
    cuts = collections.defaultdict(list)  # tree point: distances of cuts up the edge above it
    for point in order:
        above = parent[point]
        if above is None:
            continue
        edge = length(point, above)
        run = below[point]
        walked = 0
        while run + (edge - walked) > net_span:
            walked += max(0, net_span - run)
            cuts[point].append(walked)
            run = 0
        below[above] += run + (edge - walked)
    if not cuts:
        if not root_buffers or factor is not None:
            return None, "short"
        # A net whose wire needs no cut but still misses its limit hangs on a driver that cannot
        # drive it (a macro pin, a flop or a gate at its largest size): one buffer at the driver
        # takes every load and the whole wire
        return ([[0, "root", root[0], root[1], list(loads)]],
                {0: [(parent[p], p) for p in needed if parent[p] is not None]}), None
    # Top down: buffers in order from the driver, each with its parent buffer and its loads
    buffers = []  # [number, parent number or 'root', x, y, loads]
    wires = collections.defaultdict(list)  # 'root' or buffer number: the wire's pieces that it drives
    stack = [(child, "root") for child in children.get(root, [])]
    while stack:
        point, owner = stack.pop()
        above = parent[point]
        edge = length(point, above)
        start = above
        for walked in sorted(cuts.get(point, []), reverse=True):
            fraction = walked / edge if edge else 0
            x = round(point[0] + (above[0] - point[0]) * fraction)
            y = round(point[1] + (above[1] - point[1]) * fraction)
            if over_macro(x, y):
                x, y = point
            wires[owner].append((start, (x, y)))
            start = (x, y)
            buffers.append([len(buffers), owner, x, y, []])
            owner = len(buffers) - 1
        wires[owner].append((start, point))
        if owner != "root":
            buffers[owner][4].extend(loads_at.get(point, []))
        for child in children.get(point, []):
            stack.append((child, owner))
    return (buffers, wires), None


# Each line names a net, and for an antenna miss also the factor by which its worst ratio exceeds
# the limit: such a net is cut into at least 1.5 times that many pieces along its wire
requests = []
for line in open(os.environ["BUFFER_NETS"]):
    words = line.split()
    if not words:
        continue
    if len(words) > 2:
        fail(f"unread line in {os.environ['BUFFER_NETS']}: {line.strip()}")
    if any(name == words[0] for name, _ in requests):
        fail(f"net {words[0]} is named twice")
    requests.append((words[0], float(words[1]) if len(words) == 2 else None))
names = [name for name, _ in requests]
skipped = collections.Counter()
planned_nets = 0
planned_buffers = 0
with open(os.environ["BUFFER_PLAN"], "w") as out:
    for name, factor in requests:
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name}")
        planned, reason = plan_net(net, factor)
        if reason:
            skipped[reason] += 1
            continue
        buffers, wires = planned
        # Buffers whose subtree holds no load are left out; their children take their parent
        has_load = {}
        for number, owner, x, y, terms in reversed(buffers):
            has_load[number] = has_load.get(number, False) or bool(terms)
            if owner != "root" and has_load[number]:
                has_load[owner] = True
        remap = {}
        kept = []
        for number, owner, x, y, terms in buffers:
            while owner != "root" and not has_load.get(owner):
                owner = buffers[owner][1]
            if not has_load[number]:
                continue
            owner = remap.get(owner, owner)
            remap[number] = len(kept)
            kept.append((remap[number], owner, x, y, terms))
        if not kept:
            skipped["no load below a cut"] += 1
            continue
        planned_nets += 1
        planned_buffers += len(kept)
        out.write(f"net {name}\n")
        for number, owner, x, y, terms in kept:
            out.write(f"buffer {number} {owner} {x / dbu:.3f} {y / dbu:.3f}\n")
            for term in terms:
                out.write(f"load {number} {term.getInst().getName()} {term.getMTerm().getName()}\n")
        # The wire that each piece drives, for its route corridor: the root's and each kept
        # buffer's (a buffer left out drives no load, so its wire is dropped)
        for owner, pieces in wires.items():
            if owner != "root" and owner not in remap:
                continue
            piece = "root" if owner == "root" else remap[owner]
            for a, b in pieces:
                out.write(f"wire {piece} {min(a[0], b[0]) / dbu:.3f} {min(a[1], b[1]) / dbu:.3f} "
                          f"{max(a[0], b[0]) / dbu:.3f} {max(a[1], b[1]) / dbu:.3f}\n")
print(f"route_buffers: {len(names)} nets named, {planned_nets} planned with {planned_buffers} buffers; "
      f"left: {dict(skipped)}")
