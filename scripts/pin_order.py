#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# GROUPS
# The rows of the port table in the interface note, west to east. Each pin
# falls in the first group whose pattern matches its name.
GROUPS = [
    ("adc_lanes", r"adc_[a-d]_data\[\d+\]|adc_strobe"),
    ("correction_lanes", r"corr_[a-d]_data\[\d+\]"),
    ("symbol_clock_reset", r"clk_sym|rst_sym_n"),
    ("tentative_decisions", r"td_[a-d]_sym\[\d+\]|td_terr\[\d+\]|td_strobe"),
    ("decoded_data", r"dec_data\[\d+\]|dec_strobe"),
    ("configuration_in", r"cfg_in_data\[\d+\]|cfg_in_valid|cfg_in_ready"),
    ("configuration_out", r"cfg_out_data\[\d+\]|cfg_out_valid|cfg_out_ready"),
    ("management_clock_reset", r"clk_mgmt|rst_mgmt_n"),
    ("test", r"test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]"),
]

# DEF orientations as (a, b, c, d): x' = a*x + b*y, y' = c*x + d*y.
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
}


def read_pins(path):
    """Die box, database units and the signal pins of a DEF, each with its shapes."""
    units, die, pins = None, None, []
    with open(path) as def_file:
        in_pins = False
        text = ""
        for line in def_file:
            if not in_pins:
                if match := re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line):
                    units = int(match.group(1))
                elif match := re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
                    die = tuple(int(value) for value in match.groups())
                elif re.match(r"\s*PINS\s+\d+", line):
                    in_pins = True
                continue
            if re.match(r"\s*END\s+PINS", line):
                break
            text += line
    if units is None or die is None or not in_pins:
        sys.exit(f"{path}: no UNITS, DIEAREA or PINS section")
    for entry in re.split(r";\s*(?=-|$)", text):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1].replace("\\", "")
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not direction or not place or not shapes:
            sys.exit(f"{path}: pin {name} has no direction, placement or shape")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient not in ORIENTATIONS:
            sys.exit(f"{path}: pin {name} is turned {orient}, which is not read")
        a, b, c, d = ORIENTATIONS[orient]
        boxes = []
        for layer, *corners in shapes:
            x0, y0, x1, y1 = (int(value) for value in corners)
            xs = [x + a * px + b * py for px, py in ((x0, y0), (x1, y1))]
            ys = [y + c * px + d * py for px, py in ((x0, y0), (x1, y1))]
            boxes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        pins.append({"name": name, "direction": direction.group(1).lower(), "boxes": boxes})
    return units, die, pins


def main():
    parser = argparse.ArgumentParser(description="Pin order along the north edge from a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    if not pins:
        sys.exit(f"{args.def_file}: no signal pins")

    faults = []
    rows = []
    for pin in pins:
        group = next((group for group, pattern in GROUPS if re.fullmatch(pattern, pin["name"])), None)
        if group is None:
            faults.append(f"FAIL: {pin['name']} is in no interface group")
        on_edge = [box for box in pin["boxes"] if box[4] == die[3]]
        if not on_edge:
            faults.append(f"FAIL: {pin['name']} is not on the north edge")
            continue
        layers = sorted({box[0] for box in on_edge})
        if len(layers) > 1:
            faults.append(f"FAIL: {pin['name']} reaches the north edge on {len(layers)} layers")
        x0 = min(box[1] for box in on_edge)
        x1 = max(box[3] for box in on_edge)
        rows.append({"name": pin["name"], "direction": pin["direction"], "layer": layers[0],
                     "x0": x0, "x1": x1, "group": group})

    # The order is only meaningful if no two pins share a stretch of the edge.
    # The groups follow one another as in the port table.
    rank = {group: index for index, (group, _) in enumerate(GROUPS)}
    rows.sort(key=lambda row: (row["x0"], row["name"]))
    for west, east in zip(rows, rows[1:]):
        if east["x0"] < west["x1"]:
            faults.append(f"FAIL: {west['name']} and {east['name']} overlap along the edge")
        if west["group"] and east["group"] and rank[east["group"]] < rank[west["group"]]:
            faults.append(f"FAIL: {east['name']} of {east['group']} lies east of {west['name']} of {west['group']}")

    if faults:
        print("\n".join(faults))
        return 1

    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["order", "name", "direction", "layer", "x_um", "width_um", "group"])
        for order, row in enumerate(rows, start=1):
            center = ((row["x0"] + row["x1"]) / 2 - die[0]) / units
            width = (row["x1"] - row["x0"]) / units
            writer.writerow([order, row["name"], row["direction"], row["layer"], f"{center:.3f}", f"{width:.3f}", row["group"]])
    print(f"{len(rows)} pins on the north edge, {rows[0]['name']} to {rows[-1]['name']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
