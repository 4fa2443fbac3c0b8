#!/usr/bin/env python3
"""Hold a placed level (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import pathlib
import re
import sys

from plan_floorplan import read_lef_sizes
from plan_reduced import reduced_width

UTILIZATION = {"vas_bank": 52.0, "vas_park": 54.0}
# the placed design sits below the target by what the clock tree and repair will add
UTILIZATION_BAND = (-8.0, 2.0)
CHAINS = {"vas_bank": range(0, 4), "vas_park": range(0, 4), "vas_top": range(20, 28)}
# the top hands scan_in[4b + i] to chain i of bank b, and scan_in[16 + i] to chain i of vas_park
PASSED_CHAINS = {"vas_top": {index: index % 4 for index in range(20)}}
CHAIN_LIMIT = 2500
SCAN_ENABLE_FANOUT = 32
CHANNEL_LIMIT = 12.0
NORTH_SOUTH_SHARE = 0.78
EAST_KEEP_OUT = 0.12
RESERVE_SHARE = 0.10
RESERVE_EXTRA = 4.0
HALO = 1.0
TOP_SIGNAL_LAYER = {"vas_bank": 6, "vas_park": 6, "vas_top": 7}
TOP_SUPPLY_LAYER = {"vas_bank": 6, "vas_park": 6, "vas_top": 9}
ORIENTATIONS = {"N": "R0", "FN": "MY"}
TRANSPARENT = ("BUF", "INV", "HB")
# A partition's output buffer stands by its pin, so that the top's long wire sees the whole drive
# (the pin plus the wire inside the partition, centre to pin, Manhattan).
PORT_BUFFER_REACH = 10.0
# vas_park's attribute copies cross a bank to the farther one, and their buffers are the strongest
# of the library (the partitions' placement script).
STRONGEST_BUFFER = {"vas_park": ("BUFx24_ASAP7_75t_L", ("attr_west_data", "attr_east_data"))}


class Design:
    def __init__(self, path):
        text = pathlib.Path(path).read_text().replace("\\", "")
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) / self.units for value in
               re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.width, self.height = die[2] - die[0], die[3] - die[1]
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            location = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units, placed.group(4),
                        placed.group(1)) if placed else None
            self.components[match.group(1)] = (match.group(2), location)
        self.pins = {}
        for statement in self.section(text, "PINS"):
            match = re.match(r"\s*-\s+(\S+)\s+\+ NET (\S+)(.*)", statement, re.S)
            if not match:
                continue
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", match.group(3))
            layers = re.findall(r"\+ LAYER (\S+)", match.group(3))
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(3))
            orient = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( -?\d+ -?\d+ \) (\w+)", match.group(3))
            use = re.search(r"\+ USE (\S+)", match.group(3))
            self.pins[match.group(1)] = {
                "net": match.group(2), "layers": layers, "use": use.group(1) if use else "SIGNAL",
                "shapes": sorted(shapes), "orient": orient.group(1) if orient else None,
                "x": int(placed.group(1)) / self.units if placed else None,
                "y": int(placed.group(2)) / self.units if placed else None}
        self.nets = {}
        for statement in self.section(text, "NETS"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if match:
                self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, across, up, step_x, step_y = match.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, int(across), int(up),
                              int(step_x) / self.units, int(step_y) / self.units))
        special = "\n".join(self.section(text, "SPECIALNETS"))
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", special))
        for statement in self.section(text, "PINS"):
            if "USE POWER" in statement or "USE GROUND" in statement:
                self.supply_layers.update(re.findall(r"\+ LAYER (M\d+)", statement))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1).split(";") if match else []


class Check:
    def __init__(self, only=None):
        self.results = []
        self.only = only

    def item(self, name, ok, detail):
        if self.only is None or name in self.only:
            self.results.append((name, ok, detail))

    def report(self, pending=None, level=""):
        # an item asked for by name that nothing measured is a failure, never a pass
        for name in self.only or []:
            if not any(result[0] == name for result in self.results):
                self.results.append((name, False, "not measured on this level or input"))
        for name, ok, detail in self.results:
            print(f"{'PASS' if ok else 'FAIL'}  {name:22} {detail}")
        failed = [(name, detail) for name, ok, detail in self.results if not ok]
        print(f"{len(self.results) - len(failed)} passed, {len(failed)} failed")
        if pending:
            for name, detail in failed:
                add_pending(pending, f"{name.replace(' ', '_').replace('-', '_')}_{level}", detail)
        return not failed


def add_pending(path, key, text):
    """Add a miss to the pending list, once per key. Rows of other keys are left as they are."""
    path = pathlib.Path(path)
    lines = path.read_text().splitlines() if path.exists() else []
    if any(line.split()[:1] == [key] for line in lines):
        print(f"pending: {key} is already listed")
        return
    with path.open("a") as handle:
        handle.write(f"{key:32} {text}\n")
    print(f"pending: {key} added to {path}")


def read_lef_classes(paths):
    """Each macro's full class (CORE SPACER, BLOCK) and each site's size."""
    classes, sites = {}, {}
    for path in paths:
        macro = site = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, site = words[1], None
            elif len(words) >= 2 and words[0] == "SITE" and macro is None:
                site = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] in (macro, site):
                macro = site = None
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:])
            elif site and len(words) >= 4 and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
    return classes, sites


def physical_only(classes, master):
    """Fill and decap cells, which are in no netlist and count neither as logic nor as area used."""
    return classes.get(master, "").startswith("CORE SPACER")


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 0


def box_of(design, sizes, name):
    master, location = design.components[name]
    x, y = location[0], location[1]
    width, height = sizes[master]
    if location[2] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def utilization(check, level, design, sizes, lefs, band):
    """Standard cells, taps and macros over the core (the rows' extent), fill left out."""
    if level not in UTILIZATION:
        return
    classes, sites = read_lef_classes(lefs)
    total = 0.0
    unknown = set()
    for master, _ in design.components.values():
        if physical_only(classes, master):
            continue
        if master in sizes:
            total += sizes[master][0] * sizes[master][1]
        else:
            unknown.add(master)
    core = core_box(design, sites)
    if core is None:
        check.item("utilization", False, "no rows or no site size, so no core")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * total / core_area
    low, high = UTILIZATION[level] + band[0], UTILIZATION[level] + band[1]
    detail = (f"{percent:.1f}% against {UTILIZATION[level]:.0f}% ({percent - UTILIZATION[level]:+.1f}), "
              f"{total:.0f} of {core_area:.0f} um2 core, band {low:.0f} to {high:.0f}%")
    check.item("utilization", not unknown and low <= percent <= high,
               detail + (f", no size for {sorted(unknown)[:3]}" if unknown else ""))


def core_box(design, sites):
    boxes = []
    for site, x, y, across, up, step_x, step_y in design.rows:
        if site not in sites:
            return None
        width, height = sites[site]
        boxes.append((x, y, x + max(across - 1, 0) * step_x + width, y + max(up - 1, 0) * step_y + height))
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def pin_rule(level, name, width, height, north_south=None):
    """Edge and stretch (lower, upper along the edge, um) where a pin may sit."""
    base = re.sub(r"\[\d+\]$", "", name)
    if level == "vas_bank":
        if base.startswith(("req_", "ret_")):
            return "west", height / 2.0, height
        if base.startswith("attr_"):
            return "north", 0.0, 0.6 * width
        if base.startswith(("launch_", "park_", "wake_", "retire_")):
            return "north", 0.0, width
        return "south", width / 3.0, 2.0 * width / 3.0
    if level == "vas_park":
        if base.startswith("sc_"):
            return "north", 0.0, width
        if base.startswith(("bank_", "attr_")):
            return "south", 0.0, width
        return "south", width / 3.0, 2.0 * width / 3.0
    if base.startswith("fe_"):
        return "west", 0.0, height
    if base.startswith("ts_"):
        return "east", 0.0, height
    # the reduced top keeps the base's north and south pins, within the base edge's share
    limit = north_south if north_south is not None else NORTH_SOUTH_SHARE * width
    if base.startswith("sc_"):
        return "north", 0.0, limit
    return "south", 0.0, limit


def edge_of(pin, width, height):
    x, y = pin["x"], pin["y"]
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def pins(check, level, design, base=None):
    wrong = []
    north_south = NORTH_SOUTH_SHARE * base.width if base else None
    east_twelve = []
    sides = collections.Counter()
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        edge = edge_of(pin, design.width, design.height)
        sides[edge] += 1
        wanted, low, high = pin_rule(level, name, design.width, design.height, north_south)
        along = pin["y"] if edge in ("west", "east") else pin["x"]
        if edge != wanted or not low - 0.5 <= along <= high + 0.5:
            wrong.append(f"{name} {edge} {along:.1f}")
        if edge in ("north", "south") and pin["x"] > (1.0 - EAST_KEEP_OUT) * design.width:
            east_twelve.append(name)
    check.item("pin sides", not wrong,
               f"{dict(sides)}" + (f"; {len(wrong)} misplaced, first {wrong[:3]}" if wrong else ""))
    if level == "vas_top":
        eastmost = max((pin["x"] for pin in design.pins.values() if pin["x"] is not None and pin["use"] not in
                        ("POWER", "GROUND") and edge_of(pin, design.width, design.height) in ("north", "south")),
                       default=0.0)
        check.item("pin keep-out", not east_twelve,
                   f"{len(east_twelve)} north or south pins in the east-most 12%" if east_twelve
                   else f"north and south pins within the west {eastmost / design.width:.1%}")
        returns = sorted((pin["y"], name) for name, pin in design.pins.items() if name.startswith("fe_ret"))
        groups = [returns[index:index + 4] for index in range(0, len(returns), 4)]
        broken = [group[0][1] for group in groups
                  if len({re.sub(r"fe_ret(\d)_", "fe_ret_", name) for _, name in group}) != 1
                  or len({name[6] for _, name in group}) != 4]
        check.item("return interleave", not broken and bool(returns),
                   f"{len(groups)} groups of four ports" + (f", first broken at {broken[0]}" if broken else ""))
    if level == "vas_bank":
        clock = design.pins.get("gpu_clk")
        middle = clock is not None and abs(clock["x"] - design.width / 2.0) <= 1.0
        check.item("clock pin", middle, f"gpu_clk at x = {clock['x']:.2f} of {design.width:.2f}" if clock else "none")


def macros(check, level, design, sizes, base=None):
    blocks = [name for name, (master, location) in design.components.items()
              if sizes.get(master + ":class") == "BLOCK"]
    bad_orient = [f"{name} {design.components[name][1][2]}" for name in blocks
                  if design.components[name][1] is None or design.components[name][1][2] not in ORIENTATIONS]
    check.item("macro orientation", not bad_orient and bool(blocks),
               f"{len(blocks)} macros, all R0 or MY" if not bad_orient else f"not R0 or MY: {bad_orient[:4]}")
    boxes = {name: box_of(design, sizes, name) for name in blocks}
    outside = [name for name, (x1, y1, x2, y2) in boxes.items()
               if x1 < -1e-6 or y1 < -1e-6 or x2 > design.width + 1e-6 or y2 > design.height + 1e-6]
    overlaps = [(a, b) for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b]) > 1e-6]
    check.item("macro placement", not outside and not overlaps,
               f"inside the die, no overlaps" if not outside and not overlaps
               else f"outside {outside[:3]}, overlapping {overlaps[:3]}")

    # halos: rows are cut around each macro, so no standard cell lies next to one
    crowded = []
    for name, (master, location) in design.components.items():
        if master in sizes and sizes.get(master + ":class") != "BLOCK" and location:
            cell = box_of(design, sizes, name)
            for macro, box in boxes.items():
                grown = (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
                if overlap(cell, grown) > 1e-6 and not master.startswith("TAPCELL"):
                    crowded.append(f"{name} at {macro}")
                    break
    check.item("macro halos", not crowded, f"no cell within {HALO} um of a macro" if not crowded
               else f"{len(crowded)} cells inside halos, first {crowded[:2]}")

    if level == "vas_top":
        partitions = {name: boxes[name] for name in blocks if design.components[name][0] in ("vas_bank", "vas_park")}
        if base:
            reduced(check, design, base)
        else:
            reserve = design.width - (RESERVE_SHARE * design.width + RESERVE_EXTRA)
            intruders = [name for name, box in boxes.items() if box[2] > reserve + 1e-6]
            check.item("east reserve", not intruders,
                       f"no fixed block east of x = {reserve:.2f}" if not intruders else f"blocks in it: {intruders}")
        gaps = []
        for a in partitions:
            for b in partitions:
                if a >= b:
                    continue
                facing = gap_box(partitions[a], partitions[b])
                if facing is None:
                    continue
                between, gap = facing
                if not any(overlap(between, box) > 1e-6 for name, box in partitions.items() if name not in (a, b)):
                    gaps.append((gap, a, b))
        wide = [f"{a}|{b} {gap:.2f}" for gap, a, b in gaps if gap > CHANNEL_LIMIT + 1e-6]
        widest = max(gaps)[0] if gaps else 0.0
        widths = ", ".join(f"{a}|{b} {gap:.2f}" for gap, a, b in sorted(gaps, key=lambda entry: entry[1:]))
        check.item("channels", not wide and bool(gaps),
                   f"{len(gaps)} channels, widest {widest:.2f} um ({widths})"
                   + (f"; over {CHANNEL_LIMIT}: {wide}" if wide else ""))


def reduced(check, design, base):
    """The reduced top against the base: outline, partition places, and the pins that the change keeps."""
    width = reduced_width(base.width)
    same_height = abs(design.height - base.height) < 1e-6
    check.item("reduced outline", abs(design.width - width) < 1e-6 and same_height,
               f"{design.width:.3f} x {design.height:.3f} um, wanted {width:.3f} x {base.height:.3f} "
               f"(base {base.width:.3f} wide), aspect {design.height / design.width:.3f}")

    moved = []
    for name, (master, location) in base.components.items():
        if master in ("vas_bank", "vas_park"):
            now = design.components.get(name)
            if now is None or now[0] != master or now[1] is None or now[1][:3] != location[:3]:
                moved.append(name)
    check.item("partition places", not moved and any(master == "vas_bank" for master, _ in base.components.values()),
               "every partition at its base origin and orientation" if not moved else f"moved or missing: {moved}")

    signals = {name for name, pin in base.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    now_signals = {name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    changed = sorted(signals ^ now_signals)
    east = sorted(name for name in signals if edge_of(base.pins[name], base.width, base.height) == "east")
    for name in sorted(signals & now_signals):
        old, new = base.pins[name], design.pins[name]
        if name in east:
            same = (edge_of(new, design.width, design.height) == "east" and new["layers"] == old["layers"]
                    and new["shapes"] == old["shapes"] and abs(new["x"] - (old["x"] - base.width + design.width)) < 1e-6)
        else:
            same = all(new[key] == old[key] for key in ("layers", "shapes", "orient", "x", "y"))
        if not same:
            changed.append(name)
    order = [name for _, name in sorted((design.pins[name]["y"], name) for name in east if name in design.pins)]
    base_order = [name for _, name in sorted((base.pins[name]["y"], name) for name in east)]
    if order != base_order:
        changed.append("east pin order")
    check.item("kept pins", not changed and bool(east),
               f"{len(signals) - len(east)} west, north and south pins as in the base, {len(east)} east pins "
               f"on the new edge in the base's order" if not changed
               else f"{len(changed)} differ from the base, first {changed[:3]}")


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def gap_box(a, b):
    """The space between two facing blocks, and its width, or None where they do not face each other."""
    if min(a[3], b[3]) - max(a[1], b[1]) > 1.0:
        left, right = sorted([a, b], key=lambda box: box[0])
        box = (left[2], max(a[1], b[1]), right[0], min(a[3], b[3]))
        return box, box[2] - box[0]
    if min(a[2], b[2]) - max(a[0], b[0]) > 1.0:
        lower, upper = sorted([a, b], key=lambda box: box[1])
        box = (max(a[0], b[0]), lower[3], min(a[2], b[2]), upper[1])
        return box, box[3] - box[1]
    return None


def chains(check, level, design):
    by_net = design.nets
    driven = {entry: net for net, entries in by_net.items() for entry in entries}
    pin_net = {name: pin["net"] for name, pin in design.pins.items()}
    scan_flops = {name for name, (master, _) in design.components.items() if master.startswith("SDFH")}
    stitched = set()
    lengths = {}
    problems = []
    for index in CHAINS[level]:
        net = pin_net.get(f"scan_in[{index}]")
        length = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if ("PIN", f"scan_out[{index}]") in by_net.get(net, []):
                break
            out = ("PIN", f"scan_out[{index}]")
            found = reach(design, by_net, driven, net,
                          lambda instance, terminal: (instance, terminal) == out
                          or (terminal == "SI" and instance in scan_flops))
            if found is None:
                break
            instance, _, net = found
            if instance == "PIN":
                break
            stitched.add(instance)
            length += 1
            net = driven.get((instance, "QN"))
        if net is None or ("PIN", f"scan_out[{index}]") not in by_net.get(net, []):
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        lengths[index] = length
        if length > CHAIN_LIMIT:
            problems.append(f"chain {index} holds {length} flops")
    loose = len(scan_flops - stitched)
    if loose:
        problems.append(f"{loose} scan flops in no chain")
    plain = sum(1 for master, _ in design.components.values() if master.startswith("DFF"))
    passed = []
    for top_index, chain in PASSED_CHAINS.get(level, {}).items():
        found = reach(design, by_net, driven, pin_net.get(f"scan_in[{top_index}]"),
                      lambda instance, terminal: instance != "PIN" and terminal == f"scan_in[{chain}]")
        if found is None:
            passed.append(top_index)
    if passed:
        problems.append(f"scan_in bits not joined to a partition chain: {passed[:4]}")
    longest = max(lengths.values()) if lengths else 0
    check.item("scan chains", not problems,
               f"{len(lengths)} chains, longest {longest}, {len(stitched)} flops, {plain} plain flops kept out"
               + (f"; {problems[:3]}" if problems else ""))

    enable_loads = [entry for entry in by_net.get(pin_net.get("scan_en", ""), []) if entry[0] != "PIN"]
    check.item("scan enable tree", 0 < len(enable_loads) <= SCAN_ENABLE_FANOUT,
               f"scan_en port drives {len(enable_loads)} pins (at most {SCAN_ENABLE_FANOUT})")


def reach(design, by_net, driven, net, accept, depth=64):
    """The first pin that accept() takes, among those a net reaches through buffers and inverters alone."""
    frontier = [net]
    visited = set()
    for _ in range(depth):
        following = []
        for current in frontier:
            visited.add(current)
            for instance, terminal in by_net.get(current, []):
                if accept(instance, terminal):
                    return instance, terminal, current
                master = design.components.get(instance, ("", None))[0]
                if terminal == "A" and master.startswith(TRANSPARENT):
                    output = driven.get((instance, "Y"))
                    if output is not None and output not in visited:
                        following.append(output)
        frontier = following
    return None


def port_buffers(check, level, design, sizes):
    if level == "vas_top":
        return
    by_net = collections.defaultdict(list)
    for net, entries in design.nets.items():
        by_net[net] = entries
    far = []
    weak = []
    count = 0
    strongest, strongest_ports = STRONGEST_BUFFER.get(level, ("", ()))
    for name, pin in design.pins.items():
        if pin["use"] != "SIGNAL" or pin["x"] is None or name.startswith("scan_out"):
            continue
        drivers = [entry for entry, port in by_net.get(pin["net"], [])
                   if entry != "PIN" and port in ("Y", "QN", "Q")]
        if len(drivers) != 1 or drivers[0] not in design.components:
            continue
        master, location = design.components[drivers[0]]
        if not master.startswith("BUF") or location is None:
            continue
        count += 1
        if name.split("[")[0] in strongest_ports and master != strongest:
            weak.append(f"{name} {master}")
        width, height = sizes.get(master, (0.0, 0.0))
        centre_x, centre_y = location[0] + width / 2.0, location[1] + height / 2.0
        distance = abs(centre_x - pin["x"]) + abs(centre_y - pin["y"])
        if distance > PORT_BUFFER_REACH:
            far.append((distance, name))
    outputs = sum(1 for pin in design.pins.values() if pin["use"] == "SIGNAL" and pin["x"] is not None)
    if count == 0:
        check.item("port buffers", False, f"no output port buffer found among {outputs} pins")
        return
    far.sort(reverse=True)
    detail = f"{count} output buffers, {len(far)} farther than {PORT_BUFFER_REACH} um from their pins"
    if far:
        detail += ", farthest " + ", ".join(f"{name} {distance:.1f} um" for distance, name in far[:3])
    if strongest_ports:
        detail += f", {len(weak)} of the attribute copies without {strongest}"
        if weak:
            detail += ", such as " + ", ".join(weak[:3])
    check.item("port buffers", not far and not weak, detail)


def layers(check, level, design, settings, abstracts):
    high = [f"{name} {layer}" for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")
            for layer in pin["layers"] if layer_number(layer) > TOP_SIGNAL_LAYER[level]]
    check.item("pin layers", not high, f"signal pins on M{TOP_SIGNAL_LAYER[level]} or below" if not high
               else f"above M{TOP_SIGNAL_LAYER[level]}: {high[:3]}")
    supply = sorted(design.supply_layers, key=layer_number)
    top_supply = max((layer_number(layer) for layer in supply), default=0)
    ok = top_supply == TOP_SUPPLY_LAYER[level]
    check.item("supply layers", ok, f"grid on {', '.join(supply)}, top layer wanted M{TOP_SUPPLY_LAYER[level]}")
    if settings:
        text = pathlib.Path(settings).read_text()
        found = re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", text)
        worst = max((int(high) for _, high in found), default=99)
        check.item("routing layers", bool(found) and worst <= TOP_SIGNAL_LAYER[level],
                   f"{settings}: signals up to M{worst}" if found else f"{settings} sets no signal layers")
    for path in abstracts:
        used = set()
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"\s*LAYER (M\d+)", line)
            if match:
                used.add(layer_number(match.group(1)))
        check.item("partition layers", max(used, default=99) <= 6,
                   f"{pathlib.Path(path).name} uses up to M{max(used, default=0)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["vas_bank", "vas_park", "vas_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True,
                        help="cell, memory and partition LEFs")
    parser.add_argument("--settings", help="the flow script that sets the routing layers")
    parser.add_argument("--abstract", nargs="*", default=[], help="partition abstracts the top places")
    parser.add_argument("--only", help="comma-separated items to judge, each of which must be measured")
    parser.add_argument("--stage", choices=["place", "final"], default="place",
                        help="final holds utilization to the target within --tolerance")
    parser.add_argument("--tolerance", type=float, default=2.0, help="points either side of the final target")
    parser.add_argument("--pending", help="list to which each failed item is added, for a final database")
    parser.add_argument("--base", help="the base top's DEF, which makes this the reduced top")
    args = parser.parse_args()

    extra = ([args.settings] if args.settings else []) + ([args.base] if args.base else [])
    for path in [args.def_file] + args.lef + args.abstract + extra:
        if not pathlib.Path(path).exists():
            sys.exit(f"FAIL  {path} is missing")
    sizes = read_lef_sizes(args.lef + args.abstract)
    design = Design(args.def_file)
    base = Design(args.base) if args.base else None
    if base and args.level != "vas_top":
        sys.exit("FAIL  --base serves the top alone")
    check = Check([name.strip() for name in args.only.split(",")] if args.only else None)
    band = UTILIZATION_BAND if args.stage == "place" else (-args.tolerance, args.tolerance)
    print(f"{args.level}: {args.def_file}")
    utilization(check, args.level, design, sizes, args.lef, band)
    pins(check, args.level, design, base)
    macros(check, args.level, design, sizes, base)
    if check.only is None or "scan chains" in check.only or "scan enable tree" in check.only:
        chains(check, args.level, design)
    port_buffers(check, args.level, design, sizes)
    layers(check, args.level, design, args.settings, args.abstract)
    sys.exit(0 if check.report(args.pending, args.level) else 1)


if __name__ == "__main__":
    main()
