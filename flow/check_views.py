#!/usr/bin/env python3
"""Hand-off views against the final DEF, and read back into OpenSTA."""
import argparse
import re
import subprocess
import sys
from pathlib import Path


class Unparsed(Exception):
    pass


failures = []


def result(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not passed:
        failures.append(name)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Unparsed(f"{path} is missing")
    if path.stat().st_size == 0:
        raise Unparsed(f"{path} is empty")
    return path.read_text()


def expand_bus(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def describe(expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    changed = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    words = []
    if missing:
        words.append("missing " + " ".join(missing[:8]))
    if extra:
        words.append("extra " + " ".join(extra[:8]))
    if changed:
        words.append("direction or use differs on " + " ".join(changed[:8]))
    return ", ".join(words)


# DEF: die, pins and routing blockages
def read_def(path):
    text = read_text(path)
    pins = {}
    blockages = {}
    units = die = None
    declared = None
    section = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if section is None:
            if match := re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line):
                units = int(match[1])
            elif match := re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line):
                die = tuple(int(value) for value in match.groups())
            elif match := re.fullmatch(r"PINS (\d+) ;", line):
                section, declared = "PINS", int(match[1])
            elif re.fullmatch(r"BLOCKAGES \d+ ;", line):
                section = "BLOCKAGES"
            continue
        if line == f"END {section}":
            section = None
            continue
        if section == "PINS":
            if match := re.fullmatch(r"- (\S+) \+ NET \S+( \+ SPECIAL)? \+ DIRECTION (INPUT|OUTPUT|INOUT) "
                                     r"\+ USE (SIGNAL|CLOCK|POWER|GROUND)", line):
                pins[match[1]] = (match[3], match[4])
            elif not re.fullmatch(r"\+ PORT|\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)|"
                                  r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) F?[NSEW]( ;)?", line):
                raise Unparsed(f"{path} line {number}: {line}")
        else:
            if match := re.fullmatch(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line):
                blockages.setdefault(match[1], []).append(tuple(int(value) for value in match.groups()[1:]))
            elif not re.fullmatch(r"- PLACEMENT RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ;", line):
                raise Unparsed(f"{path} line {number}: {line}")
    if units is None or die is None or declared is None:
        raise Unparsed(f"{path}: no UNITS, DIEAREA or PINS section")
    if declared != len(pins):
        raise Unparsed(f"{path}: PINS {declared} declared, {len(pins)} read")
    return {"units": units, "die": die, "pins": pins, "blockages": blockages}


# LEF: every statement of the abstract must be one that is expected there
LEF_STATEMENTS = [
    r"VERSION \S+ ;", r'BUSBITCHARS "\[\]" ;', r'DIVIDERCHAR "/" ;', r"UNITS", r"DATABASE MICRONS \d+ ;",
    r"END UNITS", r"MACRO \S+", r"FOREIGN \S+ -?[\d.]+ -?[\d.]+ ;", r"CLASS BLOCK ;", r"ORIGIN -?[\d.]+ -?[\d.]+ ;",
    r"SYMMETRY [XYR90 ]+ ;", r"SIZE [\d.]+ BY [\d.]+ ;", r"PIN \S+", r"DIRECTION (INPUT|OUTPUT|INOUT) ;",
    r"USE (SIGNAL|CLOCK|POWER|GROUND) ;", r"SHAPE ABUTMENT ;", r"PORT", r"OBS", r"LAYER \S+ ;",
    r"RECT -?[\d.]+ -?[\d.]+ -?[\d.]+ -?[\d.]+ ;", r"END( \S+)?",
]


def read_lef(path):
    text = read_text(path)
    pins = {}
    obstructions = {}
    size = None
    pin = layer = None
    in_obs = False
    for number, raw in enumerate(text.splitlines(), 1):
        line = " ".join(raw.split())
        if not line:
            continue
        if not any(re.fullmatch(pattern, line) for pattern in LEF_STATEMENTS):
            raise Unparsed(f"{path} line {number}: {line}")
        words = line.split()
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = [None, None]
        elif words[0] == "DIRECTION" and pin:
            pins[pin][0] = words[1]
        elif words[0] == "USE" and pin:
            pins[pin][1] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and in_obs:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        elif words == ["END", pin or ""]:
            pin = None
        elif words == ["END"] and in_obs:
            in_obs = False
    if size is None or not pins:
        raise Unparsed(f"{path}: no SIZE or no PIN")
    return {"size": size, "pins": {name: tuple(value) for name, value in pins.items()}, "obstructions": obstructions}


def covered(box, rectangles):
    """Whether the union of rectangles covers box, by the grid of their edges inside it."""
    x1, y1, x2, y2 = box
    xs = sorted({x1, x2} | {x for r in rectangles for x in (r[0], r[2]) if x1 < x < x2})
    ys = sorted({y1, y2} | {y for r in rectangles for y in (r[1], r[3]) if y1 < y < y2})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rectangles):
                return False
    return True


# Verilog netlist as OpenROAD writes it: the top's port list and declarations
def read_verilog_ports(path, top):
    text = read_text(path)
    lines = text.splitlines()
    if sum(1 for line in lines if re.match(r"\s*module\s", line)) != 1:
        raise Unparsed(f"{path}: expected the one module {top}")
    if [line.strip() for line in lines if line.strip()][-1] != "endmodule":
        raise Unparsed(f"{path}: does not end with endmodule")
    start = next((index for index, line in enumerate(lines) if line.startswith(f"module {top} (")), None)
    if start is None:
        raise Unparsed(f"{path}: no module {top}")
    header = []
    index = start
    while True:
        header.append(lines[index])
        if lines[index].rstrip().endswith(");"):
            break
        index += 1
    names = re.fullmatch(rf"module {top} \((.*)\);", " ".join(line.strip() for line in header))
    if not names:
        raise Unparsed(f"{path} line {start + 1}: module header")
    listed = [name.strip() for name in names[1].split(",")]
    declared = {}
    for number in range(index + 1, len(lines)):
        line = lines[number].strip()
        if match := re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line):
            direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[match[1]]
            if match[4] in declared:
                raise Unparsed(f"{path} line {number + 1}: {match[4]} declared twice")
            bits = expand_bus(match[4], int(match[2]), int(match[3])) if match[2] else [match[4]]
            declared[match[4]] = {bit: direction for bit in bits}
        elif line.startswith(("wire ", "supply0 ", "supply1 ")) or re.match(r"\S+\s+\S+\s*\(", line):
            break
        elif line:
            raise Unparsed(f"{path} line {number + 1}: {line}")
    if sorted(listed) != sorted(declared):
        raise Unparsed(f"{path}: port list and declarations differ")
    return {bit: direction for bits in declared.values() for bit, direction in bits.items()}


# Liberty: a full parse of the grammar, so that no line goes unread
def liberty_tokens(text, path):
    pattern = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)
    position = 0
    line = 1
    tokens = []
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise Unparsed(f"{path} line {line}: {text[position:position + 40].splitlines()[0]}")
        token = match[0]
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unparsed(f"{path}: ends early")
        token, line = tokens[position]
        if expected is not None and token != expected:
            raise Unparsed(f"{path} line {line}: expected '{expected}', found '{token}'")
        position += 1
        return token

    def word():
        token, line = tokens[position] if position < len(tokens) else ("", 0)
        if token in ("", "(", ")", "{", "}", ":", ";", ","):
            raise Unparsed(f"{path} line {line}: expected a name or value, found '{token}'")
        return take()

    def statement():
        name = word()
        if tokens[position][0] == ":":
            take(":")
            value = [word()]
            while tokens[position][0] != ";":
                value.append(word())
            take(";")
            return {"kind": "attribute", "name": name, "value": " ".join(value).strip('"')}
        take("(")
        arguments = []
        while tokens[position][0] != ")":
            arguments.append(word().strip('"'))
            if tokens[position][0] == ",":
                take(",")
        take(")")
        if tokens[position][0] == "{":
            take("{")
            body = []
            while tokens[position][0] != "}":
                body.append(statement())
            take("}")
            return {"kind": "group", "name": name, "arguments": arguments, "body": body}
        take(";")
        return {"kind": "complex", "name": name, "arguments": arguments}

    library = statement()
    if position != len(tokens) or library["kind"] != "group" or library["name"] != "library":
        raise Unparsed(f"{path}: expected one library group")
    return library


def liberty_pins(path, top):
    library = parse_liberty(path)
    groups = [item for item in library["body"] if item["kind"] == "group"]
    cells = [group for group in groups if group["name"] == "cell"]
    if [cell["arguments"] for cell in cells] != [[top]]:
        raise Unparsed(f"{path}: expected the one cell {top}")
    types = {}
    for group in groups:
        if group["name"] == "type":
            fields = {item["name"]: item["value"] for item in group["body"] if item["kind"] == "attribute"}
            types[group["arguments"][0]] = expand_bus("", int(fields["bit_from"]), int(fields["bit_to"]))

    def attribute(group, name):
        values = [item["value"] for item in group["body"] if item["kind"] == "attribute" and item["name"] == name]
        return values[0] if values else None

    pins = {}
    supplies = {}
    for item in cells[0]["body"]:
        if item["kind"] == "group" and item["name"] == "pg_pin":
            supplies[item["arguments"][0]] = attribute(item, "pg_type")
        if item["kind"] != "group" or item["name"] not in ("pin", "bus"):
            continue
        if item["name"] == "pin":
            pins[item["arguments"][0]] = attribute(item, "direction")
            continue
        name = item["arguments"][0]
        bits = [name + bit for bit in types[attribute(item, "bus_type")]]
        inner = {group["arguments"][0]: attribute(group, "direction") or attribute(item, "direction")
                 for group in item["body"] if group["kind"] == "group" and group["name"] == "pin"}
        if sorted(inner) != sorted(bits):
            raise Unparsed(f"{path}: bus {name} pins differ from its type")
        pins.update(inner)
    return {name: (direction or "").upper() for name, direction in pins.items()}, supplies


# OpenSTA: every line it prints must be one of ours
def run_sta(sta, script, work, label):
    script_path = Path(work) / f"{label}.tcl"
    script_path.write_text(script)
    try:
        run = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(script_path)],
                             capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unparsed(f"{sta}: {error}")
    log = run.stdout + run.stderr
    (Path(work) / f"{label}.log").write_text(log)
    stray = [line for line in log.splitlines() if line.strip() and not line.startswith("check: ")]
    if run.returncode != 0 or stray:
        raise Unparsed(f"sta exit {run.returncode}: " + ("; ".join(stray[:3]) or "no message"))
    return [line[len("check: "):] for line in log.splitlines() if line.startswith("check: ")]


def apply_break(case, views, work):
    """Edits that a bad-input case makes to the views as read, never to the files."""
    for raw in read_text(case).splitlines():
        words = raw.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "remove-lef-pin":
            text = read_text(views["lef"])
            pin = re.escape(words[1])
            edited = re.sub(rf"\n  PIN {pin}\n.*?\n  END {pin}\n", "\n", text, flags=re.S)
            if edited == text:
                raise Unparsed(f"{case}: no pin {words[1]} in {views['lef']}")
            views["lef"] = work / "broken.lef"
            views["lef"].write_text(edited)
            print(f"break: LEF without pin {words[1]}")
        elif words[0] == "append-sdc":
            mode, line = words[1], " ".join(words[2:])
            key = f"sdc {mode}"
            copy = work / f"broken_{mode}.sdc"
            copy.write_text(read_text(views[key]) + line + "\n")
            views[key] = copy
            print(f"break: {mode} SDC with '{line}'")
        else:
            raise Unparsed(f"{case}: unknown edit {raw}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--top", default="marlin_sle")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    parser.add_argument("--cell-lib", action="append", required=True, help="Liberty read with the netlist")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--work", required=True)
    parser.add_argument("--break", dest="case", help="bad-input case to apply to the views as read")
    args = parser.parse_args()

    top = args.top
    folder = Path(args.views).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    views = {
        "gds": folder / f"{top}.gds",
        "lef": folder / f"{top}.lef",
        "netlist": folder / f"{top}.v",
        "powered netlist": folder / f"{top}_pwr.v",
        "spef max": folder / f"{top}_max.spef",
        "spef min": folder / f"{top}_min.spef",
        "sdc func": folder / f"{top}_func.sdc",
        "sdc shift": folder / f"{top}_shift.sdc",
        "liberty ss_100C_1v60": folder / f"{top}_ss_100C_1v60.lib",
        "liberty ff_n40C_1v95": folder / f"{top}_ff_n40C_1v95.lib",
    }
    if args.case:
        try:
            apply_break(args.case, views, work)
        except Unparsed as error:
            result("case", False, str(error))
            return 1

    # Every view present and not empty
    absent = [str(path) for path in views.values() if not path.is_file() or path.stat().st_size == 0]
    result("files", not absent,
           "missing or empty: " + " ".join(absent) if absent else f"{len(views)} views present, none empty")
    try:
        with open(views["gds"], "rb") as stream:
            header = stream.read(4)
        passed = header == b"\x00\x06\x00\x02"
        result("gds", passed, "GDSII header" if passed else "no GDSII header")
    except OSError as error:
        result("gds", False, str(error))
    for corner in ("max", "min"):
        key = f"spef {corner}"
        try:
            with open(views[key]) as stream:
                head = stream.read(2000)
            passed = head.startswith("*SPEF") and f'*DESIGN "{top}"' in head
            result(key, passed, f"SPEF of {top}" if passed else "no SPEF header for the design")
        except OSError as error:
            result(key, False, str(error))

    try:
        design = read_def(args.def_path)
    except Unparsed as error:
        result("def", False, str(error))
        print(f"check_views: {len(failures)} failed")
        return 1
    all_pins = design["pins"]
    signal_pins = {name: value[0] for name, value in all_pins.items() if value[1] in ("SIGNAL", "CLOCK")}
    supply_pins = {name: {"POWER": "primary_power", "GROUND": "primary_ground"}[value[1]]
                   for name, value in all_pins.items() if value[1] in ("POWER", "GROUND")}
    result("def", True, f"{len(all_pins)} pins, {len(signal_pins)} signal, routing blockages on "
           + " ".join(sorted(design["blockages"])))

    # LEF: pins, outline and the keep-out
    try:
        lef = read_lef(views["lef"])
        difference = describe(all_pins, lef["pins"])
        result("lef pins", not difference, difference or f"{len(lef['pins'])} pins equal the DEF's")
        units = design["units"]
        die = design["die"]
        outline = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
        passed = all(abs(a - b) < 0.0005 for a, b in zip(lef["size"], outline))
        result("lef size", passed, f"{lef['size'][0]} x {lef['size'][1]} um, DEF {outline[0]} x {outline[1]} um")
        open_layers = []
        for layer, boxes in sorted(design["blockages"].items()):
            for box in boxes:
                if not covered(tuple(value / units for value in box), lef["obstructions"].get(layer, [])):
                    open_layers.append(layer)
        keepout = " ".join(sorted(design["blockages"]))
        result("lef keep-out", bool(design["blockages"]) and not open_layers,
               f"open on {' '.join(open_layers)}" if open_layers else f"obstructed on {keepout}")
    except Unparsed as error:
        result("lef", False, str(error))

    # Netlists
    netlist_ports = None
    every_pin = {name: value[0] for name, value in all_pins.items()}
    for key, expected in (("netlist", signal_pins), ("powered netlist", every_pin)):
        try:
            ports = read_verilog_ports(views[key], top)
            difference = describe(expected, ports)
            result(f"{key} pins", not difference, difference or f"{len(ports)} ports equal the DEF's")
            if key == "netlist":
                netlist_ports = ports
        except Unparsed as error:
            result(f"{key} pins", False, str(error))

    # Liberty models: pins, then read with a wrapper that instantiates the block by the netlist's ports
    for condition in ("ss_100C_1v60", "ff_n40C_1v95"):
        key = f"liberty {condition}"
        try:
            pins, supplies = liberty_pins(views[key], top)
            difference = describe(signal_pins, pins)
            result(f"{key} pins", not difference, difference or f"{len(pins)} pins equal the DEF's")
            difference = describe(supply_pins, supplies)
            result(f"{key} supplies", not difference, difference or "pg_pins " + " ".join(
                f"{name} ({kind})" for name, kind in sorted(supplies.items())))
        except Unparsed as error:
            result(f"{key} pins", False, str(error))
        if netlist_ports is None:
            result(f"{key} read", False, "no netlist ports to build the wrapper from")
            continue
        buses = {}
        for name in netlist_ports:
            buses.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(name)
        declarations = []
        for base, bits in sorted(buses.items()):
            direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[netlist_ports[bits[0]]]
            indices = sorted(int(re.search(r"\[(\d+)\]$", bit)[1]) for bit in bits) if bits[0] != base else []
            declarations.append(f"  {direction} {f'[{indices[-1]}:{indices[0]}] ' if indices else ''}{base};")
        wrapper = work / f"wrapper_{condition}.v"
        wrapper.write_text(
            f"module {top}_wrapper ({', '.join(sorted(buses))});\n" + "\n".join(declarations) + "\n"
            + f"  {top} u_block ({', '.join(f'.{base}({base})' for base in sorted(buses))});\nendmodule\n")
        script = f"""read_liberty {views[key]}
read_verilog {wrapper}
link_design {top}_wrapper
puts "check: cell [get_property [get_cells u_block] ref_name]"
create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock core_clk [get_ports dac_valid]
set path [find_timing_paths -to [get_ports dac_valid]]
puts "check: arrival [format %.3f [expr {{12.5 - [get_property $path slack]}}]]"
"""
        try:
            lines = run_sta(args.sta, script, work, f"liberty_{condition}")
            arrival = [float(line.split()[1]) for line in lines if line.startswith("arrival ")]
            passed = f"cell {top}" in lines and len(arrival) == 1 and 0 < arrival[0] < 12.5
            result(f"{key} read", passed, f"linked as a {top} instance, dac_valid {arrival[0]:.3f} ns after core_clk"
                   if passed else "; ".join(lines) or "no result")
        except Unparsed as error:
            result(f"{key} read", False, str(error))

    # SDC of each mode read onto the netlist
    reads = "\n".join(f"read_liberty {Path(path).resolve()}" for path in args.cell_lib)
    for mode in ("func", "shift"):
        key = f"sdc {mode}"
        script = f"""{reads}
read_verilog {views['netlist']}
link_design {top}
read_sdc {views[key]}
puts "check: clocks [lsort [lmap clock [all_clocks] {{get_name $clock}}]]"
"""
        try:
            lines = run_sta(args.sta, script, work, f"sdc_{mode}")
            clocks = "clocks cfg_clk core_clk lane0_clk lane1_clk lane2_clk lane3_clk"
            result(key, lines == [clocks], f"read on the netlist with no unmatched name, {clocks}"
                   if lines == [clocks] else "; ".join(lines) or "no result")
        except Unparsed as error:
            result(key, False, str(error))

    # SPEF of each RC corner annotated onto the netlist
    for corner in ("max", "min"):
        key = f"spef {corner}"
        script = f"""{reads}
read_verilog {views['netlist']}
link_design {top}
read_spef {views[key]}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts "check: [lindex [regexp -inline {{Found \\d+ unannotated drivers}} $annotation] 0]"
"""
        try:
            lines = run_sta(args.sta, script, work, f"spef_{corner}")
            passed = len(lines) == 1 and lines[0].startswith("Found ")
            result(f"{key} read", passed, f"read on the netlist with no unmatched name, {lines[0][6:]}"
                   if passed else "; ".join(lines) or "no result")
        except Unparsed as error:
            result(f"{key} read", False, str(error))

    print("check_views: passed" if not failures else f"check_views: {len(failures)} failed ({', '.join(failures)})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
