#!/usr/bin/env python3
"""Joins the top's and the partitions' SPEF into one file for the flat netlist."""

import argparse
import re
import sys

# Node numbers of the joined nets: each partition copy keeps its own internal nodes apart
# from the top's by an offset, and meets the top's wire at one junction node a copy.
COPY_OFFSET = 10_000_000
JUNCTION = 90_000_000

HEADER_KEYS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class Spef:
    """One SPEF file: its units, name map and nets, read as text sections."""

    def __init__(self, path):
        self.path = path
        self.units = {}
        self.names = {}
        self.nets = []
        self.read()

    def name(self, token):
        return self.names.get(token, token)

    def read(self):
        section = None
        net = None
        with open(self.path) as source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if net is not None:
                    if key == "*END":
                        self.nets.append(net)
                        net = None
                    elif key in ("*CONN", "*CAP", "*RES"):
                        section = key
                    elif section == "*CONN":
                        net["conn"].append(words)
                    elif section == "*CAP":
                        net["cap"].append(words[1:])
                    elif section == "*RES":
                        net["res"].append(words[1:])
                    else:
                        sys.exit(f"{self.path}:{number}: unread line in a net: {line.strip()}")
                elif key == "*D_NET":
                    net = {"name": self.name(words[1]), "total": float(words[2]), "conn": [], "cap": [], "res": []}
                    section = None
                elif key in HEADER_KEYS:
                    self.units[key] = " ".join(words[1:])
                elif key == "*NAME_MAP":
                    section = "map"
                elif section == "map" and key.startswith("*") and len(words) == 2:
                    self.names[key] = words[1]
                elif key.startswith("*") and section != "map":
                    section = None
                elif section != "map":
                    sys.exit(f"{self.path}:{number}: unread line: {line.strip()}")
        if net is not None:
            sys.exit(f"{self.path}: the last net has no *END")


def split_node(spef, token):
    """(prefix name, suffix) of a node token, with the suffix None for a port."""
    if ":" not in token:
        return spef.name(token), None
    prefix, suffix = token.rsplit(":", 1)
    return spef.name(prefix), suffix


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "SPEF"),
                        help="a partition's module and SPEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = Spef(args.top)
    blocks = {module: Spef(path) for module, path in args.block}
    for module, spef in blocks.items():
        if spef.units != top.units:
            sys.exit(f"{spef.path}: units {spef.units} differ from the top's {top.units}")

    # partition copies and the top nets on their pins
    copies = {}
    joined = {}
    for net in top.nets:
        for words in net["conn"]:
            if words[0] != "*I" or "*D" not in words:
                continue
            module = words[words.index("*D") + 1]
            if module not in blocks:
                continue
            instance, pin = split_node(top, words[1])
            copies.setdefault(instance, (module, len(copies)))
            joined[(instance, pin)] = net["name"]
    found = sorted({module for module, _ in copies.values()})
    if found != sorted(blocks):
        sys.exit(f"partitions on the top's nets {found}, SPEF given for {sorted(blocks)}")

    def junction(net_name, instance):
        return f"{net_name}:{JUNCTION + copies[instance][1]}"

    # each copy's nets under its instance path; a net on a joined port goes into the top's net
    parts = {}
    written = []
    for instance, (module, index) in sorted(copies.items(), key=lambda item: item[1][1]):
        spef = blocks[module]
        net_names = {net["name"] for net in spef.nets}
        ports = {}
        for net in spef.nets:
            for words in net["conn"]:
                if words[0] == "*P":
                    if net["name"] in ports:
                        sys.exit(f"{spef.path}: net {net['name']} has more than one port")
                    ports[net["name"]] = spef.name(words[1])
        new_net = {}
        for name in net_names:
            port = ports.get(name)
            new_net[name] = joined.get((instance, port)) if port else None
            if new_net[name] is None:
                new_net[name] = f"{instance}/{name}"

        def node(token):
            prefix, suffix = split_node(spef, token)
            if suffix is None:
                target = joined.get((instance, prefix))
                if target is None:
                    return f"{instance}/{prefix}:{JUNCTION}"
                return junction(target, instance)
            if prefix in net_names:
                target = new_net[prefix]
                if target.startswith(f"{instance}/"):
                    return f"{target}:{suffix}"
                return f"{target}:{COPY_OFFSET * (index + 1) + int(suffix)}"
            return f"{instance}/{prefix}:{suffix}"

        for net in spef.nets:
            conn = [[words[0], node(words[1])] + words[2:] for words in net["conn"] if words[0] == "*I"]
            cap = [[node(token) for token in row[:-1]] + [row[-1]] for row in net["cap"]]
            res = [[node(row[0]), node(row[1]), row[2]] for row in net["res"]]
            target = new_net[net["name"]]
            port = ports.get(net["name"])
            if port is not None and (instance, port) in joined:
                part = parts.setdefault(target, {"total": 0.0, "conn": [], "cap": [], "res": []})
                part["total"] += net["total"]
                part["conn"] += conn
                part["cap"] += cap
                part["res"] += res
            else:
                written.append({"name": target, "total": net["total"], "conn": conn, "cap": cap, "res": res})

    def top_node(token):
        prefix, suffix = split_node(top, token)
        if suffix is None:
            return prefix
        if prefix in copies:
            return junction(joined[(prefix, suffix)], prefix)
        return f"{prefix}:{suffix}"

    with open(args.out, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "vas_top"\n*DATE ""\n*VENDOR ""\n*PROGRAM "flat_spef.py"\n')
        out.write('*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
            out.write(f"{key} {top.units[key]}\n")
        out.write("\n")

        def emit(net):
            out.write(f"*D_NET {net['name']} {net['total']:.6g}\n*CONN\n")
            for words in net["conn"]:
                out.write(" ".join(words) + "\n")
            out.write("*CAP\n")
            for number, row in enumerate(net["cap"], 1):
                out.write(f"{number} {' '.join(row)}\n")
            out.write("*RES\n")
            for number, row in enumerate(net["res"], 1):
                out.write(f"{number} {' '.join(row)}\n")
            out.write("*END\n\n")

        used = set()
        for net in top.nets:
            conn = []
            for words in net["conn"]:
                prefix, suffix = split_node(top, words[1])
                if words[0] == "*I" and prefix in copies:
                    continue
                conn.append([words[0], top_node(words[1])] + words[2:])
            merged = {
                "name": net["name"],
                "total": net["total"],
                "conn": conn,
                "cap": [[top_node(token) for token in row[:-1]] + [row[-1]] for row in net["cap"]],
                "res": [[top_node(row[0]), top_node(row[1]), row[2]] for row in net["res"]],
            }
            part = parts.get(net["name"])
            if part:
                used.add(net["name"])
                merged["total"] += part["total"]
                merged["conn"] += part["conn"]
                merged["cap"] += part["cap"]
                merged["res"] += part["res"]
            emit(merged)
        for net in written:
            emit(net)

    missing = sorted(set(parts) - used)
    if missing:
        sys.exit(f"partition port nets with no top net to join: {missing[:5]}")
    print(f"flat spef: {len(top.nets)} top nets, {len(parts)} joined with "
          f"{sum(1 for _ in copies)} partition copies, {len(written)} partition nets")


if __name__ == "__main__":
    main()
