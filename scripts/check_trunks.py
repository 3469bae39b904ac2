#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

TRUNK_RULE = "clock_trunk"
TRUNK_LAYERS = ("Metal4", "Metal5")
TRUNK_SCALE = 2
# A stub is wire below Metal4, or taper at the default width, that reaches a
# pin of the net. The router climbs from a Metal1 pin to Metal4 through three
# via levels and may step each one a track aside (0.48 um) to clear the cell's
# other pins. Three steps plus the via enclosures stay inside 1.5 um of the pin.
PIN_REACH_UM = 1.5
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF
def lef_blocks(text, keyword):
    pattern = rf"^{keyword}[ \t]+(\S+)[^\n]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$"
    return re.findall(pattern, text, re.S | re.M)


def kit_layers(path):
    text = Path(path).read_text()
    layers = {}
    for name, body in lef_blocks(text, "LAYER"):
        if name not in TRUNK_LAYERS:
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.\s]+?WIDTH\s+[\d.]+\s+([\d.]+)", body)
        spacing = table or re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if not width or not spacing:
            raise CheckError(f"{path}: {name} has no width or spacing rule")
        layers[name] = (float(width.group(1)), float(spacing.group(1)))
    missing = set(TRUNK_LAYERS) - set(layers)
    if missing:
        raise CheckError(f"{path}: no layer {' '.join(sorted(missing))}")

    vias = {}
    for name, body in lef_blocks(text, "(?:VIA|Via)"):
        metals = [layer for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M) if not layer.startswith(("Via", "Cont", "TopVia"))]
        if len(metals) == 2:
            vias[name] = tuple(metals)
    return layers, vias


def read_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in lef_blocks(text, "MACRO"):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise CheckError(f"{path}: {name} has no SIZE")
            pins = {}
            outputs = set()
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                rects = [tuple(float(value) for value in rect)
                         for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                pins[pin] = rects
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    outputs.add(pin)
            cells[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "block": bool(re.search(r"CLASS\s+BLOCK", body)),
                "pins": pins,
                "outputs": outputs,
            }
    return cells


# DEF
def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return match.group(1)


def statements(body):
    for statement in re.split(r";\s*$", body, flags=re.M):
        statement = statement.strip()
        if statement:
            if not statement.startswith("-"):
                raise CheckError(f"unparsed DEF statement: {statement[:80]}")
            yield statement[1:].split()


def read_def(path):
    text = Path(path).read_text()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise CheckError(f"{path} ends without END DESIGN")
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))

    rules = defaultdict(dict)
    for tokens in statements(section(text, "NONDEFAULTRULES")):
        name = tokens[0]
        for layer, clause in re.findall(r"\+ LAYER (\S+) ((?:(?!\+ ).)*)", " ".join(tokens)):
            width = re.search(r"WIDTH (\d+)", clause)
            spacing = re.search(r"SPACING (\d+)", clause)
            rules[name][layer] = (int(width.group(1)) if width else None, int(spacing.group(1)) if spacing else None)

    def_vias = {}
    for tokens in statements(section(text, "VIAS")):
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", " ".join(tokens))
        if layers:
            def_vias[tokens[0]] = layers.groups()

    components = {}
    for tokens in statements(section(text, "COMPONENTS")):
        joined = " ".join(tokens)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", joined)
        if not place:
            raise CheckError(f"component {tokens[0]} is not placed")
        components[plain(tokens[0])] = (tokens[1], int(place.group(1)), int(place.group(2)), place.group(3))

    pins = {}
    for tokens in statements(section(text, "PINS")):
        joined = " ".join(tokens)
        net = re.search(r"\+ NET (\S+)", joined).group(1)
        shapes = []
        for port in re.split(r"\+ PORT", joined):
            rects = re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if rects and place:
                x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                for rect in rects:
                    x1, y1, x2, y2 = (int(value) for value in rect)
                    corners = [rotate(cx, cy, orient) for cx, cy in ((x1, y1), (x2, y2))]
                    shapes.append((x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                   x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
        pins[plain(tokens[0])] = {"net": plain(net), "shapes": shapes}

    nets = {}
    for tokens in statements(section(text, "NETS")):
        name = plain(tokens[0])
        head = []
        index = 1
        while index < len(tokens) and tokens[index] != "+":
            head.append(tokens[index])
            index += 1
        connections = []
        for open_at in range(0, len(head), 4):
            group = head[open_at:open_at + 4]
            if len(group) != 4 or group[0] != "(" or group[3] != ")":
                raise CheckError(f"net {name}: unparsed connection {' '.join(group)}")
            connections.append((plain(group[1]), group[2]))
        rule = None
        use = None
        routing = []
        while index < len(tokens):
            keyword = tokens[index + 1]
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            if keyword == "NONDEFAULTRULE":
                rule = tokens[index + 2]
            elif keyword == "USE":
                use = tokens[index + 2]
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routing.extend(tokens[index + 2:end])
            index = end
        nets[name] = {"connections": connections, "rule": rule, "use": use, "routing": routing}
    return units, dict(rules), def_vias, components, pins, nets


def rotate(x, y, orient):
    turns = {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y)}
    if orient not in turns:
        raise CheckError(f"orientation {orient} is not one of the rows' N, S, FN and FS")
    return turns[orient]


def cell_pin_shapes(component, pin, cells, units):
    master, x, y, orient = component
    if master not in cells:
        raise CheckError(f"no LEF view of {master}")
    cell = cells[master]
    if pin not in cell["pins"]:
        raise CheckError(f"{master} has no pin {pin}")
    width, height = (round(value * units) for value in cell["size"])
    # The placed point is the lower left corner of the turned cell.
    corners = [rotate(cx, cy, orient) for cx, cy in ((0, 0), (width, height))]
    shift_x = x - min(c[0] for c in corners)
    shift_y = y - min(c[1] for c in corners)
    shapes = []
    for rect in cell["pins"][pin]:
        points = [rotate(round(rect[0] * units), round(rect[1] * units), orient),
                  rotate(round(rect[2] * units), round(rect[3] * units), orient)]
        shapes.append((shift_x + min(p[0] for p in points), shift_y + min(p[1] for p in points),
                       shift_x + max(p[0] for p in points), shift_y + max(p[1] for p in points)))
    return shapes


# WIRING
# Segments, patches and vias of one net, as (kind, layer, taper, points, length).
def wire_pieces(net_name, tokens, vias):
    pieces = []
    for statement in " ".join(tokens).split(" NEW "):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        taper = False
        position = 1
        while position < len(words) and words[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            if words[position] == "TAPER":
                taper = True
                position += 1
            elif words[position] == "TAPERRULE":
                taper = words[position + 1] != TRUNK_RULE
                position += 2
            else:
                position += 2
        last = None
        while position < len(words):
            word = words[position]
            if word == "(":
                values = []
                position += 1
                while words[position] != ")":
                    values.append(words[position])
                    position += 1
                position += 1
                if len(values) not in (2, 3):
                    raise CheckError(f"net {net_name}: unparsed point ( {' '.join(values)} )")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    if x != last[0] and y != last[1]:
                        raise CheckError(f"net {net_name}: diagonal wire on {layer} at {last}")
                    pieces.append(("wire", layer, taper, [last, (x, y)], abs(x - last[0]) + abs(y - last[1])))
                last = (x, y)
            elif word == "RECT":
                values = [int(value) for value in words[position + 2:position + 6]]
                if words[position + 1] != "(" or words[position + 6] != ")" or last is None:
                    raise CheckError(f"net {net_name}: unparsed RECT")
                corners = [(last[0] + values[0], last[1] + values[1]), (last[0] + values[2], last[1] + values[3])]
                pieces.append(("patch", layer, taper, corners, 0))
                position += 7
            elif word == "VIRTUAL":
                last = None
                position += 1
            elif word == "MASK":
                position += 2
            elif word in vias:
                if last is None:
                    raise CheckError(f"net {net_name}: via {word} without a point")
                bottom, top = vias[word]
                pieces.append(("via", bottom, False, [last], 0))
                if layer == bottom:
                    layer = top
                elif layer == top:
                    layer = bottom
                else:
                    raise CheckError(f"net {net_name}: via {word} does not touch {layer}")
                position += 1
            else:
                raise CheckError(f"net {net_name}: unparsed routing word {word}")
    return pieces


def reach(point, shape):
    return max(shape[0] - point[0], point[0] - shape[2], shape[1] - point[1], point[1] - shape[3], 0)


# A pin is the union of its rectangles, so each point of a piece is measured
# to the nearest of them, at the ends and every 50 nm between.
def pin_reach(points, shapes, units):
    step = max(1, units // 20)
    samples = list(points)
    for start, end in zip(points, points[1:]):
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        for index in range(1, length // step):
            fraction = index * step / length
            samples.append((start[0] + (end[0] - start[0]) * fraction, start[1] + (end[1] - start[1]) * fraction))
    return max(min(reach(point, shape) for shape in shapes) for point in samples)


# TREE
# The trunk is the ungated tree from each clock port down to the nets that
# drive leaf buffers and clock gates. A net that drives any register or SRAM
# clock pin is a leaf net, and the trees behind the clock gates are left out.
def clock_trees(pins, components, cells, nets):
    output_net = {}
    for name, net in nets.items():
        for inst, pin in net["connections"]:
            if inst != "PIN" and pin in cells[components[inst][0]]["outputs"]:
                output_net[(inst, pin)] = name

    trunk = {}
    roots = sorted(name for name, net in nets.items()
                   if net["use"] == "CLOCK" and any(inst == "PIN" for inst, _ in net["connections"]))
    if not roots:
        raise CheckError("DEF has no clock port")
    for root in roots:
        queue = [root]
        while queue:
            name = queue.pop()
            if name in trunk:
                continue
            sinks = 0
            drives = 0
            for inst, pin in nets[name]["connections"]:
                if inst == "PIN":
                    continue
                master = components[inst][0]
                cell = cells[master]
                if pin in cell["outputs"] or not cell["outputs"]:
                    continue
                if "GCLK" in cell["outputs"] and pin == "CLK":
                    drives += 1
                elif TREE_CELL.match(master):
                    drives += 1
                    queue.extend(output_net[(inst, out)] for out in cell["outputs"] if (inst, out) in output_net)
                else:
                    sinks += 1
            trunk[name] = drives > 0 and sinks == 0
    return roots, trunk


def check(args):
    errors = []
    kit, vias = kit_layers(args.tech_lef)
    cells = read_cells(args.lef)
    units, rules, def_vias, components, pins, nets = read_def(args.def_file)
    vias.update(def_vias)

    # RULE AGAINST THE KIT
    if TRUNK_RULE not in rules:
        raise CheckError(f"DEF has no non-default rule {TRUNK_RULE}")
    for layer in TRUNK_LAYERS:
        width, spacing = kit[layer]
        rule_width, rule_spacing = rules[TRUNK_RULE].get(layer, (None, None))
        want = (round(TRUNK_SCALE * width * units), round(TRUNK_SCALE * spacing * units))
        print(f"{layer:7} kit width {width:.2f} spacing {spacing:.2f} um, {TRUNK_RULE} "
              f"width {(rule_width or 0) / units:.2f} spacing {(rule_spacing or 0) / units:.2f} um")
        if (rule_width, rule_spacing) != want:
            errors.append(f"{TRUNK_RULE} on {layer} is not twice the kit's width and spacing")

    # TRUNK NETS
    roots, tree = clock_trees(pins, components, cells, nets)
    trunk = sorted(name for name, is_trunk in tree.items() if is_trunk)
    ruled = sorted(name for name, net in nets.items() if net["rule"] == TRUNK_RULE)
    print(f"clock roots {' '.join(roots)}: {len(trunk)} trunk nets, {len(ruled)} nets under {TRUNK_RULE}")
    for name in ruled:
        if not tree.get(name):
            print(f"note: {name} carries {TRUNK_RULE} but is not a trunk net")

    # TRUNK WIRE
    lengths = defaultdict(int)
    worst_reach = 0
    for name in sorted(set(trunk) | set(ruled)):
        net = nets[name]
        if not net["routing"]:
            errors.append(f"trunk net {name} is not routed")
            continue
        shapes = []
        for inst, pin in net["connections"]:
            if inst == "PIN":
                shapes.extend(pins[pin]["shapes"])
            else:
                shapes.extend(cell_pin_shapes(components[inst], pin, cells, units))
        off_trunk = 0
        longest = None
        for kind, layer, taper, points, length in wire_pieces(name, net["routing"], vias):
            if kind == "via":
                on_rule = layer in TRUNK_LAYERS
            else:
                on_rule = layer in TRUNK_LAYERS and not taper and net["rule"] == TRUNK_RULE
            if on_rule:
                lengths[("rule", layer)] += length
                continue
            distance = pin_reach(points, shapes, units)
            if distance <= PIN_REACH_UM * units:
                worst_reach = max(worst_reach, distance)
                lengths[("stub", layer)] += length
                continue
            lengths[("off", layer)] += length
            off_trunk += length
            label = f"via above {layer}" if kind == "via" else f"{layer}{' taper' if taper else ''}"
            if longest is None or length > longest[1]:
                longest = (label, length, points[0])
        if net["rule"] != TRUNK_RULE:
            errors.append(f"trunk net {name} lacks {TRUNK_RULE}, {off_trunk / units:.1f} um of its wire at the default width")
        elif longest:
            where = f"{longest[0]} {longest[1] / units:.2f} um at ({longest[2][0] / units:.2f}, {longest[2][1] / units:.2f})"
            errors.append(f"trunk net {name} has wire off {'/'.join(TRUNK_LAYERS)} under {TRUNK_RULE} "
                          f"beyond {PIN_REACH_UM} um of its pins, {off_trunk / units:.2f} um, longest {where}")

    # FIGURES
    total = sum(lengths.values())
    by_kind = defaultdict(int)
    for (kind, layer), length in lengths.items():
        by_kind[kind] += length
    print(f"trunk wire {total / units:.1f} um: {by_kind['rule'] / units:.1f} um on {'/'.join(TRUNK_LAYERS)} "
          f"under {TRUNK_RULE} ({100.0 * by_kind['rule'] / max(total, 1):.2f} %), "
          f"{by_kind['stub'] / units:.1f} um of stubs within {PIN_REACH_UM} um of a pin "
          f"(farthest {worst_reach / units:.2f} um), {by_kind['off'] / units:.1f} um elsewhere")
    for kind, layer in sorted(lengths, key=lambda key: (key[1], key[0])):
        if lengths[(kind, layer)]:
            print(f"  {layer:9} {kind:5} {lengths[(kind, layer)] / units:10.1f} um")
    return errors


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    parser = argparse.ArgumentParser(description="Holds the clock trunks to Metal4 and Metal5 at twice the kit's width and spacing.")
    parser.add_argument("--def", dest="def_file", default="build/layout/10_final.def")
    parser.add_argument("--tech-lef", default=kit / "sg13g2_stdcell/lef/sg13g2_tech.lef")
    parser.add_argument("--lef", action="append", default=None)
    args = parser.parse_args()
    args.lef = args.lef or [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
                            kit / "sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef",
                            kit / "sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]
    try:
        errors = check(args)
    except Exception as error:
        print(f"FAIL: check could not run: {type(error).__name__}: {error}")
        return 2
    for error in errors:
        print(f"FAIL: {error}")
    print("trunk check " + ("failed" if errors else "passed"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
