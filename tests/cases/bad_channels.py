#!/usr/bin/env python3
"""Write a copy of the top's DEF with the east column of banks moved east, which widens the central channel."""

import argparse
import pathlib
import re

MOVED = ("u_bank1", "u_bank3")
SHIFT_UM = 3.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    moved = 0
    for name in MOVED:
        pattern = r"(- %s vas_bank .*?\+ (?:FIXED|FIRM|PLACED) \( )(-?\d+)( -?\d+ \))" % re.escape(name)
        text, count = re.subn(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + int(SHIFT_UM * units)}"
                              f"{match.group(3)}", text, count=1, flags=re.S)
        moved += count
    pathlib.Path(args.out).write_text(text)
    print(f"{args.out}: {moved} banks moved {SHIFT_UM} um east")


if __name__ == "__main__":
    main()
