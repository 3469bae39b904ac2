#!/usr/bin/env python3
"""Write release 1.4's cases with release 1.3's LMS arithmetic, which floors the shifted sums."""
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", type=Path, required=True, help="model folder of release 1.4's copy")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    sys.path.insert(0, str(arguments.model))
    import rxdsp_model
    import make_cases

    # The update rounds toward minus infinity, as a bare shift does.
    rxdsp_model.lms_round = lambda value: value >> 8
    make_cases.main(["--out", str(arguments.out)])


if __name__ == "__main__":
    main()
