#!/usr/bin/env python3
"""Black-box Verilog and manifest of a level's hand-off folder."""

import argparse
import hashlib
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)


def module_ports(path, top):
    """Ports of the module in header order, as (name, direction, msb, lsb)."""
    text = pathlib.Path(path).read_text()
    match = re.search(r"^module\s+\\?%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no module {top}")
    order = [name.strip().lstrip("\\") for name in match.group(1).split(",")]
    declared = {}
    for direction, msb, lsb, names in DECLARATION.findall(match.group(2)):
        for name in names.split(","):
            declared[name.strip().lstrip("\\")] = (direction, msb, lsb)
    missing = [name for name in order if name not in declared]
    if missing:
        sys.exit(f"{path}: ports without a direction: {missing[:8]}")
    return [(name,) + declared[name] for name in order]


def lef_pins(path, top):
    """Signal pins of the LEF macro by bit name, with their direction in Verilog's words."""
    pins = {}
    macro = pin = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro == top and words[:1] == ["PIN"]:
            pin = words[1].replace("\\", "")
            pins[pin] = {"direction": None, "use": "SIGNAL"}
        elif macro == top and pin and words[:1] == ["DIRECTION"]:
            pins[pin]["direction"] = words[1].lower()
        elif macro == top and pin and words[:1] == ["USE"]:
            pins[pin]["use"] = words[1]
        elif words[:2] == ["END", pin]:
            pin = None
    if not pins:
        sys.exit(f"{path}: no pins of macro {top}")
    return {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def bits(ports):
    found = {}
    for name, direction, msb, lsb in ports:
        if msb:
            step = -1 if int(msb) > int(lsb) else 1
            for bit in range(int(msb), int(lsb) + step, step):
                found[f"{name}[{bit}]"] = direction
        else:
            found[name] = direction
    return found


def blackbox(args):
    ports = [port for port in module_ports(args.netlist, args.top) if port[0] not in args.supply]
    lef = lef_pins(args.lef, args.top)
    netlist = bits(ports)
    faults = sorted(f"{name}: {netlist.get(name)} in the netlist, {lef.get(name)} in the LEF"
                    for name in set(netlist) | set(lef) if netlist.get(name) != lef.get(name))
    if faults:
        print("\n".join(faults[:20]))
        sys.exit(f"{len(faults)} ports differ between {args.netlist} and {args.lef}")
    lines = [f"// Black-box view of {args.top}: its ports only, as in its routed netlist.",
             "(* blackbox *)", f"module {args.top} ("]
    for index, (name, direction, msb, lsb) in enumerate(ports):
        width = f" [{msb}:{lsb}]" if msb else ""
        lines.append(f"  {direction}{width} {name}{',' if index < len(ports) - 1 else ''}")
    lines += [");", "endmodule", ""]
    pathlib.Path(args.out).write_text("\n".join(lines))
    print(f"{args.out}: {len(ports)} ports, {len(netlist)} bits, the same as the LEF's signal pins")


def manifest(args):
    folder = pathlib.Path(args.dir)
    missing = [name for name in args.expect if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        sys.exit(f"{folder}: missing or empty: {' '.join(missing)}")
    extra = sorted(path.name for path in folder.iterdir() if path.name not in args.expect and path.name != args.name)
    if extra:
        sys.exit(f"{folder}: files that no view names: {' '.join(extra)}")
    lines = []
    for name in sorted(args.expect):
        digest = hashlib.sha256()
        with open(folder / name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {name}")
    (folder / args.name).write_text("\n".join(lines) + "\n")
    print(f"{folder / args.name}: {len(lines)} files")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    ports = commands.add_parser("blackbox", help="a module with the level's ports only, checked against its LEF")
    ports.add_argument("--netlist", required=True)
    ports.add_argument("--lef", required=True)
    ports.add_argument("--top", required=True)
    ports.add_argument("--supply", nargs="*", default=["VDD", "VSS"])
    ports.add_argument("--out", required=True)
    listing = commands.add_parser("manifest", help="sha256 of every view, in sha256sum's format")
    listing.add_argument("--dir", required=True)
    listing.add_argument("--expect", nargs="+", required=True)
    listing.add_argument("--name", default="manifest.sha256")
    args = parser.parse_args()
    blackbox(args) if args.command == "blackbox" else manifest(args)


if __name__ == "__main__":
    main()
