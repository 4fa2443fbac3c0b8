#!/usr/bin/env python3
"""Write a copy of a routed DEF, or of a plan.json, with one pin shifted, for the pin comparison to catch."""

import argparse
import json
import pathlib
import re
import sys


def shift_layout(source, out, pin, dx, dy):
    """Copy the DEF line by line; only the placement of the named pin changes."""
    moved = 0
    inside = False
    pattern = re.compile(r"^(\s*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$")
    units = None
    with open(source) as reading, open(out, "w") as writing:
        for line in reading:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[:2] == ["-", pin]:
                inside = True
            if inside:
                match = pattern.match(line.rstrip("\n"))
                if match:
                    x = int(match.group(2)) + round(dx * units)
                    y = int(match.group(3)) + round(dy * units)
                    line = f"{match.group(1)}{x} {y}{match.group(4)}\n"
                    moved += 1
                    inside = False
            writing.write(line)
    return moved


def shift_plan(source, out, pin, dx, dy):
    plan = json.loads(pathlib.Path(source).read_text())
    moved = 0
    for entry in plan["pins"]:
        if entry["name"] == pin:
            entry["x"] = round(entry["x"] + dx, 4)
            entry["y"] = round(entry["y"] + dy, 4)
            moved += 1
    pathlib.Path(out).write_text(json.dumps(plan, indent=1) + "\n")
    return moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="routed DEF or plan.json")
    parser.add_argument("--pin", default="fe_ref0_valid")
    parser.add_argument("--dx", type=float, default=0.0, help="shift in um")
    parser.add_argument("--dy", type=float, default=0.096, help="shift in um (two M4 tracks)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if pathlib.Path(args.source).suffix == ".json":
        moved = shift_plan(args.source, args.out, args.pin, args.dx, args.dy)
    else:
        moved = shift_layout(args.source, args.out, args.pin, args.dx, args.dy)
    if moved != 1:
        sys.exit(f"{args.source}: pin {args.pin} found {moved} times, so no copy with one moved pin was written")
    print(f"{args.out}: {args.pin} moved by ({args.dx}, {args.dy}) um")


if __name__ == "__main__":
    main()
