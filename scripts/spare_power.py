#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", type=Path, nargs="+", help="output folders of power runs")
    parser.add_argument("--prefix", required=True)
    arguments = parser.parse_args()

    for run in arguments.runs:
        table = run / "power" / "instances.tsv"
        if not table.exists():
            sys.exit(f"FAIL no per-instance power in {run}")
        total = 0.0
        spare = defaultdict(lambda: [0, 0.0, 0.0])
        with table.open() as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                total += float(row["total_w"])
                if row["instance"].replace("\\", "").startswith(arguments.prefix):
                    entry = spare[row["cell"]]
                    entry[0] += 1
                    entry[1] += float(row["leakage_w"])
                    entry[2] += float(row["total_w"])
        if not spare:
            sys.exit(f"FAIL {run}: no spare cell has a power figure")
        count = sum(entry[0] for entry in spare.values())
        leakage = sum(entry[1] for entry in spare.values())
        power = sum(entry[2] for entry in spare.values())
        print(f"{run.name}: {1e3 * total:.3f} mW in all, {count} spare cells {1e6 * power:.3f} uW "
              f"of which leakage {1e6 * leakage:.3f} uW")
        for cell in sorted(spare):
            number, cell_leakage, cell_power = spare[cell]
            print(f"  {cell:22s} {number:5d}  leakage {1e6 * cell_leakage:8.3f} uW  total {1e6 * cell_power:8.3f} uW")


if __name__ == "__main__":
    main()
