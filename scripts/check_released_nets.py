#!/usr/bin/env python3
import argparse
import re
import sys


def net_wiring(path):
    text = open(path).read()
    if "\nNETS " not in text or "END NETS" not in text:
        raise SystemExit(f"FAIL no NETS section in {path}")
    section = text[text.index("\nNETS "):text.index("END NETS")]
    wiring = {}
    for block in section.split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        start = block.find("+ ROUTED")
        routes = block[start:] if start >= 0 else ""
        # The same wire may be written in another order, so each net is
        # compared as a set of its pieces.
        pieces = [re.sub(r"\s+", " ", piece.strip(" ;\n")) for piece in re.split(r"\+ ROUTED|\n\s*NEW", routes)]
        wiring[name] = sorted(piece for piece in pieces if piece)
    return wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the released layout")
    parser.add_argument("final", help="DEF of the layout with the new cells")
    parser.add_argument("--prefix", required=True, help="prefix of the nets that the new layout may add")
    args = parser.parse_args()

    start = net_wiring(args.start)
    final = net_wiring(args.final)
    if not start:
        sys.exit(f"FAIL no nets in {args.start}")
    changed = sorted(name for name in start if name in final and start[name] != final[name])
    missing = sorted(name for name in start if name not in final)
    added = sorted(name for name in final if name not in start)
    strangers = [name for name in added if not name.startswith(args.prefix)]
    print(f"released nets {len(start)}, added nets {len(added)} ({len(added) - len(strangers)} with the prefix {args.prefix})")
    failures = []
    if changed:
        failures.append(f"FAIL {len(changed)} released nets with other wires, first {changed[0]}")
    if missing:
        failures.append(f"FAIL {len(missing)} released nets missing, first {missing[0]}")
    if strangers:
        failures.append(f"FAIL {len(strangers)} added nets without the prefix, first {strangers[0]}")
    for line in failures:
        print(line)
    if failures:
        sys.exit(1)
    print("released nets unchanged")


if __name__ == "__main__":
    main()
