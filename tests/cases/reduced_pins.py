#!/usr/bin/env python3
"""Write a copy of the base top's routed DEF on a narrower die, with the east pins moved onto the new
east edge, as the reduced revision places them.  Only the die and the pins change, so the copy
serves the pin comparison alone.  --swap exchanges the places of two east pins.
"""

import argparse
import re
import sys

PLACED = re.compile(r"^(\s*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="routed DEF of the base top")
    parser.add_argument("--share", type=float, default=0.9, help="new width over the base's")
    parser.add_argument("--step", type=int, default=216, help="database units the new width snaps down to")
    parser.add_argument("--swap", nargs=2, metavar=("PIN", "PIN"), help="two east pins whose places are exchanged")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    die = None
    for index, line in enumerate(lines):
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            die = [int(value) for value in match.groups()]
            width = (die[2] - die[0]) * args.share // args.step * args.step
            shift = die[0] + int(width) - die[2]
            lines[index] = f"DIEAREA ( {die[0]} {die[1]} ) ( {die[0] + int(width)} {die[3]} ) ;\n"
            break
    if die is None:
        sys.exit(f"{args.source}: no DIEAREA")

    # east pins: their placement line, found after the pin's name within PINS
    start = next(index for index, line in enumerate(lines) if line.startswith("PINS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END PINS"))
    pin = None
    places = {}
    for index in range(start, end):
        words = lines[index].split()
        if words[:1] == ["-"]:
            supply = "POWER" in words or "GROUND" in words
            pin = None if supply else words[1]
        match = PLACED.match(lines[index].rstrip("\n"))
        if match and pin and int(match.group(2)) >= die[2] - 1000:
            places[pin] = (index, match)
    if not places:
        sys.exit(f"{args.source}: no east pins")
    for name, (index, match) in places.items():
        lines[index] = f"{match.group(1)}{int(match.group(2)) + shift} {match.group(3)}{match.group(4)}\n"
    if args.swap:
        first, second = (places[name][0] for name in args.swap)
        y_first = PLACED.match(lines[first].rstrip("\n")).group(3)
        y_second = PLACED.match(lines[second].rstrip("\n")).group(3)
        lines[first] = lines[first].replace(f" {y_first} )", f" {y_second} )")
        lines[second] = lines[second].replace(f" {y_second} )", f" {y_first} )")

    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"{args.out}: die {die[2] - die[0]} -> {int(width)} units wide, {len(places)} east pins moved by {shift}"
          + (f", {args.swap[0]} and {args.swap[1]} swapped" if args.swap else ""))


if __name__ == "__main__":
    main()
