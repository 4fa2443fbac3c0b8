#!/usr/bin/env python3
"""Write the pin tables of the routed levels, from their DEFs, as reStructuredText."""

import argparse
import pathlib
import re
import sys
import textwrap

EDGES = ("west", "north", "east", "south")
SUPPLY_USES = ("POWER", "GROUND")

# DEF orientations as (x, y) -> (x', y') about the pin's origin
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self, name, net, direction, use):
        self.name = name
        self.net = net
        self.direction = direction
        self.use = use
        self.ports = []  # each: status, (x, y), orientation, [(layer, rect)]

    @property
    def supply(self):
        return self.use in SUPPLY_USES

    def shapes(self):
        """Absolute shapes in database units, as (layer, x1, y1, x2, y2), sorted."""
        result = []
        for status, origin, orient, rects in self.ports:
            turn = ORIENT[orient]
            for layer, (x1, y1, x2, y2) in rects:
                corners = [turn(x1, y1), turn(x2, y2)]
                xs = sorted(point[0] + origin[0] for point in corners)
                ys = sorted(point[1] + origin[1] for point in corners)
                result.append((layer, xs[0], ys[0], xs[1], ys[1]))
        return sorted(result)

    def layers(self):
        return sorted({shape[0] for shape in self.shapes()})

    def centre(self):
        shapes = self.shapes()
        x1 = min(shape[1] for shape in shapes)
        y1 = min(shape[2] for shape in shapes)
        x2 = max(shape[3] for shape in shapes)
        y2 = max(shape[4] for shape in shapes)
        return (x1 + x2) / 2, (y1 + y2) / 2


class Layout:
    """Header and PINS of a DEF; the file is read up to END PINS only."""

    def __init__(self, path):
        self.path = str(path)
        self.design = None
        self.units = None
        self.die = None
        self.pins = {}
        statement = []
        in_pins = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not in_pins:
                    if words[:1] == ["DESIGN"]:
                        self.design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[:1] == ["DIEAREA"]:
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        if len(numbers) != 4:
                            sys.exit(f"{path}: only a rectangular die is read")
                        self.die = tuple(numbers)
                    elif words[:1] == ["PINS"]:
                        in_pins = True
                    continue
                if words[:2] == ["END", "PINS"]:
                    break
                statement += words
                if words and words[-1] == ";":
                    self.add_pin(statement)
                    statement = []
        if self.units is None or self.die is None or not in_pins:
            sys.exit(f"{path}: no units, die area or PINS section")
        if statement:
            sys.exit(f"{path}: unterminated pin statement {' '.join(statement[:4])}")

    def add_pin(self, words):
        if words[:1] != ["-"] or "NET" not in words:
            sys.exit(f"{self.path}: unread pin statement {' '.join(words[:6])}")
        name = words[1]
        net = words[words.index("NET") + 1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pin = Pin(name.replace("\\", ""), net, direction, use)
        port = None
        index = 0
        while index < len(words):
            word = words[index]
            if word == "PORT" or (port is None and word == "LAYER"):
                port = [None, (0, 0), "N", []]
                pin.ports.append(port)
            if word == "LAYER":
                layer = words[index + 1]
                at = index + 2
                if words[at] == "MASK" or words[at] == "SPACING" or words[at] == "DESIGNRULEWIDTH":
                    at += 2
                numbers = [int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6])]
                port[3].append((layer, tuple(numbers)))
                index = at + 8
                continue
            if word in ("FIXED", "PLACED", "COVER"):
                port[0] = word
                port[1] = (int(words[index + 2]), int(words[index + 3]))
                port[2] = words[index + 5]
                index += 6
                continue
            index += 1
        if not pin.ports or any(port[0] is None or not port[3] for port in pin.ports):
            sys.exit(f"{self.path}: pin {name} has no placed shape")
        self.pins[pin.name] = pin

    def um(self, value):
        return value / self.units

    def width(self):
        return self.um(self.die[2] - self.die[0])

    def height(self):
        return self.um(self.die[3] - self.die[1])

    def edge(self, pin):
        """The die edge that the pin's shapes touch, or 'area' for pins that touch none or several."""
        shapes = pin.shapes()
        x1 = min(shape[1] for shape in shapes)
        y1 = min(shape[2] for shape in shapes)
        x2 = max(shape[3] for shape in shapes)
        y2 = max(shape[4] for shape in shapes)
        touched = [edge for edge, hit in (("west", x1 <= self.die[0]), ("north", y2 >= self.die[3]),
                                          ("east", x2 >= self.die[2]), ("south", y1 <= self.die[1])) if hit]
        return touched[0] if len(touched) == 1 else "area"


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def table_rows(layout):
    """Rows of signal pins, runs of evenly spaced bus bits on one edge and layer joined into a range."""
    groups = {}
    for pin in layout.pins.values():
        if pin.supply:
            continue
        base, bit = bus_key(pin.name)
        x, y = pin.centre()
        edge = layout.edge(pin)
        key = (base, edge, ",".join(pin.layers()), pin.direction)
        groups.setdefault(key, []).append((bit, x, y))
    rows = []
    for (base, edge, layer, direction), bits in groups.items():
        bits.sort(key=lambda item: -1 if item[0] is None else item[0])
        run = []
        for entry in bits:
            if run and follows(run, entry):
                run.append(entry)
                continue
            if len(run) == 2 and follows(run[1:], entry):
                rows += run_rows(layout, base, edge, layer, direction, run[:1])
                run = [run[1], entry]
                continue
            rows += run_rows(layout, base, edge, layer, direction, run)
            run = [entry]
        rows += run_rows(layout, base, edge, layer, direction, run)
    order = {edge: index for index, edge in enumerate(EDGES + ("area",))}
    along = {"west": 2, "east": 2, "north": 1, "south": 1, "area": 1}
    rows.sort(key=lambda row: (order[row["edge"]], row["start"][along[row["edge"]] - 1], row["name"]))
    return rows


def follows(run, entry):
    """True where the entry is the next bit of the run, at the run's step."""
    if entry[0] is None or run[-1][0] is None or entry[0] != run[-1][0] + 1:
        return False
    if len(run) < 2:
        return True
    return (entry[1] - run[-1][1], entry[2] - run[-1][2]) == (run[1][1] - run[0][1], run[1][2] - run[0][2])


def run_rows(layout, base, edge, layer, direction, run):
    if len(run) < 3:
        return [single_row(layout, base, edge, layer, direction, entry) for entry in run]
    first, last = run[0], run[-1]
    step = max(abs(run[1][1] - first[1]), abs(run[1][2] - first[2]))
    return [{"name": f"{base}[{first[0]}:{last[0]}]", "direction": direction, "edge": edge, "layer": layer,
             "x": span(layout, first[1], last[1]), "y": span(layout, first[2], last[2]),
             "step": f"{layout.um(step):.3f}", "start": (layout.um(first[1]), layout.um(first[2]))}]


def single_row(layout, base, edge, layer, direction, entry):
    bit, x, y = entry
    name = base if bit is None else f"{base}[{bit}]"
    return {"name": name, "direction": direction, "edge": edge, "layer": layer, "x": f"{layout.um(x):.3f}",
            "y": f"{layout.um(y):.3f}", "step": "", "start": (layout.um(x), layout.um(y))}


def span(layout, first, last):
    if first == last:
        return f"{layout.um(first):.3f}"
    return f"{layout.um(first):.3f} to {layout.um(last):.3f}"


def simple_table(headers, rows):
    rows = [[text or "-" for text in row] for row in rows]
    widths = [max(len(headers[index]), *(len(row[index]) for row in rows)) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def supply_rows(layout):
    rows = []
    for pin in sorted(layout.pins.values(), key=lambda pin: pin.name):
        if pin.supply:
            shapes = pin.shapes()
            rows.append([pin.name, pin.use.lower(), ", ".join(pin.layers()), str(len(shapes))])
    return rows


def section(title, label, layout, source):
    rows = table_rows(layout)
    signal = sum(1 for pin in layout.pins.values() if not pin.supply)
    lines = [title, "-" * len(title), ""]
    lines += textwrap.wrap(f"{label} has {signal} signal pins on a die of {layout.width():.3f} x "
                           f"{layout.height():.3f} um (``{source}``).", 100) + [""]
    lines += simple_table(["Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)", "Step (um)"],
                        [[row["name"], row["direction"].lower(), row["edge"], row["layer"], row["x"], row["y"],
                          row["step"]] for row in rows])
    supplies = supply_rows(layout)
    if supplies:
        lines += ["", "Supply pins are drawn as straps over the whole block:", ""]
        lines += simple_table(["Pin", "Use", "Layer", "Shapes"], supplies)
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", nargs=2, action="append", default=[], metavar=("REVISION", "DEF"),
                        help="routed DEF of one revision of vas_top")
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("LEVEL", "DEF"),
                        help="routed DEF of one partition")
    parser.add_argument("--command", default="make pin-plan", help="command named in the file's first line")
    parser.add_argument("--run", help="the run that made the DEFs, named in the text")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.top and not args.partition:
        sys.exit("no DEF given")

    source = f"{args.run}'s routed DEFs" if args.run else "the routed DEFs"
    lines = [f".. Generated by scripts/pin_plan.py ({args.command}) from {source}; do not edit.", "",
             "Pin plan", "========", ""]
    lines += textwrap.wrap(
        f"The tables list the signal pins of every level as the router left them in {source}. "
        "A location is the centre of the pin's shape, from the die's lower left corner. "
        "Bus bits that stand evenly spaced on one edge and layer share a row (``data[4:7]`` for bits 4 "
        "to 7), which gives the first and last bit's location and the step between bits. "
        "A pin of its own has no step (-).", 100) + [""]
    for revision, path in args.top:
        layout = Layout(path)
        lines += section(f"vas_top, {revision} revision", f"The {revision} revision of vas_top", layout,
                         pathlib.Path(path).name)
    for level, path in args.partition:
        layout = Layout(path)
        lines += section(level, level, layout, pathlib.Path(path).name)
    pathlib.Path(args.out).write_text("\n".join(lines))
    print(f"{args.out}: {len(args.top)} top revisions, {len(args.partition)} partitions")


if __name__ == "__main__":
    main()
