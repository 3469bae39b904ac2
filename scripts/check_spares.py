#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

SETTINGS = ("spare_prefix", "spare_kinds", "spare_control_kinds", "spare_tie_high", "spare_tie_low",
            "spare_tie_fanout", "spare_reach", "spare_area_range")
RESET_PIN = "RESET_B"


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# SETTINGS
def read_settings(path):
    text = Path(path).read_text()
    values = {}
    for name, value in re.findall(r"^[ \t]*set[ \t]+(spare_\w+)[ \t]+(\{[^}]*\}|[^\s;]+)", text, re.M):
        values[name] = value.strip("{}").split()
    missing = [name for name in SETTINGS if not values.get(name)]
    if missing:
        raise CheckError(f"{path} does not set {' '.join(missing)}")
    settings = {name: words[0] for name, words in values.items()}
    settings["spare_kinds"] = values["spare_kinds"]
    settings["spare_control_kinds"] = values["spare_control_kinds"]
    settings["spare_tie_fanout"] = int(settings["spare_tie_fanout"])
    settings["spare_reach"] = float(settings["spare_reach"])
    settings["spare_area_range"] = [float(share) for share in values["spare_area_range"]]
    if len(settings["spare_area_range"]) != 2:
        raise CheckError(f"spare_area_range in {path} is not a pair")
    return settings


# LEF
def read_lef(path):
    masters = {}
    text = Path(path).read_text()
    for name, body in re.findall(r"^MACRO[ \t]+(\S+)[ \t]*\n(.*?)^END[ \t]+\1[ \t]*$", text, re.S | re.M):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
        if not size or not kind:
            raise CheckError(f"{path}: {name} has no SIZE or CLASS")
        inputs, outputs = [], []
        for pin, pin_body in re.findall(r"^\s*PIN[ \t]+(\S+)[ \t]*\n(.*?)^\s*END[ \t]+\1[ \t]*$", body, re.S | re.M):
            if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            if direction and direction.group(1) == "INPUT":
                inputs.append(pin)
            elif direction and direction.group(1) == "OUTPUT":
                outputs.append(pin)
        masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                         "spacer": kind.group(1) == "CORE SPACER", "inputs": inputs, "outputs": outputs}
    if not masters:
        raise CheckError(f"{path} holds no cell")
    return masters


# DEF
def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;\s*\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def read_components(text, path):
    count, body = section(text, "COMPONENTS", path)
    components = []
    for statement in re.split(r";\s*$", body, flags=re.M):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"unparsed component: {statement.strip()[:80]}")
        status, x, y, orient = "UNPLACED", None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                if len(words) < index + 6 or words[index + 1] != "(" or words[index + 4] != ")":
                    raise CheckError(f"unparsed place of {words[1]}")
                status, x, y, orient = word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
                break
        components.append((words[1], words[2], status, x, y, orient))
    if len(components) != count:
        raise CheckError(f"COMPONENTS says {count}, the section holds {len(components)}")
    return components


# Only the connections ahead of the first "+" are read, since routed wires
# follow it with points that look like connections.
NET_HEAD = re.compile(r"^[ \t]*-[ \t]+(\S+)((?:\s*\([ \t]*[^\s()]+[ \t]+[^\s()]+[ \t]*\))*)", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_spare_nets(text, path, prefix):
    count, body = section(text, "NETS", path)
    nets = {}
    found = 0
    for match in NET_HEAD.finditer(body):
        found += 1
        if prefix not in match.group(2):
            continue
        connections = CONNECTION.findall(match.group(2))
        if any(inst.startswith(prefix) for inst, _pin in connections):
            nets[match.group(1)] = connections
    if found != count:
        raise CheckError(f"NETS says {count}, the section holds {found}")
    return nets


# CHECKS
def check(args):
    settings = read_settings(args.settings)
    masters = read_lef(args.lef)
    text = Path(args.def_file).read_text()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise CheckError(f"{args.def_file} ends without END DESIGN")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{args.def_file} has no distance units")
    units = float(units.group(1))
    components = read_components(text, args.def_file)
    prefix = settings["spare_prefix"]
    nets = read_spare_nets(text, args.def_file, prefix)
    del text

    kinds = settings["spare_kinds"]
    ties = {settings["spare_tie_high"]: "high", settings["spare_tie_low"]: "low"}
    allowed = set(kinds) | set(settings["spare_control_kinds"]) | set(ties)
    errors = []

    # cells and spares
    master_of = {}
    spares = {}
    cells = []
    for name, master, status, x, y, orient in components:
        master_of[name] = master
        if name.startswith(prefix):
            spares[name] = (master, status, x, y, orient)
        elif master in masters and not masters[master]["spacer"]:
            cells.append((name, master, status, x, y, orient))
    if not spares:
        errors.append(f"no spare cells, no instance name starts with {prefix}")
        return errors

    def centre(master, x, y, orient):
        width, height = masters[master]["width"], masters[master]["height"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    def cluster(name):
        return name[len(prefix):].split("_")[0]

    for name, (master, status, _x, _y, _orient) in sorted(spares.items()):
        if master not in masters:
            errors.append(f"spare without a standard-cell view, {name} is {master}")
        elif master not in allowed:
            errors.append(f"spare of a master outside the spare kinds, {name} is {master}")
        if status not in ("PLACED", "FIXED"):
            errors.append(f"spare not placed or fixed, {name} is {status}")
    spares = {name: spare for name, spare in spares.items() if spare[0] in masters}
    unplaced = [name for name, _master, status, *_rest in cells if status == "UNPLACED"]
    if unplaced:
        errors.append(f"standard cells without a place, {len(unplaced)} such as {plain(unplaced[0])}")
    cells = [cell for cell in cells if cell[2] != "UNPLACED"]

    # figures
    counts = Counter(spare[0] for spare in spares.values())
    clusters = defaultdict(Counter)
    for name, spare in spares.items():
        clusters[cluster(name)][spare[0]] += 1
    control = sum(1 for kinds_in in clusters.values()
                  if any(number > 1 for master, number in kinds_in.items() if master not in ties))
    spare_area = sum(masters[spare[0]]["width"] * masters[spare[0]]["height"] for spare in spares.values())
    cell_area = sum(masters[cell[1]]["width"] * masters[cell[1]]["height"] for cell in cells)
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    low, high = (100.0 * bound for bound in settings["spare_area_range"])
    print(f"clusters {len(clusters)}, of which {control} control clusters")
    print(f"spares {len(spares)}, of which {sum(counts[tie] for tie in ties)} tie cells")
    for master in sorted(counts):
        print(f"  {master:22} {counts[master]:6d}")
    print(f"spare area {spare_area:.0f} um2, {share:.2f} % of the standard-cell area of {cell_area:.0f} um2 "
          f"(range {low:g} to {high:g} %)")

    # reach
    reach = settings["spare_reach"]
    cell_xy = np.array([centre(master, x, y, orient) for _name, master, _status, x, y, orient in cells])
    print(f"worst reach over {len(cells)} standard cells (limit {reach:g} um)")
    for kind in kinds:
        points = np.array([centre(master, x, y, orient) for master, status, x, y, orient in spares.values()
                           if master == kind and status in ("PLACED", "FIXED")])
        if not len(points):
            errors.append(f"no spare of kind {kind}")
            continue
        nearest = np.empty(len(cell_xy))
        for start in range(0, len(cell_xy), 4096):
            block = cell_xy[start:start + 4096]
            distance = (np.abs(block[:, None, 0] - points[None, :, 0]) +
                        np.abs(block[:, None, 1] - points[None, :, 1]))
            nearest[start:start + 4096] = distance.min(axis=1)
        worst = int(np.argmax(nearest))
        print(f"  {kind:22} {nearest[worst]:8.1f} um  {plain(cells[worst][0])}")
        beyond = int(np.count_nonzero(nearest > reach))
        if beyond:
            errors.append(f"reach of {kind} over {reach:g} um, {beyond} standard cells, "
                          f"worst {nearest[worst]:.1f} um at {plain(cells[worst][0])}")

    # area
    if share < low:
        errors.append(f"spare area below {low:g} % of the standard-cell area, {share:.2f} %")
    elif share > high:
        errors.append(f"spare area above {high:g} % of the standard-cell area, {share:.2f} %")

    # ties and pins
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def driver(net):
        drivers = [(inst, pin) for inst, pin in nets[net]
                   if inst in master_of and master_of[inst] in masters and pin in masters[master_of[inst]]["outputs"]]
        return drivers[0] if len(drivers) == 1 else None

    for name, (master, *_place) in sorted(spares.items()):
        if master in ties:
            continue
        for pin in masters[master]["inputs"]:
            net = net_of.get((name, pin))
            if net is None:
                errors.append(f"spare input unconnected, {name} {pin}")
                continue
            source = driver(net)
            if source is None or not source[0].startswith(prefix) or master_of[source[0]] not in ties \
                    or cluster(source[0]) != cluster(name):
                errors.append(f"spare input not on a tie cell of its cluster, {name} {pin} on {net}")
            elif pin == RESET_PIN and ties[master_of[source[0]]] != "high":
                errors.append(f"spare reset not on a tie-high net, {name} {pin} on {net}")
            elif pin != RESET_PIN and ties[master_of[source[0]]] != "low":
                errors.append(f"spare input not on a tie-low net, {name} {pin} on {net}")
        for pin in masters[master]["outputs"]:
            if (name, pin) in net_of:
                errors.append(f"spare output on a net, {name} {pin} on {net_of[(name, pin)]}")

    # spare nets
    for net, connections in sorted(nets.items()):
        ports = [pin for inst, pin in connections if inst == "PIN"]
        others = [f"{plain(inst)} {pin}" for inst, pin in connections if inst != "PIN" and not inst.startswith(prefix)]
        if ports:
            errors.append(f"spare net reaches a port, {net} at {' '.join(ports)}")
        if others:
            errors.append(f"spare net reaches other cells, {net} at {len(others)} pins such as {others[0]}")
        source = driver(net)
        if source and master_of[source[0]] in ties:
            loads = len(connections) - 1
            if loads > settings["spare_tie_fanout"]:
                errors.append(f"tie net over the fanout of {settings['spare_tie_fanout']}, {net} with {loads} loads")
    return errors


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    parser = argparse.ArgumentParser(description="Holds the spare cells of a final layout to their reach, area and ties.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", default=kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef")
    args = parser.parse_args()
    try:
        errors = check(args)
    except Exception as error:
        print(f"FAIL check could not run: {type(error).__name__}: {error}")
        return 2
    for error in errors:
        print(f"FAIL {error}")
    print("spare check " + ("failed" if errors else "passed"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
