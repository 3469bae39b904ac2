#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# TARGETS
# From the specification's floorplan, clocking and scan sections.
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 0.5      # rounding of the core to whole rows
DIE_RATIO = 2.5
HALO_UM = 20.0
HISTORY_CHANNEL_UM = 80.0
HISTORY_CORRIDOR_UM = 80.0
SURVIVOR_CHANNEL_UM = 80.0
SURVIVOR_CORRIDOR_UM = 80.0
CHAINS = {"clk_sym": 8, "clk_mgmt": 1}
HISTORY_MASTER = "RM_IHPSG13_2P_256x16_c2_bm_bist"
SURVIVOR_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SPINE = [
    "adc_a_data", "adc_b_data", "adc_c_data", "adc_d_data", "adc_strobe",
    "corr_a_data", "corr_b_data", "corr_c_data", "corr_d_data",
    "clk_sym", "rst_sym_n",
    "td_a_sym", "td_b_sym", "td_c_sym", "td_d_sym", "td_terr", "td_strobe",
    "dec_data", "dec_strobe",
    "cfg_in_data", "cfg_in_valid", "cfg_in_ready",
    "cfg_out_data", "cfg_out_valid", "cfg_out_ready",
    "clk_mgmt", "rst_mgmt_n", "test_mode", "scan_en", "scan_in", "scan_out",
]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SYNC_INSTANCE = re.compile(r"^u_[a-z0-9_]*sync[a-z0-9_]*$")
ORIENT_NAMES = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = set()
            outputs = set()
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\S+", body, re.S):
                pins.add(pin)
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    outputs.add(pin)
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": bool(re.search(r"CLASS\s+BLOCK", body)),
                "pins": pins,
                "outputs": outputs,
            }
    return masters


# DEF
def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for x, y, count, step in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
        rows.append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))

    components = {}
    for name, master, body in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        if place:
            components[plain(name)] = {
                "master": master,
                "x": float(place.group(1)) / units,
                "y": float(place.group(2)) / units,
                "orient": place.group(3),
            }
        else:
            components[plain(name)] = {"master": master, "x": None, "y": None, "orient": None}

    pins = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", section(text, "PINS"), re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        if not layer or not place:
            pins[name] = None
            continue
        x, y = float(place.group(1)), float(place.group(2))
        dx = [float(layer.group(2)), float(layer.group(4))]
        dy = [float(layer.group(3)), float(layer.group(5))]
        if place.group(3) in ("E", "W", "FE", "FW"):
            dx, dy = dy, dx
        pins[name] = {
            "layer": layer.group(1),
            "box": [(x + min(dx)) / units, (y + min(dy)) / units, (x + max(dx)) / units, (y + max(dy)) / units],
        }

    net_of = {}
    nets = defaultdict(list)
    # A routed net lists its wires after the first "+", and their points
    # look like connections, so only the text ahead of it is read.
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+", 1)[0]):
            inst = plain(inst)
            nets[name].append((inst, pin))
            net_of[(inst, pin)] = name
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "net_of": net_of}


def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# CONNECTIVITY
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                continue
            master = self.masters.get(self.design["components"][inst]["master"])
            if master and pin in master["outputs"]:
                return inst, pin
        return None

    def port(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                return pin
        return None

    def trace_back(self, net, through):
        """Walks back from a net through the given cells to an input port."""
        inverted = False
        for _ in range(64):
            if net is None:
                return None
            port = self.port(net)
            if port:
                return None if inverted and through is DATA_PATH else port
            driver = self.driver(net)
            if driver is None:
                return None
            inst, _pin = driver
            master = self.design["components"][inst]["master"]
            entry = next((pin for pattern, pin in through if re.search(pattern, master)), None)
            if entry is None:
                return None
            inverted ^= "_inv_" in master
            net = self.design["net_of"].get((inst, entry))
        return None

    def source(self, net):
        """The pin that drives a net from behind any buffers and inverter pairs."""
        inverted = False
        for _ in range(64):
            driver = self.driver(net) if net else None
            master = self.design["components"][driver[0]]["master"] if driver else ""
            if driver is None or not re.search(REPEATER, master):
                return None if inverted else driver
            inverted ^= "_inv_" in master
            net = self.design["net_of"].get((driver[0], "A"))
        return None

    def trace_forward(self, net):
        """The output ports that a net reaches through buffers."""
        ports, nets, seen = set(), [(net, False)], set()
        while nets:
            net, inverted = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.design["nets"].get(net, []):
                master = "" if inst == "PIN" else self.design["components"][inst]["master"]
                if inst == "PIN" and not inverted:
                    ports.add(pin)
                elif pin == "A" and re.search(REPEATER, master):
                    output = "Y" if "_inv_" in master else "X"
                    nets.append((self.design["net_of"].get((inst, output)), inverted ^ (output == "Y")))
        return ports


CLOCK_PATH = [(r"gcp_", "CLK"), (r"_(buf|inv)_", "A")]
# Repair puts buffers and inverter pairs into chain links, and hold repair
# delay cells. All of them keep the shifted value.
REPEATER = r"_(buf|inv)_|_dlygate"
DATA_PATH = [(REPEATER, "A")]


def read_netlist_masters(path, masters):
    cells = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", Path(path).read_text(), re.M)
    return [cell for cell in cells if cell in masters]


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            _word, index, clock, length = line.split()
            chains.append({"index": int(index), "clock": clock, "length": int(length), "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(plain(line.strip()))
    return chains


def read_settings(path):
    values = {}
    for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\S+)", Path(path).read_text(), re.M):
        values[name] = value
    return values


# CHECKS
def check(args):
    errors = []
    figures = {}
    notes = []
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    netlist = Netlist(design, masters)

    missing = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if missing:
        return [f"masters without a LEF view: {missing}"], figures, notes

    # outline
    die = design["die"]
    rows_y = sorted({row[1] for row in design["rows"]})
    row_height = min((upper - lower for lower, upper in zip(rows_y, rows_y[1:])), default=0.0)
    core = [min(row[0] for row in design["rows"]), rows_y[0],
            max(row[2] for row in design["rows"]), rows_y[-1] + row_height]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    figures["die_um"] = f"{die_width:.2f} x {die_height:.2f}"
    figures["core_um"] = f"{core_width:.2f} x {core_height:.2f}"
    if abs(die_width / die_height - DIE_RATIO) > 0.005 * DIE_RATIO:
        errors.append(f"die is {die_width:.2f} x {die_height:.2f} um, ratio {die_width / die_height:.4f}, not {DIE_RATIO}")
    margin_x, margin_y = core[0] - die[0], core[1] - die[1]
    if margin_y <= 0 or abs(margin_x / margin_y - DIE_RATIO) > 0.02 * DIE_RATIO:
        errors.append(f"core margins {margin_x:.2f} and {margin_y:.2f} um are not in the ratio {DIE_RATIO}")

    # utilization
    # The starting figure counts the synthesized netlist with every flop as its
    # scan twin. Without the netlist the placed cells stand in for it.
    placed = [c for c in components.values() if c["x"] is not None]
    if len(placed) != len(components):
        errors.append(f"{len(components) - len(placed)} instances are not placed")
    core_area = core_width * core_height
    area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in placed)
    figures["placed_utilization_pct"] = f"{100.0 * area / core_area:.2f}"
    if args.netlist:
        area = 0.0
        for master in read_netlist_masters(args.netlist, masters):
            twin = master.replace("sg13g2_df", "sg13g2_sdf")
            master = twin if twin in masters else master
            area += masters[master]["width"] * masters[master]["height"]
    utilization = 100.0 * area / core_area
    figures["utilization_pct"] = f"{utilization:.2f}"
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        errors.append(f"utilization {utilization:.2f}% is more than {UTILIZATION_TOLERANCE_PCT} points "
                      f"from {UTILIZATION_PCT}%")

    # macros
    macros = {name: c for name, c in components.items() if masters[c["master"]]["block"]}
    boxes = {name: box_of(c, masters) for name, c in macros.items()}
    expected = {}
    for pair, orient in zip("abcd", ["MX", "R0", "MX", "R0"]):
        expected[("history", pair)] = (HISTORY_MASTER, rf"(^|[./])u_hist_{pair}([./]|$)", orient)
    for bank, orient in zip("0123", ["MX", "MX", "MX", "MX"]):
        expected[("survivor", bank)] = (SURVIVOR_MASTER, rf"(^|[./])u_surv_{bank}([./]|$)", orient)
    found = {}
    for key, (master, pattern, orient) in expected.items():
        names = [n for n, c in macros.items() if c["master"] == master and re.search(pattern, n)]
        if len(names) != 1:
            errors.append(f"expected one {master} named like {pattern}, found {names}")
            continue
        found[key] = names[0]
        if macros[names[0]]["orient"] != ORIENT_NAMES[orient]:
            errors.append(f"{names[0]} is turned {macros[names[0]]['orient']}, expected "
                          f"{ORIENT_NAMES[orient]} ({orient}) so that its pins face its logic")
    for name in macros:
        if name not in found.values():
            errors.append(f"macro {name} is not in the floorplan")
    names = sorted(boxes)
    for i, first in enumerate(names):
        if not (core[0] <= boxes[first][0] and boxes[first][2] <= core[2]
                and core[1] <= boxes[first][1] and boxes[first][3] <= core[3]):
            errors.append(f"macro {first} lies outside the core")
        for second in names[i + 1:]:
            if overlaps(boxes[first], boxes[second]):
                errors.append(f"macros {first} and {second} overlap")

    # Each macro block stands on the south edge at its own corner and keeps
    # the north band free.
    south_band = core[1] + 0.6 * core_height
    for kind, edge, corner in (("history", 0, "south-west"), ("survivor", 2, "south-east")):
        block = [boxes[name] for (key, _), name in found.items() if key == kind]
        if not block:
            continue
        on_edge = min(abs(box[edge] - core[edge]) for box in block) < 0.5
        on_south = min(box[1] for box in block) - core[1] < 0.5
        if not on_edge or not on_south or max(box[3] for box in block) > south_band:
            errors.append(f"{kind} macros are not in the {corner} corner below the north band")
    if len(found) == 8:
        hist = {pair: boxes[found[("history", pair)]] for pair in "abcd"}
        for lower, upper in (("a", "b"), ("c", "d")):
            channel = hist[upper][1] - hist[lower][3]
            if hist[lower][0] != hist[upper][0] or channel < HISTORY_CHANNEL_UM or channel > HISTORY_CHANNEL_UM + 4:
                errors.append(f"history macros {lower} and {upper} do not face each other across "
                              f"a {HISTORY_CHANNEL_UM} um channel ({channel:.2f} um)")
        corridor = hist["c"][0] - hist["a"][2]
        if corridor < HISTORY_CORRIDOR_UM or corridor > HISTORY_CORRIDOR_UM + 1:
            errors.append(f"history corridor is {corridor:.2f} um, expected {HISTORY_CORRIDOR_UM}")
        surv = {bank: boxes[found[("survivor", bank)]] for bank in "0123"}
        columns = (("0", "2"), ("1", "3"))
        for lower, upper in columns:
            channel = surv[upper][1] - surv[lower][3]
            if surv[lower][0] != surv[upper][0] or channel < SURVIVOR_CHANNEL_UM or channel > SURVIVOR_CHANNEL_UM + 4:
                errors.append(f"survivor banks {lower} and {upper} do not stand in one column over "
                              f"a {SURVIVOR_CHANNEL_UM} um channel ({channel:.2f} um)")
        corridor = surv["1"][0] - surv["0"][2]
        if surv["0"][1] != surv["1"][1] or corridor < SURVIVOR_CORRIDOR_UM or corridor > SURVIVOR_CORRIDOR_UM + 1:
            errors.append(f"survivor corridor is {corridor:.2f} um between banks 0 and 1, expected {SURVIVOR_CORRIDOR_UM}")

    # halos
    inside = []
    for name, c in components.items():
        if name in macros or c["x"] is None:
            continue
        box = box_of(c, masters)
        for macro, macro_box in boxes.items():
            halo = [macro_box[0] - HALO_UM, macro_box[1] - HALO_UM, macro_box[2] + HALO_UM, macro_box[3] + HALO_UM]
            if overlaps(box, halo):
                inside.append(f"{name} near {macro}")
                break
    if inside:
        errors.append(f"{len(inside)} cells inside a macro halo: {inside[:5]}")

    # pins
    order = []
    for name, pin in design["pins"].items():
        if pin is None:
            errors.append(f"pin {name} is not placed")
            continue
        box = pin["box"]
        if abs(box[3] - die[3]) > 0.001 or box[0] < die[0] or box[2] > die[2]:
            errors.append(f"pin {name} is not on the north edge")
        order.append(((box[0] + box[2]) / 2, name))
    def spine_key(name):
        match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name)
        base, bit = match.group(1), int(match.group(2) or 0)
        return (SPINE.index(base) if base in SPINE else len(SPINE), bit)
    unknown = [name for _, name in order if spine_key(name)[0] == len(SPINE)]
    if unknown:
        errors.append(f"pins outside the spine order: {unknown}")
    placed_order = [name for _, name in sorted(order)]
    wanted_order = sorted(placed_order, key=spine_key)
    for position, (have, want) in enumerate(zip(placed_order, wanted_order)):
        if have != want:
            errors.append(f"pin {position} from the west is {have}, expected {want}")
            break
    figures["pins"] = str(len(order))

    # routing layers
    limits = tomllib.loads(Path(args.limits).read_text())
    top_layer = limits.get("routing", {}).get("top_layer", "Metal5")
    settings = read_settings(args.settings)
    layer = settings.get("max_routing_layer")
    if layer not in LAYERS or LAYERS.index(layer) > LAYERS.index(top_layer):
        errors.append(f"routing layer setting max_routing_layer is {layer}, above {top_layer}")
    for script in Path(args.settings).parent.glob("*.tcl"):
        for low, high in re.findall(r"-signal\s+(\w+)-(\w+)", script.read_text()):
            if high in LAYERS and LAYERS.index(high) > LAYERS.index(top_layer):
                errors.append(f"{script.name} routes signals up to {high}, above {top_layer}")

    # scan
    chains = read_chains(args.chains)
    flops = {name for name, c in components.items() if "SCD" in masters[c["master"]]["pins"]}
    counts = defaultdict(list)
    seen = defaultdict(int)
    for chain in chains:
        counts[chain["clock"]].append(len(chain["flops"]))
        for flop in chain["flops"]:
            seen[flop] += 1
    for clock, number in CHAINS.items():
        if len(counts.get(clock, [])) != number:
            errors.append(f"{len(counts.get(clock, []))} chains on {clock}, expected {number}")
    for clock in counts:
        if clock not in CHAINS:
            errors.append(f"chains on {clock}, which should have none")
        if max(counts[clock]) - min(counts[clock]) > 2:
            errors.append(f"chains on {clock} are not balanced: {counts[clock]}")
    # spare flops
    spares = {name for name in flops if args.spare_prefix and name.startswith(args.spare_prefix)}
    if args.spare_prefix:
        notes.append(f"spare flops off the chains: {len(spares - set(seen))} (prefix {args.spare_prefix}), "
                     f"kept off the clock trees and chains until a metal-only change uses one")
    on_chain = sorted(spares & set(seen))
    if on_chain:
        errors.append(f"{len(on_chain)} spare flops on a chain: {on_chain[:5]}")
    off_chain = sorted(flops - spares - set(seen))
    if off_chain:
        errors.append(f"{len(off_chain)} flops on no chain: {off_chain[:5]}")
    twice = sorted(name for name, count in seen.items() if count > 1)
    if twice:
        errors.append(f"{len(twice)} flops on more than one chain: {twice[:5]}")
    strangers = sorted(set(seen) - flops)
    if strangers:
        errors.append(f"{len(strangers)} chain entries are no scan flops here: {strangers[:5]}")

    def sync_prefix(name):
        parts = re.split(r"[./]", name)
        for level, part in enumerate(parts[:-1]):
            if SYNC_INSTANCE.match(part):
                return ".".join(parts[:level + 1])
        return None

    def first_stage(name):
        prefix = sync_prefix(name)
        if prefix is None:
            return False
        driver = netlist.driver(design["net_of"].get((name, "D")))
        return driver is None or sync_prefix(driver[0]) != prefix

    net_of = design["net_of"]
    for chain in chains:
        label = f"chain {chain['index']} ({chain['clock']})"
        flops_in = [flop for flop in chain["flops"] if flop in components]
        if not flops_in:
            errors.append(f"{label} is empty")
            continue
        crossing = [flop for flop in flops_in
                    if netlist.trace_back(net_of.get((flop, "CLK")), CLOCK_PATH) != chain["clock"]]
        if crossing:
            errors.append(f"{label} holds {len(crossing)} flops of another clock: {crossing[:3]}")
        if first_stage(flops_in[-1]):
            errors.append(f"{label} ends on the synchronizer first stage {flops_in[-1]}")
        start = netlist.trace_back(net_of.get((flops_in[0], "SCD")), DATA_PATH)
        if start != f"scan_in[{chain['index']}]":
            errors.append(f"{label} starts from {start}, not scan_in[{chain['index']}]")
        ends = netlist.trace_forward(net_of.get((flops_in[-1], "Q")))
        if f"scan_out[{chain['index']}]" not in ends:
            errors.append(f"{label} does not end at scan_out[{chain['index']}]")
        for previous, flop in zip(flops_in, flops_in[1:]):
            if netlist.source(net_of.get((flop, "SCD"))) != (previous, "Q"):
                errors.append(f"{label} is broken between {previous} and {flop}")
                break
    figures["chains"] = " ".join(f"{c['clock']}:{len(c['flops'])}" for c in chains)
    return errors, figures, notes


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    default_lef = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
                   kit / f"sg13g2_sram/lef/{HISTORY_MASTER}.lef",
                   kit / f"sg13g2_sram/lef/{SURVIVOR_MASTER}.lef"]
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default="build/layout/6_place_detail.def")
    parser.add_argument("--chains", default="build/layout/reports/scan_chains.txt")
    parser.add_argument("--netlist", help="synthesized netlist for the starting utilization")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/rxdsp.limits.toml")
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--spare-prefix", help="flops named so are spares, which belong on no chain")
    args = parser.parse_args()
    args.lef = args.lef or default_lef

    errors, figures, notes = check(args)
    for name, value in figures.items():
        print(f"{name:24} {value}")
    for note in notes:
        print(note)
    for error in errors:
        print(f"FAIL: {error}")
    print("floorplan check " + ("failed" if errors else "passed"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
