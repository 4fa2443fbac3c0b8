#!/usr/bin/env python3
"""Write a run-time copy of the kit's cell models for the cells that netlists use."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+)\b.*?^\s*end\1\b", re.S | re.M)
FLAVOR = re.compile(r"^(\w+_ASAP7_75t)_(R|L|SL|SRAM)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
# Every flop output takes 10 ps, so a clock tree of zero-delay buffers and gates
# can't let a flop see the new value of the flop before it on the same edge.
CLOCK_TO_OUTPUT = "#(0.01)"


def blocks(path):
    text = pathlib.Path(path).read_text()
    return {match.group(2): (match.group(1), match.group()) for match in BLOCK.finditer(text)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the kit's folder of cell models")
    parser.add_argument("--models", nargs="*", default=[], help="the project's own models, which take precedence")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", dest="netlists", action="append", required=True)
    args = parser.parse_args()

    modules = gate_netlist.read(args.netlists)
    defined = set(modules)
    for path in args.models:
        defined |= set(blocks(path))
    used = sorted({instance.cell for module in modules.values() for instance in module.instances} - defined)

    kit_modules = {}
    primitives = {}
    for path in sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*.v")) + [pathlib.Path(args.kit) / "empty.v"]:
        for name, (kind, text) in blocks(path).items():
            if kind == "primitive":
                primitives.setdefault(name, text)
            else:
                kit_modules.setdefault(name, text)

    missing = []
    cells = []
    for cell in used:
        match = FLAVOR.match(cell)
        source = match and kit_modules.get(match.group(1) + "_R")
        if not source:
            missing.append(cell)
            continue
        text = re.sub(r"\bmodule\s+\w+", "module " + cell, source, count=1)
        if SEQUENTIAL.match(cell):
            text, count = re.subn(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf %s (\1," % CLOCK_TO_OUTPUT, text)
            if count == 0:
                missing.append(cell + " (no output buffer to delay)")
        cells.append(text)
    if missing:
        print("no model for: " + ", ".join(missing), file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for text in cells:
            handle.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
    print("%d cell models written to %s" % (len(cells), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
