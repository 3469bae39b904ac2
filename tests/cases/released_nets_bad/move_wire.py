#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final", help="DEF of the layout with the new cells")
    parser.add_argument("--net", required=True, help="released net whose first Metal3 piece moves by one track")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.final).read()
    start = text.index(f"\n    - {args.net} ")
    end = text.index("\n    - ", start + 1)
    block = text[start:end]
    piece = re.search(r"Metal3 \( (\d+) (\d+) \) \( (\S+) \* \)", block)
    if not piece:
        raise SystemExit(f"no Metal3 piece on {args.net}")
    x1, y, x2 = piece.groups()
    moved = f"Metal3 ( {x1} {int(y) + 420} ) ( {x2} * )"
    block = block[:piece.start()] + moved + block[piece.end():]
    with open(args.out, "w") as out:
        out.write(text[:start] + block + text[end:])


if __name__ == "__main__":
    main()
