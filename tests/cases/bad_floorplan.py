#!/usr/bin/env python3
"""Write a copy of a placed DEF with floorplan and scan faults, for the floorplan check to catch.

Faults: the first memory turned to R180, one pin moved onto a forbidden edge or stretch, one
scan input cut from its chain, and for vas_park one attribute copy's buffer made weaker.
"""

import argparse
import pathlib
import re

MOVED_PIN = {"vas_bank": "req_valid", "vas_park": "sc_launch_valid", "vas_top": "sc_launch_valid"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(MOVED_PIN))
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    # a memory turned upside down
    text, turned = re.subn(r"(- \S+ fakeram\w+ .*?\+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )F?N ;", r"\1S ;", text, count=1)

    # a pin on the wrong edge: east for a partition, the east-most 12% of the north edge for the top
    pin = MOVED_PIN[args.level]
    x, y = (die[2], die[3] // 2) if args.level != "vas_top" else (int(0.95 * die[2]), die[3])
    pattern = r"(- %s \+ NET .*?\+ (?:FIXED|PLACED) \( )-?\d+ -?\d+( \) \w+ ;)" % re.escape(pin)
    text, moved = re.subn(pattern, r"\g<1>%d %d\g<2>" % (x, y), text, count=1, flags=re.S)

    # a scan input dropped from the middle of chain 0's nets
    inputs = [match.start() for match in re.finditer(r"\( \S+ SI \)", text)]
    cut = 0
    if inputs:
        middle = inputs[len(inputs) // 2]
        end = text.index(")", middle) + 1
        text = text[:middle] + text[end:]
        cut = 1

    # vas_park: the buffer of one attribute copy made a BUFx12f
    weakened = 0
    if args.level == "vas_park":
        net = re.search(r"^\s*- attr_east_data\[0\] \( PIN attr_east_data\[0\] \) \( (\S+) Y \)", text, flags=re.M)
        if net:
            text, weakened = re.subn(r"(- %s )BUFx24_ASAP7_75t_L " % re.escape(net.group(1)),
                                     r"\1BUFx12f_ASAP7_75t_L ", text, count=1)

    pathlib.Path(args.out).write_text(text)
    print(f"{args.out}: {turned} memory turned, {moved} pin moved ({pin}), {cut} scan input cut, "
          f"{weakened} attribute buffer weakened")


if __name__ == "__main__":
    main()
