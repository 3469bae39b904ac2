#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import numpy


def cell_sizes(lef_path):
    sizes = {}
    for block in open(lef_path).read().split("\nMACRO ")[1:]:
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block)
        if size:
            sizes[block.split()[0]] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--kinds", required=True, help="masters that must be within reach, space-separated")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan, centre to centre")
    parser.add_argument("--most", type=int, default=40, help="clusters to add at most in one turn")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    text = open(args.def_file).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = []
    spares = defaultdict(list)
    pattern = r"- (\S+) (sg13g2_\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)"
    for name, master, x, y in re.findall(pattern, components):
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        width, height = sizes[master]
        centre = (int(x) / units + width / 2, int(y) / units + height / 2)
        if name.startswith(args.prefix):
            spares[master].append(centre)
        else:
            cells.append(centre)
    if not cells:
        sys.exit("FAIL no standard cells")
    cells = numpy.array(cells)

    # The cell farthest from a spare of some kind gets the kinds that are out
    # of reach there, and counts as a spare of those kinds in the next turn,
    # until every cell is within reach.
    nearest = {}
    for kind in args.kinds.split():
        best = numpy.full(len(cells), numpy.inf)
        for x, y in spares.get(kind, []):
            best = numpy.minimum(best, numpy.abs(cells[:, 0] - x) + numpy.abs(cells[:, 1] - y))
        nearest[kind] = best
    added = 0
    while added < args.most:
        worst_kind = max(nearest, key=lambda kind: nearest[kind].max())
        index = int(nearest[worst_kind].argmax())
        if nearest[worst_kind][index] <= args.reach:
            break
        missing = [kind for kind in nearest if nearest[kind][index] > args.reach]
        x, y = cells[index]
        print(f"{x * units:.0f} {y * units:.0f} {nearest[worst_kind][index]:.1f} {' '.join(missing)}")
        distance = numpy.abs(cells[:, 0] - x) + numpy.abs(cells[:, 1] - y)
        for kind in missing:
            nearest[kind] = numpy.minimum(nearest[kind], distance)
        added += 1
    if not added:
        print("covered")

if __name__ == "__main__":
    main()
