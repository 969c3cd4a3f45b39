# Layout picture from a placed or routed DEF, drawn with KLayout's Qt painter
import math
import re
import sys
import zlib

import numpy
import pya

# Units, matched on the first level of the instance name
UNITS = [
    ("u_lane0..3_fifo", r"u_lane\d_fifo$", "#4e79a7"),
    ("u_deskew", r"u_deskew$", "#76b7b2"),
    ("u_demod", r"u_demod$", "#59a14f"),
    ("u_cordic", r"u_cordic$", "#d4a017"),
    ("u_unwrap", r"u_unwrap$", "#f28e2b"),
    ("u_update", r"u_update$", "#e15759"),
    ("u_synth", r"u_synth$", "#b07aa1"),
    ("u_regport", r"u_regport$", "#9c755f"),
    ("u_regs", r"u_regs$", "#ff9da7"),
    ("u_gate_* clock gates", r"u_gate_\w+$", "#17becf"),
    ("SRAM capture flops", r"u_(hist|corr|base)_(even|odd)$|u_err\d$", "#555555"),
    ("top level", r".*", "#b8b8b8"),
]
SKIPPED_MASTERS = r"__(fill|decap|tapvpwrvgnd)"

# Core clock tree, traced from this port through every cell without a Q output
CLOCK_PORT = "core_clk"
CLOCK_GATE_MASTERS = r"__s?dlclkp"

# Pin groups, drawn beside the die edge
PIN_GROUPS = [
    ("lane0..3", r"lane\d_"),
    ("core_clk, core_rst_n", r"core_"),
    ("scan", r"scan_|test_mode$"),
    ("register port", r"cfg_|status$|sweep_trig$"),
    ("dac_data, dac_valid", r"dac_"),
]
PIN_CLUSTER_GAP_UM = 150.0

WIDTH_PX = 1200
DIE_LEFT_PX = 84
DIE_TOP_PX = 52
DIE_WIDTH_PX = 800
LEGEND_LEFT_PX = 996


def fail(message):
    sys.stderr.write("render_layout: %s\n" % message)
    sys.exit(1)


# Cell sizes and output pins from the LEFs
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "outputs": set(), "block": False}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin is None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif pin is None and words[0] == "CLASS":
                    macro["block"] = words[1] == "BLOCK"
                elif pin is not None and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                    macro["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for name, macro in macros.items():
        if macro["size"] is None:
            fail("macro %s has no SIZE" % name)
    if not macros:
        fail("no MACRO in %s" % ", ".join(paths))
    return macros


# DEF statements of the wanted sections, as word lists, with a check of each section's count
def def_statements(path, wanted):
    section = None
    expected = 0
    found = 0
    words = []
    with open(path) as design:
        ended = False
        for line in design:
            head = line.split()
            if not head:
                continue
            if section is None:
                if len(head) == 3 and head[1].isdigit() and head[2] == ";":
                    section, expected, found = head[0], int(head[1]), 0
                elif head == ["PROPERTYDEFINITIONS"]:
                    section = head[0]
                elif head == ["END", "DESIGN"]:
                    ended = True
                elif head[0] in ("DESIGN", "UNITS", "DIEAREA"):
                    yield head[0], head
                continue
            if head[0] == "END" and len(head) == 2 and head[1] == section:
                if words or (section in wanted and found != expected):
                    fail("%s: %s holds %d statements, its header says %d" % (path, section, found, expected))
                yield section, None
                section = None
                continue
            if section not in wanted:
                continue
            words.extend(head)
            if words[-1] == ";":
                if words[0] != "-":
                    fail("%s: %s statement does not start with '-': %s" % (path, section, " ".join(words[:6])))
                found += 1
                yield section, words[:-1]
                words = []
    if section is not None:
        fail("%s ends inside %s" % (path, section))
    if not ended:
        fail("%s has no END DESIGN" % path)


def numbers_of(words):
    return [float(word) for word in words if re.match(r"-?\d+(\.\d+)?$", word)]


def read_def(path, macros):
    design = {"cells": [], "pins": [], "nets": {}, "blockages": [], "regions": []}
    complete = set()
    for section, words in def_statements(path, ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "REGIONS")):
        if words is None:
            complete.add(section)
        elif section == "DESIGN":
            design["name"] = words[1]
        elif section == "UNITS":
            design["dbu"] = float(words[3])
        elif section == "DIEAREA":
            numbers = numbers_of(words)
            if len(numbers) != 4:
                fail("%s: DIEAREA is not one rectangle" % path)
            design["die"] = numbers
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            if master not in macros:
                fail("%s: master %s of %s is in no LEF" % (path, master, name))
            status = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
            if status:
                at = status[0]
                design["cells"].append((name, master, float(words[at + 2]), float(words[at + 3]), words[at + 5]))
        elif section == "PINS":
            status = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
            if status and "SPECIAL" not in words:
                at = status[0]
                net = words[words.index("NET") + 1] if "NET" in words else words[1]
                design["pins"].append((words[1], net, float(words[at + 2]), float(words[at + 3])))
        elif section == "NETS":
            pairs = []
            at = 2
            while at + 3 < len(words) and words[at] == "(" and words[at + 3] == ")":
                pairs.append((words[at + 1], words[at + 2]))
                at += 4
            design["nets"][words[1]] = pairs
        elif section == "BLOCKAGES":
            kind = "placement" if words[1] == "PLACEMENT" else words[2]
            numbers = numbers_of(words)
            for rect in range(len(numbers) // 4):
                design["blockages"].append((kind, numbers[4 * rect: 4 * rect + 4]))
        elif section == "REGIONS":
            numbers = numbers_of(words)
            for rect in range(len(numbers) // 4):
                design["regions"].append((words[1], numbers[4 * rect: 4 * rect + 4]))
    for key, statement in (("name", "DESIGN"), ("dbu", "UNITS"), ("die", "DIEAREA")):
        if key not in design:
            fail("%s has no %s statement" % (path, statement))
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in complete:
            fail("%s has no %s section" % (path, section))
    if not design["cells"]:
        fail("%s places no cell" % path)
    return design


# Routed segments of the named nets, as lines in DEF units
def read_routes(path, names):
    routes = {}
    for section, words in def_statements(path, ("NETS",)):
        if words is None or words[1] not in names:
            continue
        lines = []
        last = None
        at = words.index("+") if "+" in words else len(words)
        while at < len(words):
            word = words[at]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                last = None
                at += 2
            elif word == "(":
                close = words.index(")", at)
                point = words[at + 1: close]
                x = last[0] if point[0] == "*" else float(point[0])
                y = last[1] if point[1] == "*" else float(point[1])
                if last is not None and (x, y) != last:
                    lines.append((last[0], last[1], x, y))
                last = (x, y)
                at = close + 1
            elif word in ("RECT", "VIRTUAL"):
                close = words.index(")", at)
                last = None if word == "RECT" else last
                at = close + 1
            else:
                at += 1
        routes[words[1]] = lines
    return routes


# Unit index of every cell from its name, then from its nets for cells named at the top
def assign_units(design, macros):
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    skipped = re.compile(SKIPPED_MASTERS)
    top_level = len(UNITS) - 1
    units = {}
    cells = {}
    for name, master, x, y, orient in design["cells"]:
        if skipped.search(master):
            continue
        cells[name] = (master, x, y, orient)
        if macros[master]["block"]:
            continue
        if "/" in name:
            first = name.split("/", 1)[0]
            units[name] = next(index for index, pattern in enumerate(patterns) if pattern.match(first))
        else:
            units[name] = None

    neighbours = {}
    for net, pairs in design["nets"].items():
        members = [inst for inst, _ in pairs if inst in units]
        if len(members) > 64:
            continue
        for inst in members:
            if units[inst] is None:
                neighbours.setdefault(inst, []).extend(member for member in members if member != inst)
    for _ in range(4):
        for inst, others in neighbours.items():
            if units[inst] is not None:
                continue
            votes = {}
            for other in others:
                unit = units.get(other)
                if unit is not None and unit != top_level:
                    votes[unit] = votes.get(unit, 0) + 1
            if votes:
                units[inst] = max(votes, key=votes.get)
    for inst in units:
        if units[inst] is None:
            units[inst] = top_level
    return cells, units


# Cells and nets of the clock tree below a port, with the sinks counted below each net
def trace_clock(design, macros, cells, port):
    port_nets = [net for name, net, _, _ in design["pins"] if name == port]
    if not port_nets or port_nets[0] not in design["nets"]:
        fail("no pin %s with its net in the DEF" % port)
    loads = {}
    drivers = {}
    for net, pairs in design["nets"].items():
        for inst, pin in pairs:
            if inst == "PIN" or inst not in cells:
                continue
            if pin in macros[cells[inst][0]]["outputs"]:
                drivers.setdefault(inst, []).append(net)
            else:
                loads.setdefault(net, []).append(inst)

    tree_cells = {}
    tree_nets = {}
    order = []
    frontier = [(port_nets[0], 0)]
    while frontier:
        net, depth = frontier.pop()
        if net in tree_nets:
            continue
        tree_nets[net] = depth
        order.append(net)
        for inst in loads.get(net, []):
            macro = macros[cells[inst][0]]
            if macro["block"] or macro["outputs"] & {"Q", "Q_N"} or inst in tree_cells:
                continue
            tree_cells[inst] = depth + 1
            for out_net in drivers.get(inst, []):
                frontier.append((out_net, depth + 1))

    sinks = {}
    for net in reversed(order):
        count = 0
        for inst in loads.get(net, []):
            if inst in tree_cells:
                count += sum(sinks.get(out_net, 0) for out_net in drivers.get(inst, []))
            else:
                count += 1
        sinks[net] = count
    return tree_cells, tree_nets, sinks, loads, drivers


def colour(text, alpha=255):
    return pya.QColor(int(text[1:3], 16), int(text[3:5], 16), int(text[5:7], 16), alpha)


def png_bytes(rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))
    chunk = lambda kind, data: (len(data).to_bytes(4, "big") + kind + data
                                + (zlib.crc32(kind + data) & 0xFFFFFFFF).to_bytes(4, "big"))
    header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 2, 0, 0, 0])
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
            + chunk(b"IEND", b""))


class Painter:
    # Qt fonts need KLayout's GUI application (klayout -z); under -zz the text is drawn from
    # KLayout's own stroke font, which has capitals only
    def __init__(self, image):
        self.painter = pya.QPainter(image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
        self.fonts = pya.Application.instance().main_window() is not None
        self.generator = pya.TextGenerator.default_generator()

    def text(self, x, y, text, size=13, ink="#202020", align="left", bold=False, halo=False):
        if self.fonts:
            font = pya.QFont("DejaVu Sans", 10)
            font.setPixelSize(size)
            font.setBold(bold)
            metrics = pya.QFontMetrics(font)
            width = metrics.horizontalAdvance(text)
            ascent = metrics.ascent() * 0.78
        else:
            region = self.generator.text(text, 0.001, size * 0.75)
            box = region.bbox()
            width = box.width() * 0.001
            ascent = size * 0.75
        shift = {"left": 0.0, "centre": -width / 2, "right": -width}[align]
        self.painter.save()
        self.painter.translate(x, y)
        path = pya.QPainterPath()
        if self.fonts:
            path.addText(shift, ascent / 2, font, text)
        else:
            for polygon in region.each_merged():
                for hole in range(-1, polygon.holes()):
                    points = polygon.each_point_hull() if hole < 0 else polygon.each_point_hole(hole)
                    path.addPolygon(pya.QPolygonF([pya.QPointF(shift + point.x * 0.001, ascent / 2 - point.y * 0.001)
                                                   for point in points]))
                    path.closeSubpath()
        if halo:
            self.painter.setPen(pya.QPen(pya.QBrush(pya.QColor(255, 255, 255, 230)), 3.5))
            self.painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255, 230)))
            self.painter.drawPath(path)
        self.painter.setPen(pya.QPen(pya.Qt.NoPen))
        self.painter.setBrush(pya.QBrush(colour(ink)))
        self.painter.drawPath(path)
        self.painter.restore()

    def rect(self, x, y, width, height, ink=None, fill=None, line=1.0, style=None, pattern=None):
        pen = pya.QPen(pya.Qt.NoPen) if ink is None else pya.QPen(pya.QBrush(colour(ink)), line)
        if style is not None:
            pen.setStyle(style)
        self.painter.setPen(pen)
        if fill is None:
            self.painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        elif pattern is not None:
            self.painter.setBrush(pya.QBrush(colour(fill), pattern))
        else:
            self.painter.setBrush(pya.QBrush(colour(fill) if isinstance(fill, str) else fill))
        self.painter.drawRect(pya.QRectF(x, y, width, height))

    def line(self, x1, y1, x2, y2, ink="#000000", width=1.0, alpha=255):
        pen = pya.QPen(pya.QBrush(colour(ink, alpha)), width)
        pen.setCapStyle(pya.Qt.RoundCap)
        self.painter.setPen(pen)
        self.painter.drawLine(pya.QLineF(x1, y1, x2, y2))

    def end(self):
        self.painter.end()


def main():
    for key in ("def_path", "png_path", "lefs"):
        if key not in globals():
            fail("missing -rd %s=..." % key)
    macros = read_lefs([path for path in lefs.split(",") if path])
    design = read_def(def_path, macros)
    cells, units = assign_units(design, macros)
    tree_cells, tree_nets, sinks, loads, drivers = trace_clock(design, macros, cells, CLOCK_PORT)
    if not sinks[next(iter(tree_nets))]:
        fail("nothing is driven by %s" % CLOCK_PORT)
    gate = re.compile(CLOCK_GATE_MASTERS)
    trunk = [net for net in tree_nets if any(inst in tree_cells and not gate.search(cells[inst][0])
                                             for inst in loads.get(net, []))]
    routes = read_routes(def_path, set(trunk))

    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = (value / dbu for value in design["die"])
    scale = DIE_WIDTH_PX / (die_x1 - die_x0)
    die_height_px = (die_y1 - die_y0) * scale
    height_px = int(DIE_TOP_PX + die_height_px + 64)
    to_x = lambda x: DIE_LEFT_PX + (x / dbu - die_x0) * scale
    to_y = lambda y: DIE_TOP_PX + (die_y1 - y / dbu) * scale

    # Cell area of each unit in each pixel, smoothed over its neighbours
    raster_width = int(math.ceil(DIE_WIDTH_PX))
    raster_height = int(math.ceil(die_height_px))
    area = numpy.zeros((len(UNITS), raster_height + 2, raster_width + 2))
    counts = [0] * len(UNITS)
    for name, unit in units.items():
        master, x, y, orient = cells[name]
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        column = int((x / dbu + width / 2 - die_x0) * scale) + 1
        row = int((die_y1 - y / dbu - height / 2) * scale) + 1
        area[unit, min(max(row, 0), raster_height + 1), min(max(column, 0), raster_width + 1)] += width * height
        counts[unit] += 1
    smooth = area
    for axis in (1, 2, 1, 2):
        smooth = (numpy.roll(smooth, 1, axis=axis) + 2 * smooth + numpy.roll(smooth, -1, axis=axis)) / 4
    smooth = smooth[:, 1:-1, 1:-1]
    total = smooth.sum(axis=0)
    dominant = smooth.argmax(axis=0)
    density = total * scale ** 2
    strength = numpy.clip(density / 0.45, 0.0, 1.0) ** 0.6
    palette = numpy.array([[int(hex_colour[index:index + 2], 16) for index in (1, 3, 5)]
                           for _, _, hex_colour in UNITS], dtype=float)
    rgb = 255.0 - strength[:, :, None] * (255.0 - palette[dominant])
    canvas = numpy.full((height_px, WIDTH_PX, 3), 255, dtype=numpy.uint8)
    canvas[DIE_TOP_PX: DIE_TOP_PX + raster_height, DIE_LEFT_PX: DIE_LEFT_PX + raster_width] = rgb.astype(numpy.uint8)
    image = pya.QImage.fromData(png_bytes(canvas)).convertToFormat(pya.QImage.Format_ARGB32)
    paint = Painter(image)

    # Fence regions and blockages
    for name, (x0, y0, x1, y1) in design["regions"]:
        paint.rect(to_x(x0), to_y(y1), (x1 - x0) / dbu * scale, (y1 - y0) / dbu * scale,
                   ink="#404040", line=1.2, style=pya.Qt.DashLine)
        paint.text(to_x(x0) + 4, to_y(y1) + 9, name + " fence", size=11, ink="#404040", halo=True)
    keepouts = [rect for kind, rect in design["blockages"] if kind == "placement"]
    for x0, y0, x1, y1 in keepouts:
        paint.rect(to_x(x0), to_y(y1), (x1 - x0) / dbu * scale, (y1 - y0) / dbu * scale,
                   ink="#b22222", fill="#b22222", line=1.5, pattern=pya.Qt.BDiagPattern)
        paint.text((to_x(x0) + to_x(x1)) / 2, (to_y(y0) + to_y(y1)) / 2 - 8, "PLL", size=13, bold=True,
                   ink="#b22222", align="centre", halo=True)
        paint.text((to_x(x0) + to_x(x1)) / 2, (to_y(y0) + to_y(y1)) / 2 + 8, "keep-out", size=13, bold=True,
                   ink="#b22222", align="centre", halo=True)

    # SRAMs, named by their wrapper
    for name, (master, x, y, orient) in cells.items():
        if not macros[master]["block"]:
            continue
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        paint.rect(to_x(x), to_y(y) - height * scale, width * scale, height * scale,
                   ink="#303030", fill=pya.QColor(236, 236, 236), line=1.2)
        label = name.rsplit("/", 1)[0] if "/" in name else name
        paint.text(to_x(x) + width * scale / 2, to_y(y) - height * scale / 2, label, size=14,
                   align="centre", bold=True, ink="#303030")

    # Core clock tree: routed nets above the leaves, width by the sinks below
    most = max(sinks[net] for net in trunk) if trunk else 1
    for net in sorted(trunk, key=lambda net: sinks[net]):
        weight = math.sqrt(sinks[net] / most)
        for x1, y1, x2, y2 in routes.get(net, []):
            paint.line(to_x(x1), to_y(y1), to_x(x2), to_y(y2), ink="#000000", width=0.6 + 3.4 * weight,
                       alpha=int(70 + 185 * min(1.0, 2.5 * weight)))
    for inst in tree_cells:
        master, x, y, _ = cells[inst]
        if gate.search(master):
            continue
        width, height = macros[master]["size"]
        below = sum(sinks.get(net, 0) for net in drivers.get(inst, []))
        size = 2.0 + 4.0 * math.sqrt(below / most)
        paint.rect(to_x(x + width * dbu / 2) - size / 2, to_y(y + height * dbu / 2) - size / 2, size, size,
                   fill="#000000")

    # Die outline and pin groups
    paint.rect(DIE_LEFT_PX, DIE_TOP_PX, DIE_WIDTH_PX, die_height_px, ink="#000000", line=1.5)
    groups = {}
    for name, net, x, y in design["pins"]:
        base = re.sub(r"\[\d+\]$", "", name)
        label = next((label for label, pattern in PIN_GROUPS if re.match(pattern, base)), base)
        distances = {"west": x / dbu - die_x0, "east": die_x1 - x / dbu,
                     "south": y / dbu - die_y0, "north": die_y1 - y / dbu}
        side = min(distances, key=distances.get)
        along = y / dbu if side in ("west", "east") else x / dbu
        groups.setdefault((label, side), []).append((along, base))
    for (label, side), pins in sorted(groups.items()):
        pins.sort()
        clusters = [[pins[0]]]
        for pin in pins[1:]:
            if pin[0] - clusters[-1][-1][0] > PIN_CLUSTER_GAP_UM:
                clusters.append([])
            clusters[-1].append(pin)
        for cluster in clusters:
            names = sorted(set(base for _, base in cluster))
            text = ", ".join(names) if len(names) <= 2 else label
            low, high = cluster[0][0], cluster[-1][0]
            if side in ("west", "east"):
                top, bottom = to_y(high * dbu) - 2, to_y(low * dbu) + 2
                x = DIE_LEFT_PX - 7 if side == "west" else DIE_LEFT_PX + DIE_WIDTH_PX + 2
                paint.rect(x, top, 5, bottom - top, fill="#006d77")
                lines = text.split(", ") if side == "east" else [text]
                for index, part in enumerate(lines):
                    offset = (index - (len(lines) - 1) / 2) * 15
                    if side == "west":
                        paint.text(x - 5, (top + bottom) / 2 + offset, part, size=13, align="right", ink="#006d77")
                    else:
                        paint.text(x + 10, (top + bottom) / 2 + offset, part + ("," if index < len(lines) - 1 else ""),
                                   size=13, ink="#006d77")
            else:
                left, right = to_x(low * dbu) - 2, to_x(high * dbu) + 2
                y = DIE_TOP_PX - 7 if side == "north" else DIE_TOP_PX + die_height_px + 2
                paint.rect(left, y, right - left, 5, fill="#006d77")
                paint.text((left + right) / 2, y - 10 if side == "north" else y + 16, text, size=13,
                           align="centre", ink="#006d77")

    # Scale bar and caption
    bar_um = 500.0
    bar_y = DIE_TOP_PX + die_height_px + 40
    paint.rect(DIE_LEFT_PX, bar_y, bar_um * scale, 4, fill="#202020")
    paint.text(DIE_LEFT_PX + bar_um * scale + 8, bar_y + 2, "%d um" % bar_um, size=12)
    caption = globals().get("caption") or "%s, %s" % (design["name"], def_path.rsplit("/", 1)[-1])
    paint.text(DIE_LEFT_PX, 16, caption, size=15, bold=True)
    paint.text(DIE_LEFT_PX + DIE_WIDTH_PX, 16, "die %.0f x %.0f um" % (die_x1 - die_x0, die_y1 - die_y0),
               size=13, align="right", ink="#505050")

    # Legend
    y = DIE_TOP_PX + 6
    paint.text(LEGEND_LEFT_PX, y, "Cells by unit", size=14, bold=True)
    y += 22
    for (label, _, hex_colour), count in zip(UNITS, counts):
        paint.rect(LEGEND_LEFT_PX, y - 6, 14, 12, fill=hex_colour)
        paint.text(LEGEND_LEFT_PX + 20, y, label, size=12)
        paint.text(WIDTH_PX - 6, y, "{:,}".format(count), size=11, align="right", ink="#707070")
        y += 21
    y += 6
    paint.rect(LEGEND_LEFT_PX, y - 6, 14, 12, ink="#303030", fill=pya.QColor(236, 236, 236))
    paint.text(LEGEND_LEFT_PX + 20, y, "SRAM macro", size=12)
    y += 22
    paint.rect(LEGEND_LEFT_PX, y - 6, 14, 12, ink="#b22222", fill="#b22222", pattern=pya.Qt.BDiagPattern)
    paint.text(LEGEND_LEFT_PX + 20, y, "PLL keep-out", size=12)
    y += 22
    if trunk:
        paint.line(LEGEND_LEFT_PX, y, LEGEND_LEFT_PX + 14, y, width=2.5)
        paint.text(LEGEND_LEFT_PX + 20, y, "%s tree" % CLOCK_PORT, size=12)
        y += 22
    paint.rect(LEGEND_LEFT_PX, y - 3, 14, 6, fill="#006d77")
    paint.text(LEGEND_LEFT_PX + 20, y, "pins", size=12)
    y += 34
    notes = ["Shade follows cell density.", "Buffers named at the top", "count for the unit of their", "nets. Filler and tap cells", "are left out."]
    if trunk:
        notes[-1] += " Clock wires are"
        notes += ["drawn wider with more", "sinks below them."]
    for note in notes:
        paint.text(LEGEND_LEFT_PX, y, note, size=11, ink="#606060")
        y += 15
    paint.end()

    if not image.convertToFormat(pya.QImage.Format_RGB888).save(png_path, "PNG", 0):
        fail("cannot write %s" % png_path)
    print("render_layout: %s, %d cells drawn, %d clock tree cells, %d trunk nets"
          % (png_path, sum(counts), len(tree_cells), len(trunk)))


try:
    main()
except SystemExit:
    raise
except Exception as error:
    fail("%s: %s" % (type(error).__name__, error))
