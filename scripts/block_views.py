#!/usr/bin/env python3
"""Turn a placed partition's abstract and timing model into views that the top can link.

Where the partition's netlist declares bus bits one by one, the placer writes every bit as a pin
of its own, with escaped brackets (scan_in\\[0\\]), and a netlist that connects whole buses to the
block finds no port of that name.  The LEF gets plain bus bits and the Liberty model gets bus
groups; views that already have buses pass through unchanged.
"""

import argparse
import collections
import pathlib
import re

PIN_START = re.compile(r'^(\s*)pin\s*\(\s*"?([^"()]+?)\\?\[(\d+)\\?\]"?\s*\)\s*\{')
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")


def split_blocks(lines):
    """Cut the cell into bit pin blocks and everything else, keeping the order."""
    items = []
    depth = 0
    index = 0
    in_cell = False
    while index < len(lines):
        line = lines[index]
        match = PIN_START.match(line) if in_cell and depth == 2 else None
        if match:
            block = []
            level = 0
            while True:
                block.append(lines[index])
                level += lines[index].count("{") - lines[index].count("}")
                index += 1
                if level == 0:
                    break
            items.append(("pin", match.group(2), int(match.group(3)), block))
            continue
        if re.match(r"^\s*cell\s*\(", line):
            in_cell = True
        depth += line.count("{") - line.count("}")
        items.append(("text", None, None, [line]))
        index += 1
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=2, metavar=("SOURCE", "TARGET"), required=True)
    parser.add_argument("--lib", nargs=2, metavar=("SOURCE", "TARGET"), required=True)
    args = parser.parse_args()

    lef = pathlib.Path(args.lef[0]).read_text().replace("\\[", "[").replace("\\]", "]")
    pathlib.Path(args.lef[1]).write_text(lef)

    lines = pathlib.Path(args.lib[0]).read_text().splitlines()
    items = split_blocks(lines)
    buses = collections.OrderedDict()
    for kind, name, bit, block in items:
        if kind == "pin":
            buses.setdefault(name, []).append((bit, block))

    types = []
    for name, bits in buses.items():
        high = max(bit for bit, _ in bits)
        low = min(bit for bit, _ in bits)
        types += [f"  type (bus_{name}_{high}_{low}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {high - low + 1};", f"    bit_from : {high};", f"    bit_to : {low};",
                  "    downto : true;", "  }"]

    out = []
    emitted = set()
    for kind, name, bit, block in items:
        if kind == "text":
            if re.match(r"^\s*cell\s*\(", block[0]):
                out += types
            out += block
            continue
        if name in emitted:
            continue
        emitted.add(name)
        bits = sorted(buses[name], key=lambda entry: -entry[0])
        high, low = bits[0][0], bits[-1][0]
        direction = next((m.group(1) for line in bits[0][1] for m in [DIRECTION.match(line)] if m), "input")
        out += [f"    bus (\"{name}\") {{", f"      bus_type : bus_{name}_{high}_{low};", f"      direction : {direction};"]
        for number, pin_block in bits:
            first = PIN_START.sub(lambda m: f'{m.group(1)}  pin ("{name}[{number}]") {{', pin_block[0])
            out.append(first)
            out += ["  " + line for line in pin_block[1:]]
        out.append("    }")
    text = "\n".join(out) + "\n"
    text = text.replace("\\[", "[").replace("\\]", "]")
    pathlib.Path(args.lib[1]).write_text(text)
    print(f"{args.lib[1]}: {len(buses)} buses")


if __name__ == "__main__":
    main()
