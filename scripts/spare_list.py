#!/usr/bin/env python3
"""List the spare cells of a final DEF by name, cell and centre."""
import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


def cell_sizes(lef):
    sizes = {}
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", lef.read_text(), re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", type=Path, required=True, help="standard-cell LEF")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    text = arguments.def_file.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not components:
        sys.exit(f"FAIL {arguments.def_file} has no units or no components")
    dbu = int(units.group(1))
    sizes = cell_sizes(arguments.lef)

    rows = []
    for name, master, x, y, orient in COMPONENT.findall(components.group(1)):
        if not name.startswith(arguments.prefix):
            continue
        if master not in sizes:
            sys.exit(f"FAIL {master} of {name} is not in {arguments.lef}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        rows.append(f"{name},{master},{int(x) / dbu + width / 2:.2f},{int(y) / dbu + height / 2:.2f}")
    if not rows:
        sys.exit(f"FAIL no cell of {arguments.def_file} starts with {arguments.prefix}")
    arguments.out.write_text("name,cell,x_um,y_um\n" + "".join(row + "\n" for row in sorted(rows)))
    print(f"{len(rows)} spare cells listed")


if __name__ == "__main__":
    main()
