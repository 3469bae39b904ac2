#!/usr/bin/env python3
import argparse
import re
import sys

# Output nets of the path-metric code registers of the ACS array, which start
# the one-cycle loop.
LOADED = re.compile(r"u_acs\.g_state\[\d+\]\.code_(ab|cd)_reg\[\d+\]")


def main():
    parser = argparse.ArgumentParser(description="Copies a SPEF with the ACS loop's launch nets loaded more.")
    parser.add_argument("spef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--factor", type=float, default=20.0, help="factor on every capacitance of those nets")
    args = parser.parse_args()

    names = {}
    loaded = 0
    scale = 1.0
    section = None
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = None
            elif line.startswith("*D_NET"):
                _, reference, total = line.split()
                name = names.get(reference, reference).replace("\\", "")
                scale = args.factor if LOADED.fullmatch(name) else 1.0
                if scale != 1.0:
                    loaded += 1
                    line = f"*D_NET {reference} {float(total) * scale:.6g}\n"
                section = "net"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*CONN", "*END")):
                section = "net"
            elif section == "names" and line.startswith("*"):
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1]
            elif section == "cap" and scale != 1.0:
                parts = line.split()
                if len(parts) not in (3, 4):
                    sys.exit(f"unparsed capacitance line {line.strip()!r}")
                parts[-1] = f"{float(parts[-1]) * scale:.6g}"
                line = " ".join(parts) + "\n"
            target.write(line)
    if not loaded:
        sys.exit(f"{args.spef} has no output net of an ACS code register")
    print(f"{loaded} nets loaded {args.factor:g} times in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
