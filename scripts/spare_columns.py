#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict

WIDTH = 200     # Metal2 wire width, nm
SPACING = 210   # Metal2 spacing, nm
VIA_PAD = 250   # half the Metal2 enclosure of a Via1 or Via2 cut, nm
TRACK_STEP = 420  # horizontal Metal2 tracks, nm, on the row origin
TRACKS = range(2, 8)  # tracks of a row clear of the rails and their via pads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    if "\nNETS " not in text or "END NETS" not in text:
        sys.exit(f"FAIL no NETS section in {args.def_file}")
    tracks = re.search(r"^TRACKS X (\d+) DO \d+ STEP (\d+) LAYER Metal2 ;", text, re.M)
    if not tracks:
        sys.exit(f"FAIL no Metal2 tracks in {args.def_file}")
    rows = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ \d+ (\d+) ", text, re.M)})
    height = 3780
    nets = text[text.index("\nNETS "):text.index("END NETS")]

    # METAL2 SHAPES
    shapes = []
    for line in nets.split("\n"):
        match = re.search(r"(?:ROUTED|NEW|FIXED) (\w+) (.*)", line)
        if not match:
            continue
        layer, rest = match.groups()
        points = []
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        if not points:
            continue
        if layer == "Metal2" and len(points) >= 2 and "RECT" not in rest:
            (x1, y1), (x2, y2) = points[0], points[1]
            half = WIDTH // 2
            shapes.append((min(x1, x2) - half, max(x1, x2) + half, min(y1, y2) - half, max(y1, y2) + half))
        elif layer == "Metal2" and "RECT" in rest:
            x, y = points[0]
            dx1, dy1, dx2, dy2 = map(int, re.search(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", rest).groups())
            shapes.append((x + dx1, x + dx2, y + dy1, y + dy2))
        via = re.search(r"\) (Via[12]\w*)", rest)
        if via:
            x, y = points[-1]
            shapes.append((x - VIA_PAD, x + VIA_PAD, y - VIA_PAD, y + VIA_PAD))

    # COLUMNS TAKEN AT EACH TRACK OF A ROW
    # A via on Metal2 track k of a row needs its pad and the spacing round it
    # free, so a column is taken there where any released shape comes closer.
    taken = defaultdict(list)
    for x1, x2, y1, y2 in shapes:
        index = max(0, bisect.bisect_right(rows, y1 - height) - 1)
        while index < len(rows) and rows[index] < y2 + SPACING + VIA_PAD:
            for track in TRACKS:
                centre = rows[index] + track * TRACK_STEP
                if y1 - SPACING < centre + VIA_PAD and y2 + SPACING > centre - VIA_PAD:
                    taken[rows[index], track].append((x1 - SPACING, x2 + SPACING))
            index += 1
    with open(args.out, "w") as out:
        out.write(f"tracks {tracks.group(1)} {tracks.group(2)} {TRACK_STEP} {' '.join(map(str, TRACKS))}\n")
        for y in rows:
            for track in TRACKS:
                merged = []
                for left, right in sorted(taken[y, track]):
                    if merged and left <= merged[-1][1]:
                        merged[-1][1] = max(merged[-1][1], right)
                    else:
                        merged.append([left, right])
                out.write(f"{y} {track} " + " ".join(f"{left} {right}" for left, right in merged) + "\n")
    print(f"metal2 shapes {len(shapes)}, rows {len(rows)}")


if __name__ == "__main__":
    main()
