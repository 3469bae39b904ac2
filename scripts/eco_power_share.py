#!/usr/bin/env python3
"""Power of the cells that an ECO added, from the sign-off's per-instance power."""
import argparse
import csv
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("added", type=Path, help="the ECO stage's list of added cells")
    parser.add_argument("runs", type=Path, nargs="+", help="output folders of power runs")
    arguments = parser.parse_args()

    added = {line.split()[0].replace("\\", "") for line in arguments.added.read_text().splitlines() if line.strip()}
    if not added:
        sys.exit("no added cells listed")
    for run in arguments.runs:
        table = run / "power" / "instances.tsv"
        if not table.exists():
            sys.exit(f"no per-instance power in {run}")
        total = 0.0
        share = 0.0
        found = 0
        with table.open() as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                power = float(row["total_w"])
                total += power
                if row["instance"].replace("\\", "") in added:
                    share += power
                    found += 1
        if not found:
            sys.exit(f"{run}: none of the added cells has a power figure")
        print(f"{run.name}: {1e3 * total:.2f} mW in all, added cells {1e3 * share:.2f} mW "
              f"({100 * share / total:.1f} %), {found} of {len(added)} cells")


if __name__ == "__main__":
    main()
