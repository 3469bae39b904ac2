#!/usr/bin/env python3
"""Write the removed cells of the ECO stage into the frozen table's except list."""
import argparse
import re
import sys
from pathlib import Path

BEGIN = "# BEGIN REMOVED CELLS\n"
END = "# END REMOVED CELLS\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("removed", type=Path, help="the ECO stage's list: one cell name and master a line")
    parser.add_argument("--config", type=Path, default=Path("signoff/rxdsp_eco.toml"))
    parser.add_argument("--check", action="store_true", help="fail if the configuration's list differs")
    arguments = parser.parse_args()

    names = sorted({line.split()[0].replace("\\", "") for line in arguments.removed.read_text().splitlines() if line.strip()})
    if not names:
        sys.exit("the ECO stage removed no cells, which the netlist update never gives")
    entries = "".join(f'  "{name}",\n' for name in names)
    block = f"{BEGIN}except = [\n{entries}]\n{END}"

    text = arguments.config.read_text()
    match = re.search(re.escape(BEGIN) + r".*?" + re.escape(END), text, re.S)
    if not match:
        sys.exit(f"{arguments.config} has no removed-cell block")
    if arguments.check:
        if match.group(0) != block:
            sys.exit(f"FAIL: the except list of {arguments.config} differs from {arguments.removed}")
        print(f"except list holds the {len(names)} removed cells")
        return
    arguments.config.write_text(text[:match.start()] + block + text[match.end():])
    print(f"{len(names)} removed cells written to {arguments.config}")


if __name__ == "__main__":
    main()
