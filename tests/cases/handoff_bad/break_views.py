#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

SWAPPED = ("dec_data[3]", "dec_data[4]")
MOVED = "cfg_out_ready"
SHIFTED = ("rxdsp_slow.lib", "dec_data[2]", 0.1)
LOWERED = ("rxdsp_fast.lib", "adc_b_data[2]", -0.05)
DROPPED = ("rxdsp_fast.lib", "td_strobe")
UNDERATED = ("rxdsp_slow_fresh.lib", "td_a_sym[0]", 0.95, 1.05)


def pin_block(lines, name):
    start = next((index for index, line in enumerate(lines) if line.split() == ["PIN", name]), None)
    if start is None:
        sys.exit(f"the abstract has no pin {name}")
    end = next(index for index in range(start, len(lines)) if lines[index].split() == ["END", name])
    return start, end


def port_lines(lines, name):
    start, end = pin_block(lines, name)
    ports = [index for index in range(start, end) if lines[index].split() == ["PORT"]]
    if len(ports) != 1:
        sys.exit(f"pin {name} has {len(ports)} PORT groups")
    close = next(index for index in range(ports[0], end) if lines[index].split() == ["END"])
    return ports[0] + 1, close


def break_abstract(source, target):
    lines = source.read_text().splitlines()

    # Two neighbours trade places.
    first = port_lines(lines, SWAPPED[0])
    second = port_lines(lines, SWAPPED[1])
    shapes = [lines[slice(*first)], lines[slice(*second)]]
    for (start, end), body in sorted(zip((first, second), reversed(shapes)), reverse=True):
        lines[start:end] = body

    # One pin goes to the middle of the east edge, on its own layer and size.
    text = "\n".join(lines)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit("the abstract has no SIZE")
    ox, oy = (float(value) for value in origin.groups()) if origin else (0.0, 0.0)
    east = -ox + float(size.group(1))
    middle = -oy + float(size.group(2)) / 2
    start, end = port_lines(lines, MOVED)
    rects = [index for index in range(start, end) if lines[index].split()[:1] == ["RECT"]]
    if len(rects) != 1:
        sys.exit(f"pin {MOVED} has {len(rects)} shapes")
    x0, y0, x1, y1 = (float(value) for value in lines[rects[0]].split()[1:5])
    width, depth = sorted((abs(x1 - x0), abs(y1 - y0)))
    indent = lines[rects[0]][:len(lines[rects[0]]) - len(lines[rects[0]].lstrip())]
    lines[rects[0]] = (f"{indent}RECT  {east - depth:.3f} {middle - width / 2:.3f} "
                       f"{east:.3f} {middle + width / 2:.3f} ;")
    target.write_text("\n".join(lines) + "\n")


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced Liberty group")


def pin_group(text, name):
    match = re.search(rf'\bpin\s*\(\s*"?{re.escape(name)}"?\s*\)\s*{{', text)
    if not match:
        sys.exit(f"the model has no pin {name}")
    return match.start(), group_end(text, match.start())


def shift_arcs(text, name, shift, tables=r"cell_(?:rise|fall)"):
    start, end = pin_group(text, name)
    body = text[start:end]
    count = 0

    def shifted(match):
        nonlocal count
        count += 1
        values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                        lambda number: f"{float(number.group()) + shift:.5f}", match.group(2))
        return match.group(1) + values

    body = re.sub(rf'(\b{tables}\s*\([^)]*\)\s*{{\s*values\s*\()([^)]*)', shifted, body)
    if not count:
        sys.exit(f"pin {name} has no tables {tables}")
    return text[:start] + body + text[end:]


def underate_arcs(text, name, early, late):
    """Takes the derates back out of a pin's delay tables, as the writer leaves them."""
    start, end = pin_group(text, name)
    body = text[start:end]
    groups = []
    at = 0
    while match := re.search(r"\btiming\s*\(\s*\)\s*{", body[at:]):
        first = at + match.start()
        last = group_end(body, first)
        groups.append((first, last))
        at = last
    count = 0

    def scaled(factor):
        def scale(match):
            nonlocal count
            count += 1
            values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                            lambda number: f"{float(number.group()) / factor:.5f}", match.group(2))
            return match.group(1) + values
        return scale

    for first, last in reversed(groups):
        group = body[first:last]
        factor = early if "sdf_cond" in group else late
        group = re.sub(r'(\bcell_(?:rise|fall)\s*\([^)]*\)\s*{\s*values\s*\()([^)]*)', scaled(factor), group)
        body = body[:first] + group + body[last:]
    if not count:
        sys.exit(f"pin {name} has no delay tables")
    return text[:start] + body + text[end:]


def drop_arcs(text, name):
    start, end = pin_group(text, name)
    body = text[start:end]
    dropped = 0
    while match := re.search(r"\n[ \t]*timing\s*\(\s*\)\s*{", body):
        body = body[:match.start()] + body[group_end(body, match.start()):]
        dropped += 1
    if not dropped:
        sys.exit(f"pin {name} has no timing groups")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copies the hand-off views with known faults.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    views, out = Path(args.views), Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    break_abstract(views / "rxdsp.lef", out / "rxdsp.lef")
    shutil.copy(views / "pin_order.csv", out / "pin_order.csv")
    for model in ("rxdsp_slow.lib", "rxdsp_slow_fresh.lib", "rxdsp_fast.lib"):
        text = (views / model).read_text()
        if model == SHIFTED[0]:
            text = shift_arcs(text, SHIFTED[1], SHIFTED[2])
        if model == LOWERED[0]:
            text = shift_arcs(text, LOWERED[1], LOWERED[2], tables=r"(?:rise|fall)_constraint")
        if model == DROPPED[0]:
            text = drop_arcs(text, DROPPED[1])
        if model == UNDERATED[0]:
            text = underate_arcs(text, *UNDERATED[1:])
        (out / model).write_text(text)
    print(f"{SWAPPED[0]} and {SWAPPED[1]} swapped and {MOVED} moved to the east edge in rxdsp.lef, "
          f"{SHIFTED[1]} {SHIFTED[2] * 1000:.0f} ps later in {SHIFTED[0]}, "
          f"checks of {LOWERED[1]} {-LOWERED[2] * 1000:.0f} ps lower in {LOWERED[0]}, no arcs of {DROPPED[1]} in {DROPPED[0]}, "
          f"{UNDERATED[1]} without derates in {UNDERATED[0]}")


if __name__ == "__main__":
    main()
