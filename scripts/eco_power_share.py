#!/usr/bin/env python3
"""Power of the cells that an ECO added, by kind, from the sign-off's per-instance power."""
import argparse
import csv
import re
import sys
from pathlib import Path

# Kinds in the order in which a cell is matched, by its name, the ECO stage's
# prefix and its master.
KINDS = [
    ("new flops, their clock gates and clock buffers",
     lambda name, prefix, master: re.search(r"sdfrbp|lgcp", master) or name.startswith((f"{prefix}_clkbuf_", f"{prefix}_clkroot_"))),
    ("buffers through which new logic reads released nets", lambda name, prefix, master: name.startswith(f"{prefix}_tap_buffer_")),
    ("scan buffers", lambda name, prefix, master: name.startswith(f"{prefix}_scan_buffer_")),
    ("repair and hold buffers", lambda name, prefix, master: re.match(r"(hold|rebuffer|fanout|load_slew|split|wire|max_length|clone)\d", name)),
    ("new logic gates, inverters and ties", lambda name, prefix, master: True),
]


def kind_of(name, prefix, master):
    return next(label for label, match in KINDS if match(name, prefix, master))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("added", type=Path, help="the ECO stage's list of added cells")
    parser.add_argument("runs", type=Path, nargs="+", help="output folders of power runs")
    parser.add_argument("--prefix", default="eco", help="prefix of the cells that the ECO stage made")
    arguments = parser.parse_args()

    added = {}
    for line in arguments.added.read_text().splitlines():
        if line.strip():
            name, master = line.split()[:2]
            added[name.replace("\\", "")] = kind_of(name.replace("\\", ""), arguments.prefix, master)
    if not added:
        sys.exit("no added cells listed")
    counts = {label: sum(kind == label for kind in added.values()) for label, _ in KINDS}

    for run in arguments.runs:
        table = run / "power" / "instances.tsv"
        if not table.exists():
            sys.exit(f"no per-instance power in {run}")
        total = 0.0
        shares = {label: 0.0 for label, _ in KINDS}
        found = 0
        with table.open() as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                power = float(row["total_w"])
                total += power
                kind = added.get(row["instance"].replace("\\", ""))
                if kind:
                    shares[kind] += power
                    found += 1
        if not found:
            sys.exit(f"{run}: none of the added cells has a power figure")
        share = sum(shares.values())
        print(f"{run.name}: {1e3 * total:.2f} mW in all, added cells {1e3 * share:.2f} mW "
              f"({100 * share / total:.1f} %), {found} of {len(added)} cells")
        for label, _ in KINDS:
            print(f"  {1e3 * shares[label]:6.3f} mW  {counts[label]:5d} cells  {label}")


if __name__ == "__main__":
    main()
