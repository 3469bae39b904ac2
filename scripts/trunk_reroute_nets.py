#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

import check_trunks as trunks



def box_of(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def near(first, second, margin):
    return (first[0] - margin <= second[2] and second[0] <= first[2] + margin
            and first[1] - margin <= second[3] and second[1] <= first[3] + margin)


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    parser = argparse.ArgumentParser(description="Lists trunk nets off their rule and the nets beside those places.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    # Nets that crowd a trunk are taken up with it: the router tapers a trunk
    # where a signal wire already holds the track beside it.
    parser.add_argument("--margin", type=float, default=1.5, help="um round each place")
    parser.add_argument("--places", help="file for each place's layer and box in um")
    parser.add_argument("--tech-lef", default=kit / "sg13g2_stdcell/lef/sg13g2_tech.lef")
    parser.add_argument("--lef", action="append", default=None)
    args = parser.parse_args()
    args.lef = args.lef or [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
                            kit / "sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef",
                            kit / "sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]

    _, vias = trunks.kit_layers(args.tech_lef)
    cells = trunks.read_cells(args.lef)
    units, _, def_vias, components, pins, nets = trunks.read_def(args.def_file)
    vias.update(def_vias)
    _, tree = trunks.clock_trees(pins, components, cells, nets)

    # PLACES OFF THE RULE
    places = []  # (layer, box); nets on any layer near a place are taken up
    offending = set()
    for name, is_trunk in sorted(tree.items()):
        net = nets[name]
        if not is_trunk or not net["routing"]:
            continue
        shapes = []
        for inst, pin in net["connections"]:
            if inst == "PIN":
                shapes.extend(pins[pin]["shapes"])
            else:
                shapes.extend(trunks.cell_pin_shapes(components[inst], pin, cells, units))
        for kind, layer, taper, points, _ in trunks.wire_pieces(name, net["routing"], vias):
            if kind == "via" or (layer in trunks.TRUNK_LAYERS and not taper and net["rule"] == trunks.TRUNK_RULE):
                continue
            distance = trunks.pin_reach(points, shapes, units)
            if distance > trunks.PIN_REACH_UM * units:
                places.append((layer, box_of(points)))
                offending.add(name)

    # NEIGHBOURS
    chosen = set(offending)
    if places:
        margin = args.margin * units
        for name, net in nets.items():
            if name in chosen or net["use"] in ("POWER", "GROUND") or not net["routing"]:
                continue
            for kind, layer, _, points, _ in trunks.wire_pieces(name, net["routing"], vias):
                if kind == "via":
                    continue
                box = box_of(points)
                if any(near(place, box, margin) for _, place in places):
                    chosen.add(name)
                    break

    Path(args.out).write_text("".join(f"{name}\n" for name in sorted(chosen)))
    if args.places:
        Path(args.places).write_text("".join(
            f"{layer} {' '.join(f'{value / units:.3f}' for value in box)}\n" for layer, box in places))
    print(f"{len(places)} places off the trunk rule on {len(offending)} trunk nets, "
          f"{len(chosen) - len(offending)} nets beside them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
