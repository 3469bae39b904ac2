#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

CONNECTION = r"\(\s*(\S+)\s+(\S+)\s*\)"


def cell_views(path):
    views = {}
    text = Path(path).read_text()
    for name, body in re.findall(r"^MACRO[ \t]+(\S+)[ \t]*\n(.*?)^END[ \t]+\1[ \t]*$", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        pins = re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", body, re.M)
        views[name] = {"area": float(size.group(1)) * float(size.group(2)),
                       "inputs": [pin for pin, direction in pins if direction == "INPUT" and pin not in ("VDD", "VSS")],
                       "outputs": [pin for pin, direction in pins if direction == "OUTPUT"]}
    return views


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    parser = argparse.ArgumentParser(description="Writes a copy of a final DEF with faults in its spare cells.")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--kind", default="sg13g2_xor2_1")
    parser.add_argument("--tie", default="sg13g2_tielo")
    parser.add_argument("--lef", default=kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef")
    args = parser.parse_args()

    views = cell_views(args.lef)
    text = Path(args.def_file).read_text()
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    row = re.search(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+)", text, re.M)
    if not components or not nets or not row:
        sys.exit(f"{args.def_file} has no COMPONENTS, NETS or ROW")
    pattern = rf"^[ \t]*-[ \t]+({re.escape(args.prefix)}\S+)[ \t]+(\S+)[^;]*?\(\s*(-?\d+)\s+-?\d+\s*\)[^;]*;[ \t]*\n"
    spares = {match.group(1): match for match in re.finditer(pattern, components.group(2), re.M)}
    if not spares:
        sys.exit(f"no placed spare named {args.prefix}* in {args.def_file}")

    # kind out of a band
    # The middle quarter of the span of that kind's spares loses them, so the
    # cells around its middle are out of reach.
    band = {name: int(match.group(3)) for name, match in spares.items() if match.group(2) == args.kind}
    if not band:
        sys.exit(f"no spare of {args.kind}")
    west, east = min(band.values()), max(band.values())
    removed = sorted(name for name, x in band.items() if west + 3 * (east - west) / 8 <= x <= west + 5 * (east - west) / 8)
    if not removed or len(removed) == len(band):
        sys.exit(f"the band of {args.kind} takes {len(removed)} of {len(band)} spares")
    body = components.group(2)
    for name in removed:
        body = body.replace(spares[name].group(0), "")

    # input off and output on
    logic = sorted(name for name, match in spares.items()
                   if name not in removed and views.get(match.group(2), {}).get("inputs")
                   and views[match.group(2)]["outputs"])
    if len(logic) < 2:
        sys.exit("fewer than two spares with inputs and outputs")
    opened, hung = logic[0], logic[1]
    opened_pin = views[spares[opened].group(2)]["inputs"][0]
    hung_pin = views[spares[hung].group(2)]["outputs"][0]

    wiring = nets.group(1)
    gone = "|".join(re.escape(name) for name in removed)
    wiring, count = re.subn(rf"\(\s*(?:{gone})\s+\S+\s*\)[ \t]*", "", wiring)
    wiring, opened_count = re.subn(rf"\(\s*{re.escape(opened)}\s+{opened_pin}\s*\)[ \t]*", "", wiring)
    if opened_count != 1:
        sys.exit(f"{opened} {opened_pin} is on {opened_count} nets")
    for head in re.finditer(rf"^[ \t]*-[ \t]+(\S+)((?:\s*{CONNECTION})*)", wiring, re.M):
        pins = re.findall(CONNECTION, head.group(2))
        if len(pins) > 1 and all(inst != "PIN" and not inst.startswith(args.prefix) for inst, _pin in pins):
            victim = head.group(1)
            wiring = wiring[:head.start(2)] + f" ( {hung} {hung_pin} )" + wiring[head.start(2):]
            break
    else:
        sys.exit("no net of the block without a port or spare")

    # area over the range
    # Unconnected tie cells add area and no other fault. Twice the spare area
    # takes any share inside the range above its top.
    area = sum(views[match.group(2)]["area"] for name, match in spares.items()
               if name not in removed and match.group(2) in views)
    extra = math.ceil(2 * area / views[args.tie]["area"])
    x, y, orient = row.groups()
    kind = args.tie.replace("sg13g2_", "")
    body += "".join(f"    - {args.prefix}extra_{kind}_{index} {args.tie} + PLACED ( {x} {y} ) {orient} ;\n"
                    for index in range(extra))
    total = int(components.group(1)) - len(removed) + extra

    text = (text[:components.start()] + f"COMPONENTS {total} ;\n" + body + text[components.end(2):nets.start(1)]
            + wiring + text[nets.end(1):])
    Path(args.out).write_text(text)
    print(f"{len(removed)} of {len(band)} {args.kind} spares taken out between x {west + 3 * (east - west) // 8} "
          f"and {west + 5 * (east - west) // 8} ({count} pins off their tie nets), {opened} {opened_pin} opened, "
          f"{hung} {hung_pin} hung on {victim}, {extra} {args.tie} added")


if __name__ == "__main__":
    main()
