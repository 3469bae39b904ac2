#!/usr/bin/env python3
"""Hang released scan links straight on their flops' outputs in a netlist copy."""
import argparse
import re
import sys

CELL = re.compile(r'\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*);')
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    flop_outputs, buffers = {}, {}
    for cell, inst, body in CELL.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        # Spare flops have no output net.
        if cell.startswith("sg13g2_sdf") and "Q" in pins:
            flop_outputs[pins["Q"]] = inst
        elif cell.startswith("sg13g2_buf") and "X" in pins:
            buffers[pins["X"]] = pins["A"]

    # A scan input behind one buffer from a flop's output goes onto that output.
    edits = []
    for match in CELL.finditer(text):
        if len(edits) == args.count:
            break
        cell, inst, body = match.groups()
        pins = dict(PIN.findall(body))
        link = pins.get("SCD", "").strip()
        source = buffers.get(link)
        if source not in flop_outputs:
            continue
        edits.append((match.span(3), body.replace(f".SCD({pins['SCD']})", f".SCD({source})")))
        print(f"{inst.lstrip(chr(92))}: scan input moved from {link} to {source}")
    if len(edits) < args.count:
        sys.exit(f"only {len(edits)} scan inputs behind a buffer from a flop output")
    for (start, end), body in reversed(edits):
        text = text[:start] + body + text[end:]
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
