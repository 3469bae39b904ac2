#!/usr/bin/env python3
import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

LIMIT_PS = 20.0
NEAR_UM = 0.0005
CORNERS = ("slow", "slow_fresh", "fast")
VIEWS_CORNERS = ("slow", "fast")
MODES = ("func", "func_fresh", "shift", "shift_fresh")
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
               "recovery_falling", "removal_rising", "removal_falling", "non_seq_setup_rising",
               "non_seq_setup_falling", "non_seq_hold_rising", "non_seq_hold_falling"}
PIN_ORDER_HEADER = ["order", "name", "direction", "layer", "x_um", "width_um", "group"]
DIRECTIONS = {"in": "input", "out": "output", "input": "input", "output": "output"}


class CheckError(Exception):
    pass


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def base_name(port):
    return port.split("[")[0]


def bit_index(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else -1


def near(a, b):
    return abs(a - b) < NEAR_UM


def shape_text(shape):
    layer, *corners = shape
    return f"{layer} " + " ".join(f"{value:.3f}" for value in corners)


# PORT TABLE OF THE INTERFACE NOTE

PORT_NAME = re.compile(r"``([a-z][a-z0-9_]*)(?:\[(\d+):(\d+)\])?``")


def expand_cell(text):
    """Port groups of one table cell: a list of (base names, msb, lsb)."""
    groups = []
    for item in [part.strip() for part in text.split(",")]:
        ends = [end.strip() for end in item.split("..")]
        names = []
        for end in ends:
            match = PORT_NAME.fullmatch(end)
            if not match:
                raise CheckError(f"unparsed port in the interface table: {end!r}")
            names.append(match.groups())
        if len(names) == 1:
            name, msb, lsb = names[0]
            groups.append(([name], msb, lsb))
            continue
        if len(names) != 2 or names[0][1:] != names[1][1:]:
            raise CheckError(f"unparsed port range in the interface table: {item!r}")
        first, last = names[0][0], names[1][0]
        differ = [index for index, (a, b) in enumerate(zip(first, last)) if a != b]
        if len(first) != len(last) or len(differ) != 1:
            raise CheckError(f"unparsed port range in the interface table: {item!r}")
        at = differ[0]
        letters = [chr(code) for code in range(ord(first[at]), ord(last[at]) + 1)]
        groups.append(([first[:at] + letter + first[at + 1:] for letter in letters], names[0][1], names[0][2]))
    return groups


def read_interface(path):
    """Rows of the port table, west to east: [(port bits, direction)] for each base name."""
    text = Path(path).read_text()
    section = re.search(r"^Ports\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n)", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no Ports section")
    table = re.search(r"^\.\. list-table::\n((?:[ \t]+\S.*\n|\n)+)", section.group(1), re.M)
    if not table:
        raise CheckError(f"{path}: the Ports section has no list-table")
    rows = []
    for line in table.group(1).splitlines():
        if not line.strip() or re.match(r"\s+:[a-z-]+:", line):
            continue
        if match := re.match(r"   \* - (.*)$", line):
            rows.append([match.group(1)])
        elif match := re.match(r"     - (.*)$", line):
            if not rows:
                raise CheckError(f"{path}: table cell before the first row")
            rows[-1].append(match.group(1))
        elif match := re.match(r"       (\S.*)$", line):
            if not rows:
                raise CheckError(f"{path}: continued cell before the first row")
            rows[-1][-1] += " " + match.group(1)
        else:
            raise CheckError(f"{path}: unparsed table line {line!r}")
    if not rows or rows[0][:2] != ["port", "dir"]:
        raise CheckError(f"{path}: the port table does not start with the columns port and dir")
    ports = []
    for row in rows[1:]:
        if len(row) != 3:
            raise CheckError(f"{path}: port table row {row[0]!r} has {len(row)} cells")
        groups = expand_cell(row[0])
        directions = [part.strip() for part in row[1].split(",")]
        if any(direction not in ("in", "out") for direction in directions):
            raise CheckError(f"{path}: unparsed direction {row[1]!r}")
        if len(directions) == 1:
            directions *= len(groups)
        if len(directions) != len(groups):
            raise CheckError(f"{path}: row {row[0]!r} gives {len(directions)} directions for {len(groups)} ports")
        for (names, msb, lsb), direction in zip(groups, directions):
            for name in names:
                port_bits = bits(name, int(msb), int(lsb)) if msb is not None else [name]
                ports.append((name, port_bits, DIRECTIONS[direction]))
    return ports


# PIN SETTINGS OF THE LAYOUT

def read_settings(path):
    """Pin layer and pin order as the layout's settings set them, evaluated by Tcl."""
    text = Path(path).read_text()
    section = re.search(r"^# PINS\n(.*?)^# [A-Z][A-Z ]*\n", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no PINS section")
    script = section.group(1) + "\nputs [list $pin_layer]\nputs [join $pin_order \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode:
        raise CheckError(f"{path}: the PINS section does not run: {result.stderr.strip()}")
    lines = result.stdout.splitlines()
    if len(lines) < 2:
        raise CheckError(f"{path}: the PINS section sets no pin order")
    return lines[0], lines[1:]


# ABSTRACT

def read_lef(path, macro="rxdsp"):
    lines = Path(path).read_text().splitlines()
    found = None
    pins = {}
    origin = (0.0, 0.0)
    foreign = None
    size = None
    state = "outside"
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path}:{number}"
        if state == "outside":
            if words[:2] == ["MACRO", macro]:
                found = True
                state = "macro"
            elif words[0] == "MACRO":
                state = "other_macro"
            continue
        if state == "other_macro":
            if words[0] == "END" and len(words) == 2 and words[1] != "PORT":
                state = "outside"
            continue
        if state == "macro":
            if words[0] in ("CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                continue
            if words[0] == "FOREIGN" and len(words) in (2, 4, 5):
                foreign = (float(words[2]), float(words[3])) if len(words) > 2 else (0.0, 0.0)
            elif words[0] == "ORIGIN" and len(words) == 3:
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                state = "pin"
            elif words[0] == "OBS" and len(words) == 1:
                state = "obs"
            elif words == ["END", macro]:
                state = "done"
            else:
                raise CheckError(f"{where}: unparsed macro statement {line!r}")
            continue
        if state == "pin":
            if words[0] == "DIRECTION" and len(words) == 2:
                pins[pin]["direction"] = words[1].lower()
            elif words[0] == "USE" and len(words) == 2:
                pins[pin]["use"] = words[1]
            elif words[0] == "PORT" and len(words) == 1:
                state = "port"
            elif words == ["END", pin]:
                state = "macro"
            elif words[0].startswith("ANTENNA") or words[0] in ("SHAPE", "NETEXPR", "MUSTJOIN", "TAPERRULE"):
                continue
            else:
                raise CheckError(f"{where}: unparsed statement {line!r} in pin {pin}")
            continue
        if state == "port":
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5:
                x0, y0, x1, y1 = (float(value) for value in words[1:])
                pins[pin]["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words == ["END"]:
                state = "pin"
            elif words[0] == "CLASS":
                continue
            else:
                raise CheckError(f"{where}: unparsed port statement {line!r} in pin {pin}")
            continue
        if state == "obs":
            if words == ["END"]:
                state = "macro"
            elif words[0] not in ("LAYER", "RECT", "POLYGON"):
                raise CheckError(f"{where}: unparsed obstruction {line!r}")
            continue
        if state == "done":
            if words[0] == "MACRO":
                state = "other_macro"
            elif words != ["END", "LIBRARY"]:
                raise CheckError(f"{where}: unparsed statement after the macro {line!r}")
    if not found or state not in ("done", "outside"):
        raise CheckError(f"{path} holds no complete MACRO {macro}")
    if size is None:
        raise CheckError(f"{path}: MACRO {macro} has no SIZE")
    for name, facts in pins.items():
        if facts["direction"] is None or not facts["shapes"]:
            raise CheckError(f"{path}: pin {name} has no direction or no shape")
    if foreign is None:
        raise CheckError(f"{path}: MACRO {macro} names no FOREIGN cell")
    # ORIGIN moves the macro's own frame onto the placement point, so the
    # outline lies at -ORIGIN in the frame that the shapes are given in.
    outline = (-origin[0], -origin[1], -origin[0] + size[0], -origin[1] + size[1])
    return outline, foreign, pins


# ROUTED LAYOUT

ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def read_def_pins(path):
    units = None
    die = None
    count = None
    text = []
    with open(path) as source:
        for line in source:
            if count is None:
                if match := re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line):
                    units = int(match.group(1))
                elif match := re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line):
                    die = tuple(int(value) for value in match.groups())
                elif match := re.match(r"\s*PINS\s+(\d+)\s*;", line):
                    count = int(match.group(1))
                continue
            if re.match(r"\s*END\s+PINS", line):
                break
            text.append(line)
        else:
            raise CheckError(f"{path} has no complete PINS section")
    if units is None or die is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA ahead of its pins")
    entries = [entry.strip() for entry in re.split(r";\s*\n", "".join(text)) if entry.strip()]
    if len(entries) != count:
        raise CheckError(f"{path}: PINS says {count}, the section holds {len(entries)}")
    pins = {}
    for entry in entries:
        words = entry.split()
        if words[0] != "-":
            raise CheckError(f"{path}: unparsed pin {entry[:60]!r}")
        name = words[1].replace("\\", "")
        if re.search(r"\+\s*USE\s+(POWER|GROUND)\b", entry):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(INPUT|OUTPUT|INOUT)\b", entry)
        place = re.findall(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not direction or len(place) != 1 or len(shapes) != len(re.findall(r"\+\s*LAYER\b", entry)) or not shapes:
            raise CheckError(f"{path}: unparsed pin {name}")
        x, y, orient = place[0]
        if orient not in ORIENTATIONS:
            raise CheckError(f"{path}: pin {name} has orientation {orient}")
        a, b, c, d = ORIENTATIONS[orient]
        boxes = []
        for layer, *corners in shapes:
            x0, y0, x1, y1 = (int(value) for value in corners)
            xs = [int(x) + a * px + b * py for px, py in ((x0, y0), (x1, y1))]
            ys = [int(y) + c * px + d * py for px, py in ((x0, y0), (x1, y1))]
            boxes.append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        pins[name] = {"direction": direction.group(1).lower(), "shapes": boxes}
    return tuple(value / units for value in die), pins


# NETLIST

def read_netlist_ports(path, module="rxdsp"):
    header = None
    ports = {}
    in_module = False
    statement = ""
    with open(path) as source:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if not in_module:
                if re.match(rf"module\s+{module}\s*\(", stripped):
                    in_module = True
                    statement = stripped
                    if ";" in statement:
                        header = statement
                continue
            if header is None:
                statement += " " + stripped
                if ";" in statement:
                    header = statement
                continue
            if stripped.startswith(("input", "output", "inout")):
                match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", stripped)
                if not match:
                    raise CheckError(f"{path}:{number}: unparsed port declaration {stripped!r}")
                direction, msb, lsb, name = match.groups()
                names = bits(name, int(msb), int(lsb)) if msb is not None else [name]
                for bit in names:
                    ports[bit] = direction
            elif stripped.startswith("endmodule"):
                break
    if header is None:
        raise CheckError(f"{path} has no module {module}")
    listed = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", header.split("(", 1)[1]))
    declared = {base_name(port) for port in ports}
    if listed != declared:
        raise CheckError(f"{path}: the port list and the declarations of {module} differ: "
                         f"{sorted(listed ^ declared)[:8]}")
    return ports


# LIBERTY

LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\[ \t]*\r?\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+))', re.S)


def liberty_tokens(path):
    text = Path(path).read_text()
    tokens = []
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CheckError(f"{path}: unparsed text at offset {position}: {text[position:position + 40]!r}")
            return tokens
        position = match.end()
        if match.group(1) or match.group(2):
            continue
        token = match.group(3) or match.group(4) or match.group(5)
        tokens.append(token[1:-1] if token.startswith('"') else token)


def parse_liberty(path):
    """The library group, each group as a dict of kind, arguments, attributes and subgroups."""
    tokens = liberty_tokens(path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: the file ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected {expected!r}, found {token!r} at token {position}")
        position += 1
        return token

    def arguments():
        take("(")
        values = []
        while True:
            token = take()
            if token == ")" and not values:
                return values
            if token in "{}();:,":
                raise CheckError(f"{path}: unexpected {token!r} in an argument list at token {position}")
            values.append(token)
            if take() == ")":
                return values
            if tokens[position - 1] != ",":
                raise CheckError(f"{path}: unexpected {tokens[position - 1]!r} in an argument list at token {position}")

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def group(kind, args):
        node = {"kind": kind, "args": args, "attributes": {}, "groups": []}
        while (name := take()) != "}":
            if peek() == ":":
                take(":")
                node["attributes"][name] = take()
            elif peek() == "(":
                values = arguments()
                if peek() == "{":
                    take("{")
                    node["groups"].append(group(name, values))
                else:
                    node["attributes"].setdefault(name, values)
            else:
                raise CheckError(f"{path}: unparsed statement {name!r} {peek()!r} in {kind}")
            if peek() == ";":
                take(";")
        return node

    if not tokens or take() != "library":
        raise CheckError(f"{path} does not start with a library group")
    library_args = arguments()
    take("{")
    library = group("library", library_args)
    if position != len(tokens):
        raise CheckError(f"{path}: text after the library group")
    return library


def read_model(path, cell_name="rxdsp"):
    """Pins of the model cell: direction, clock flag and (timing type, related pin) of each timing group."""
    library = parse_liberty(path)
    cells = [node for node in library["groups"] if node["kind"] == "cell" and node["args"] == [cell_name]]
    if len(cells) != 1:
        raise CheckError(f"{path} has no cell {cell_name}")
    pins = {}

    def add_pin(node, direction, inherited):
        if len(node["args"]) != 1:
            raise CheckError(f"{path}: pin group with {len(node['args'])} names")
        direction = node["attributes"].get("direction", direction)
        if direction not in ("input", "output", "inout"):
            raise CheckError(f"{path}: pin {node['args'][0]} has no direction")
        timing = inherited + [child for child in node["groups"] if child["kind"] == "timing"]
        pins[node["args"][0]] = {
            "direction": direction,
            "clock": node["attributes"].get("clock") == "true",
            "timing": [(child["attributes"].get("timing_type", "combinational"),
                        child["attributes"].get("related_pin", "")) for child in timing],
        }

    for node in cells[0]["groups"]:
        if node["kind"] == "pin":
            add_pin(node, None, [])
        elif node["kind"] == "bus":
            members = [child for child in node["groups"] if child["kind"] == "pin"]
            if not members:
                raise CheckError(f"{path}: bus {node['args'][0]} has no pin groups")
            inherited = [child for child in node["groups"] if child["kind"] == "timing"]
            for member in members:
                add_pin(member, node["attributes"].get("direction"), inherited)
    return pins


def write_wrapper(model_path, out_path):
    pins = read_model(model_path)
    buses = {}
    for name, pin in pins.items():
        buses.setdefault(base_name(name), []).append((bit_index(name), pin["direction"]))
    names = sorted(buses)
    lines = [f"module rxdsp_handoff ({', '.join(names)});"]
    for name in names:
        directions = {direction for _, direction in buses[name]}
        if len(directions) != 1:
            raise CheckError(f"{model_path}: bus {name} mixes directions")
        indices = sorted(index for index, _ in buses[name])
        width = "" if indices == [-1] else f" [{indices[-1]}:{indices[0]}]"
        lines.append(f"  {directions.pop()}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  rxdsp u_block (\n    {connections});")
    lines.append("endmodule")
    Path(out_path).write_text("\n".join(lines) + "\n")


# TIMING REPORTS

def read_timing(path, side, corner):
    if not Path(path).exists():
        raise CheckError(f"{path} is missing: the {side} timing at {corner} did not finish")
    lines = Path(path).read_text().splitlines()
    if not lines or not re.fullmatch(rf"handoff timing {side} \S+ \S+", lines[0]):
        raise CheckError(f"{path} is no {side} timing report")
    if lines[-1] != "end":
        raise CheckError(f"{path} ends early")
    ports = {}
    references = {}
    for line in lines[1:-1]:
        if match := re.fullmatch(r"reference (\S+) (\S+) late (-?[\d.]+) early (-?[\d.]+)", line):
            references[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
        elif match := re.fullmatch(r"port (\S+) (input|output|inout) (data|clock|constant|bound) "
                                   r"setup (none|-?\d+\.\d+) hold (none|-?\d+\.\d+)", line):
            name, direction, kind, setup, hold = match.groups()
            ports[name] = {"direction": direction, "kind": kind,
                           "setup": None if setup == "none" else float(setup),
                           "hold": None if hold == "none" else float(hold)}
        else:
            raise CheckError(f"{path}: unparsed line {line!r}")
    if not ports:
        raise CheckError(f"{path} lists no ports")
    if side == "flat" and not references:
        raise CheckError(f"{path} gives no reference arrival")
    return ports, references


def read_views_timing(path, corner):
    if not Path(path).exists():
        raise CheckError(f"{path} is missing: the flat timing of the views at {corner} did not finish")
    lines = Path(path).read_text().splitlines()
    if not lines or not re.fullmatch(rf"views timing {corner} \S+", lines[0]):
        raise CheckError(f"{path} is no flat timing of the views at {corner}")
    if lines[-1] != "end":
        raise CheckError(f"{path} ends early")
    result = {"unannotated": None, "bare": [], "modes": {}, "endpoints": {}}
    for line in lines[1:-1]:
        if match := re.fullmatch(r"parasitics unannotated (\d+) timed (\d+)", line):
            result["unannotated"] = int(match.group(1))
        elif match := re.fullmatch(r"bare (\S+)", line):
            result["bare"].append(match.group(1))
        elif match := re.fullmatch(r"mode (\S+) (setup|hold) worst (none|-?\d+\.\d+) total (-?\d+\.\d+) "
                                   r"unconstrained (\d+)", line):
            mode, check_name, worst, total, unconstrained = match.groups()
            result["modes"][(mode, check_name)] = {"worst": None if worst == "none" else float(worst),
                                                   "total": float(total), "unconstrained": int(unconstrained)}
        elif match := re.fullmatch(r"endpoint (\S+) (setup|hold) (-?\d+\.\d+) (\S+)", line):
            mode, check_name, slack, endpoint = match.groups()
            result["endpoints"].setdefault((mode, check_name), []).append((float(slack), endpoint))
        else:
            raise CheckError(f"{path}: unparsed line {line!r}")
    if result["unannotated"] is None:
        raise CheckError(f"{path} gives no parasitics count")
    for mode in MODES:
        for check_name in ("setup", "hold"):
            if (mode, check_name) not in result["modes"]:
                raise CheckError(f"{path} has no {check_name} result of {mode}")
    return result


# CHECKS

class Check:
    def __init__(self):
        self.faults = []

    def fail(self, message):
        self.faults.append(f"FAIL: {message}")


def check_abstract(check, args, netlist_ports, interface, pin_layer, pin_order):
    outline, foreign, lef_pins = read_lef(args.lef)
    die, def_pins = read_def_pins(args.def_file)
    lef_name = Path(args.lef).name

    print(f"abstract {lef_name}: outline {outline[2] - outline[0]:.3f} x {outline[3] - outline[1]:.3f} um "
          f"at ({outline[0] + 0.0:.3f}, {outline[1] + 0.0:.3f}), die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um "
          f"at ({die[0] + 0.0:.3f}, {die[1] + 0.0:.3f})")
    # The GDS keeps the routed DEF's coordinates, so the abstract is compared
    # with the DEF after its outline is laid on the die.
    shift = (die[0] - outline[0], die[1] - outline[1])
    if not (near(outline[2] - outline[0], die[2] - die[0]) and near(outline[3] - outline[1], die[3] - die[1])):
        check.fail(f"{lef_name} outline differs in size from the die of the routed DEF, "
                   f"{outline[2] - outline[0]:.3f} x {outline[3] - outline[1]:.3f} um")
    if not (near(foreign[0] + outline[0], die[0]) and near(foreign[1] + outline[1], die[1])):
        check.fail(f"the FOREIGN offset of {lef_name} does not put the die's corner on the outline's, "
                   f"({foreign[0]:.3f}, {foreign[1]:.3f}) um")

    signals = {name: facts for name, facts in lef_pins.items() if facts["use"] not in ("POWER", "GROUND")}
    for port in sorted(set(netlist_ports) - set(signals)):
        check.fail(f"{port} has no pin in {lef_name}")
    for pin in sorted(set(signals) - set(netlist_ports)):
        check.fail(f"{lef_name} pin {pin} is no port of the netlist")

    # EDGES AND LAYERS
    north = []
    for name, facts in sorted(signals.items()):
        if name in netlist_ports and facts["direction"] != netlist_ports[name]:
            check.fail(f"{name} is {facts['direction']} in {lef_name}, {netlist_ports[name]} in the netlist")
        layers = sorted({shape[0] for shape in facts["shapes"]})
        if len(layers) != 1:
            check.fail(f"{name} has shapes on {len(layers)} layers in {lef_name}, {' '.join(layers)}")
        elif layers[0] != pin_layer:
            check.fail(f"{name} lies on {layers[0]} in {lef_name}, the pins are on {pin_layer}")
        x0 = min(shape[1] for shape in facts["shapes"])
        y0 = min(shape[2] for shape in facts["shapes"])
        x1 = max(shape[3] for shape in facts["shapes"])
        y1 = max(shape[4] for shape in facts["shapes"])
        edges = [edge for edge, touches in (("north", near(y1, outline[3])), ("east", near(x1, outline[2])),
                                            ("south", near(y0, outline[1])), ("west", near(x0, outline[0])))
                 if touches]
        if edges != ["north"]:
            where = f"on the {' and '.join(edges)} edge" if edges else "on no edge"
            check.fail(f"{name} lies {where} in {lef_name}, at x {x0:.3f} to {x1:.3f} um, y {y0:.3f} to {y1:.3f} um")
            continue
        north.append((((x0 + x1) / 2) - outline[0], name, layers[0], x1 - x0, facts["direction"]))
    north.sort()
    sequence = [name for _, name, *_ in north]
    print(f"abstract {lef_name}: {len(signals)} signal pins, {len(north)} on the north edge, "
          f"{sequence[0] if sequence else '-'} to {sequence[-1] if sequence else '-'}")

    # ROUTED DEF
    for name in sorted(set(signals) | set(def_pins)):
        if name not in def_pins:
            check.fail(f"{name} is a pin of {lef_name} but not of the routed DEF")
            continue
        if name not in signals:
            check.fail(f"{name} is a pin of the routed DEF but not of {lef_name}")
            continue
        lef_shapes = sorted((layer, x0 + shift[0], y0 + shift[1], x1 + shift[0], y1 + shift[1])
                            for layer, x0, y0, x1, y1 in signals[name]["shapes"])
        def_shapes = sorted(def_pins[name]["shapes"])
        same = len(lef_shapes) == len(def_shapes) and all(
            a[0] == b[0] and all(near(p, q) for p, q in zip(a[1:], b[1:])) for a, b in zip(lef_shapes, def_shapes))
        if not same:
            check.fail(f"{name} differs between {lef_name} and the routed DEF, "
                       f"{shape_text(lef_shapes[0])} against {shape_text(def_shapes[0])}")

    # ORDER AGAINST THE LAYOUT SETTINGS
    rank = {name: index for index, name in enumerate(pin_order)}
    for name in sequence:
        if name not in rank:
            check.fail(f"{name} is not in the pin order of flow/settings.tcl")
    ranked = [name for name in sequence if name in rank]
    for west, east in zip(ranked, ranked[1:]):
        if rank[east] < rank[west]:
            check.fail(f"{west} lies west of {east} against the pin order of flow/settings.tcl, in {lef_name}")

    # ORDER AGAINST THE INTERFACE NOTE
    interface_names = [name for name, _, _ in interface]
    runs = []
    for name in sequence:
        if not runs or runs[-1] != base_name(name):
            runs.append(base_name(name))
    if runs != interface_names:
        at = next((index for index, (a, b) in enumerate(zip(runs, interface_names)) if a != b),
                  min(len(runs), len(interface_names)))
        found = runs[at] if at < len(runs) else "the east end"
        wanted = interface_names[at] if at < len(interface_names) else "the east end"
        check.fail(f"the ports along the north edge of {lef_name} leave the order of the interface note "
                   f"at group {at + 1}, {found} where {wanted} is due")

    # COMMITTED PIN ORDER
    for path in args.pin_order:
        check_pin_order(check, path, north, lef_name)
    return north


def check_interface(check, interface, netlist_ports):
    interface_bits = {bit: direction for _, port_bits, direction in interface for bit in port_bits}
    for port in sorted(set(interface_bits) ^ set(netlist_ports)):
        where = "the port table of the interface note" if port in interface_bits else "the netlist"
        check.fail(f"{port} is only in {where}")
    for port in sorted(set(interface_bits) & set(netlist_ports)):
        if interface_bits[port] != netlist_ports[port]:
            check.fail(f"{port} is {interface_bits[port]} in the interface note, {netlist_ports[port]} in the netlist")


def check_pin_order(check, path, north, lef_name):
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != PIN_ORDER_HEADER:
        raise CheckError(f"{path}: the header is not {','.join(PIN_ORDER_HEADER)}")
    table = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(PIN_ORDER_HEADER) or not re.fullmatch(r"\d+", row[0]) \
                or not re.fullmatch(r"-?\d+\.\d+", row[4]) or not re.fullmatch(r"\d+\.\d+", row[5]) \
                or row[2] not in ("input", "output") or not row[1] or not row[3] or not row[6]:
            raise CheckError(f"{path}:{number}: unparsed row {row}")
        table.append({"order": int(row[0]), "name": row[1], "direction": row[2], "layer": row[3],
                      "x": float(row[4]), "width": float(row[5])})
    name = Path(path).name
    if [row["order"] for row in table] != list(range(1, len(table) + 1)):
        check.fail(f"{name} is not numbered 1 to {len(table)} down its rows")
    by_name = {pin: (centre, layer, width, direction) for centre, pin, layer, width, direction in north}
    listed = [row["name"] for row in table]
    for pin in sorted(set(by_name) - set(listed)):
        check.fail(f"{pin} lies on the north edge of {lef_name} but not in {name}")
    rank = {pin: index for index, pin in enumerate(listed)}
    ranked = [pin for _, pin, *_ in north if pin in rank]
    for west, east in zip(ranked, ranked[1:]):
        if rank[east] < rank[west]:
            check.fail(f"{west} lies west of {east} against the pin order of {name}, in {lef_name}")
    for row in table:
        if row["name"] not in by_name:
            check.fail(f"{row['name']} of {name} is not on the north edge of {lef_name}")
            continue
        centre, layer, width, direction = by_name[row["name"]]
        differences = [f"{label} {listed_value} against {actual}" for label, listed_value, actual, same in (
            ("x centre", f"{row['x']:.3f}", f"{centre:.3f}", abs(row["x"] - centre) < 0.0015),
            ("width", f"{row['width']:.3f}", f"{width:.3f}", abs(row["width"] - width) < 0.0015),
            ("layer", row["layer"], layer, row["layer"] == layer),
            ("direction", row["direction"], direction, row["direction"] == direction)) if not same]
        if differences:
            check.fail(f"{row['name']} differs between {name} and {lef_name}, {'; '.join(differences)}")


def has_arc(pin_name, pins):
    pin = pins[pin_name]
    if pin["direction"] == "output":
        return any(related for _, related in pin["timing"])
    if any(kind in CHECK_TYPES or kind == "min_pulse_width" for kind, _ in pin["timing"]):
        return True
    return any(related == pin_name for other in pins.values() for _, related in other["timing"])


def check_models(check, args, netlist_ports, flat):
    for corner in CORNERS:
        path = Path(args.models) / f"rxdsp_{corner}.lib"
        pins = read_model(path)
        for port in sorted(netlist_ports):
            if port not in pins:
                check.fail(f"{port} has no pin in {path.name}")
                continue
            if pins[port]["direction"] != netlist_ports[port]:
                check.fail(f"{port} is {pins[port]['direction']} in {path.name}, {netlist_ports[port]} in the netlist")
            if not has_arc(port, pins):
                check.fail(f"{port} has no timing arc or check in {path.name}")
            if flat[corner][0].get(port, {}).get("kind") == "clock" and not pins[port]["clock"]:
                check.fail(f"{port} is a clock but not marked so in {path.name}")
        for pin in sorted(set(pins) - set(netlist_ports)):
            check.fail(f"{path.name} pin {pin} is no port of the netlist")
        arcs = sum(len(pin["timing"]) for pin in pins.values())
        print(f"model {path.name}: {len(pins)} pins, {arcs} timing groups")


def slack_text(value):
    return "-" if value is None else f"{value:+.3f}"


def check_timing(check, flat, model):
    print()
    print(f"{'port':16} {'corner':10} {'flat setup':>10} {'model setup':>11} {'diff ps':>8} "
          f"{'flat hold':>10} {'model hold':>10} {'diff ps':>8}  note")
    worst = {}
    for corner in CORNERS:
        flat_ports, references = flat[corner]
        model_ports, _ = model[corner]
        for clock, (pin, late, early) in sorted(references.items()):
            print(f"# {corner}: {clock} budgets moved by the arrival at {pin}, late {late:.4f} early {early:.4f} ns")
        for port in sorted(set(flat_ports) | set(model_ports), key=lambda name: (base_name(name), bit_index(name))):
            if port not in model_ports or port not in flat_ports:
                side = "model" if port not in model_ports else "flat"
                check.fail(f"{port} {corner} is missing from the {side} timing")
                continue
            a, b = flat_ports[port], model_ports[port]
            differences = []
            note = ""
            if a["kind"] == "bound" and b["kind"] == "data" and b["setup"] is None and b["hold"] is None:
                note = "bounded inside the block, no budget"
            elif a["kind"] != b["kind"]:
                check.fail(f"{port} {corner} is {a['kind']} in the flat timing, {b['kind']} through the model")
                note = "kind differs"
            elif a["kind"] in ("clock", "constant"):
                note = a["kind"]
            else:
                for check_name in ("setup", "hold"):
                    if a[check_name] is None and b[check_name] is None:
                        differences.append(None)
                        continue
                    if a[check_name] is None or b[check_name] is None:
                        side = "in the flat timing" if a[check_name] is None else "through the model"
                        check.fail(f"{port} {corner} has no {check_name} path {side}, "
                                   f"flat {slack_text(a[check_name])} model {slack_text(b[check_name])} ns")
                        differences.append(None)
                        continue
                    difference = (b[check_name] - a[check_name]) * 1000.0
                    differences.append(difference)
                    key = (corner, check_name)
                    if key not in worst or abs(difference) > abs(worst[key][1]):
                        worst[key] = (port, difference)
                    if abs(difference) > LIMIT_PS:
                        check.fail(f"{port} {corner} {check_name} through the model differs from the flat timing, "
                                   f"by {difference:+.1f} ps (flat {a[check_name]:.4f}, model {b[check_name]:.4f} ns)")
            while len(differences) < 2:
                differences.append(None)
            # A clock or constant port's slack is that of paths inside the block.
            shown = [None if a["kind"] in ("clock", "constant") else value
                     for value in (a["setup"], b["setup"], a["hold"], b["hold"])]
            columns = [slack_text(shown[0]), slack_text(shown[1]),
                       "-" if differences[0] is None else f"{differences[0]:+.1f}",
                       slack_text(shown[2]), slack_text(shown[3]),
                       "-" if differences[1] is None else f"{differences[1]:+.1f}"]
            print(f"{port:16} {corner:10} {columns[0]:>10} {columns[1]:>11} {columns[2]:>8} "
                  f"{columns[3]:>10} {columns[4]:>10} {columns[5]:>8}  {note}".rstrip())
    print()
    for corner in CORNERS:
        parts = []
        for check_name in ("setup", "hold"):
            if (corner, check_name) in worst:
                port, difference = worst[(corner, check_name)]
                parts.append(f"{check_name} {difference:+.1f} ps ({port})")
            else:
                parts.append(f"{check_name} none compared")
        print(f"worst difference {corner}: {', '.join(parts)}, limit {LIMIT_PS:.0f} ps")


def check_views_timing(check, views):
    print()
    print(f"{'views':6} {'mode':12} {'corner':6} {'setup ns':>9}  {'worst setup endpoint':48} {'hold ns':>9}  worst hold endpoint")
    for corner in VIEWS_CORNERS:
        result = views[corner]
        if result["bare"]:
            check.fail(f"views {corner} has {len(result['bare'])} timed drivers without parasitics, "
                       f"{' '.join(result['bare'][:5])}")
        for mode in MODES:
            columns = []
            for check_name in ("setup", "hold"):
                figures = result["modes"][(mode, check_name)]
                ends = sorted(result["endpoints"].get((mode, check_name), []))
                if figures["worst"] is None:
                    check.fail(f"views {mode} {corner} {check_name} gives no slack, nothing was timed")
                    columns += ["-", "-"]
                    continue
                if figures["unconstrained"]:
                    check.fail(f"views {mode} {corner} has {figures['unconstrained']} unconstrained endpoints")
                if not ends:
                    check.fail(f"views {mode} {corner} {check_name} lists no endpoint")
                if figures["worst"] < 0:
                    where = ends[0][1] if ends else "an unlisted endpoint"
                    check.fail(f"views {mode} {corner} {check_name} slack below zero, {figures['worst']:+.4f} ns "
                               f"at {where}, total {figures['total']:.4f} ns")
                columns += [f"{figures['worst']:+.4f}", ends[0][1] if ends else "-"]
            print(f"views  {mode:12} {corner:6} {columns[0]:>9}  {columns[1]:48} {columns[2]:>9}  {columns[3]}")
    for corner in VIEWS_CORNERS:
        for mode in MODES:
            for check_name in ("setup", "hold"):
                for slack, endpoint in sorted(views[corner]["endpoints"].get((mode, check_name), [])):
                    print(f"  endpoint {mode} {corner} {check_name} {slack:+.4f} {endpoint}")


def run_check(args):
    check = Check()
    netlist_ports = read_netlist_ports(args.netlist)
    interface = read_interface(args.interface)
    pin_layer, pin_order = read_settings(args.settings)
    flat = {corner: read_timing(Path(args.timing) / f"flat_{corner}.txt", "flat", corner) for corner in CORNERS}
    model = {corner: read_timing(Path(args.model_timing or args.timing) / f"model_{corner}.txt", "model", corner)
             for corner in CORNERS}
    print(f"netlist {Path(args.netlist).name}: {len(netlist_ports)} ports")
    check_interface(check, interface, netlist_ports)
    check_abstract(check, args, netlist_ports, interface, pin_layer, pin_order)
    check_models(check, args, netlist_ports, flat)
    views = {corner: read_views_timing(Path(args.views_timing or args.timing) / f"views_{corner}.txt", corner)
             for corner in VIEWS_CORNERS}
    check_timing(check, flat, model)
    check_views_timing(check, views)
    return check.faults


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the routed block.")
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="writes a Verilog top around the Liberty model")
    wrapper.add_argument("--model", required=True)
    wrapper.add_argument("--out", required=True)
    views = commands.add_parser("check", help="checks abstract, models and timing")
    views.add_argument("--lef", required=True)
    views.add_argument("--netlist", required=True)
    views.add_argument("--def", dest="def_file", required=True)
    views.add_argument("--models", required=True, help="folder of rxdsp_CORNER.lib")
    views.add_argument("--pin-order", action="append", required=True)
    views.add_argument("--timing", required=True, help="folder of the flat and model timing reports")
    views.add_argument("--model-timing", help="folder of the model timing reports, if not with the flat ones")
    views.add_argument("--views-timing", help="folder of the flat timing of the views, if not with the flat ones")
    views.add_argument("--settings", default="flow/settings.tcl")
    views.add_argument("--interface", default="doc/interface.rst")
    args = parser.parse_args()

    if args.command == "wrapper":
        try:
            write_wrapper(args.model, args.out)
        except (CheckError, OSError) as error:
            print(f"FAIL: no wrapper for {args.model}: {error}")
            return 2
        return 0

    try:
        faults = run_check(args)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL: check could not run: {error}")
        return 2
    for fault in faults:
        print(fault)
    print("hand-off check " + ("failed" if faults else "passed") + f", {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
