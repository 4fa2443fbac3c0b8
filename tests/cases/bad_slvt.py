#!/usr/bin/env python3
"""Write a copy of a level's DEF with every second LVT logic cell swapped for its SLVT twin, for the SLVT check to catch."""

import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    seen = 0

    def swap(match):
        nonlocal seen
        seen += 1
        if match.group(2).startswith("TAPCELL") or seen % 2:
            return match.group(0)
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL "

    text, _ = re.subn(r"^(\s+- \S+ )(\w+)_ASAP7_75t_L ", swap, text, flags=re.M)
    pathlib.Path(args.out).write_text(text)
    print(f"{args.out}: {seen // 2} of {seen} LVT cells swapped to SLVT")


if __name__ == "__main__":
    main()
