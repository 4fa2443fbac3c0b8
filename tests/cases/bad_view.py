#!/usr/bin/env python3
"""Write a copy of a partition's Liberty view with one output's clock-to-output arcs made faster,
for the comparison of the views against flat timing to catch."""

import argparse
import pathlib
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True, help="an output pin of the view's cell")
    parser.add_argument("--faster", type=float, default=20.0, help="ps taken off every delay of the pin's clock arcs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.lib).read_text()
    found = re.search(r'\bpin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{', text)
    if not found:
        sys.exit(f"{args.lib}: no pin {args.pin}")
    pin_end = group_end(text, found.start())
    pin = text[found.start():pin_end]
    if not re.search(r"direction\s*:\s*output\s*;", pin):
        sys.exit(f"{args.lib}: {args.pin} is no output")

    arcs = 0
    tables = 0

    def faster_values(values):
        return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) - args.faster:.6g}",
                      values.group(0))

    # delay tables of the clock arcs only; transitions stay as they are
    pieces = []
    position = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin):
        end = group_end(pin, timing.start())
        arc = pin[timing.start():end]
        if re.search(r"timing_type\s*:\s*rising_edge\s*;", arc):
            arcs += 1
            arc, count = re.subn(r"\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{[^{}]*\}",
                                 lambda table: re.sub(r"values\s*\(.*?\)\s*;", faster_values, table.group(0), flags=re.S),
                                 arc)
            tables += count
        pieces.append(pin[position:timing.start()] + arc)
        position = end
    pieces.append(pin[position:])
    if arcs == 0 or tables < 2 * arcs:
        sys.exit(f"{args.lib}: {args.pin} has {arcs} clock arcs with {tables} delay tables")

    pathlib.Path(args.out).write_text(text[:found.start()] + "".join(pieces) + text[pin_end:])
    print(f"{args.out}: {args.pin} {args.faster:g} ps faster in {tables} delay tables of {arcs} clock arcs")


if __name__ == "__main__":
    main()
