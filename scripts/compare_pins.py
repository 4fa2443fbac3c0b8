#!/usr/bin/env python3
"""Hold a reduced revision's top pins to the base revision's, from two routed DEFs or two pin plans (plan.json)."""

import argparse
import json
import pathlib
import sys

from pin_plan import Layout

KEPT_EDGES = ("west", "north", "south")


class Pins:
    """Signal pins of one revision: edge, layers, location and shape by name, in microns."""

    def __init__(self, path):
        self.path = path
        if pathlib.Path(path).suffix == ".json":
            self.read_plan(path)
        else:
            self.read_layout(path)

    def read_layout(self, path):
        layout = Layout(path)
        self.kind = "DEF"
        self.width, self.height = layout.width(), layout.height()
        self.origin = (layout.um(layout.die[0]), layout.um(layout.die[1]))
        self.pins = {}
        for name, pin in layout.pins.items():
            # supply pins are straps over the whole die, which the narrower die cuts short
            if pin.supply:
                continue
            shapes = tuple((shape[0],) + tuple(layout.um(value) for value in shape[1:]) for shape in pin.shapes())
            x, y = pin.centre()
            self.pins[name] = {"edge": layout.edge(pin), "layers": tuple(pin.layers()),
                               "x": layout.um(x), "y": layout.um(y), "shapes": shapes,
                               "size": tuple((shape[0], round(shape[3] - shape[1], 4), round(shape[4] - shape[2], 4))
                                             for shape in shapes),
                               "east_end": max(shape[3] for shape in shapes)}

    def read_plan(self, path):
        plan = json.loads(pathlib.Path(path).read_text())
        self.kind = "plan"
        self.width, self.height = plan["width"], plan["height"]
        self.origin = (0.0, 0.0)
        self.pins = {}
        for pin in plan["pins"]:
            self.pins[pin["name"]] = {"edge": pin["edge"], "layers": (pin["layer"],), "x": pin["x"], "y": pin["y"],
                                      "shapes": (), "size": (), "east_end": pin["x"]}


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, ok, name, detail, faults=()):
        print(f"{'PASS' if ok else 'FAIL'}  {name:16} {detail}")
        for fault in faults[:12]:
            print(f"      {fault}")
        if len(faults) > 12:
            print(f"      ... and {len(faults) - 12} more")
        if not ok:
            self.failed += 1


def describe(pin):
    return f"{pin['edge']} {','.join(pin['layers'])} at ({pin['x']:.3f}, {pin['y']:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed DEF or plan.json of the base revision")
    parser.add_argument("reduced", help="routed DEF or plan.json of the reduced revision")
    args = parser.parse_args()

    base = Pins(args.base)
    reduced = Pins(args.reduced)
    if base.kind != reduced.kind:
        sys.exit(f"a {base.kind} is compared with a {reduced.kind}: give two DEFs or two plans")
    report = Report()
    print(f"base     {args.base}: {base.width:.3f} x {base.height:.3f} um, {len(base.pins)} signal pins")
    print(f"reduced  {args.reduced}: {reduced.width:.3f} x {reduced.height:.3f} um, {len(reduced.pins)} signal pins")

    # the same ports, each on a known edge
    missing = sorted(set(base.pins) - set(reduced.pins))
    extra = sorted(set(reduced.pins) - set(base.pins))
    report.item(not missing and not extra, "pin names", f"{len(missing)} missing, {len(extra)} added",
                [f"missing {name}" for name in missing] + [f"added {name}" for name in extra])
    off_edge = sorted(f"{revision} {name}: {describe(pin)}" for revision, pins in (("base", base), ("reduced", reduced))
                      for name, pin in pins.pins.items() if pin["edge"] not in KEPT_EDGES + ("east",))
    report.item(not off_edge, "edges", f"{len(off_edge)} pins on no single edge", off_edge)
    report.item(base.height == reduced.height and base.origin == reduced.origin, "die height",
                f"{base.height:.3f} um base, {reduced.height:.3f} um reduced, origins {base.origin} and {reduced.origin}")

    # west, north and south pins unchanged
    common = [name for name in sorted(base.pins) if name in reduced.pins]
    kept = [name for name in common if base.pins[name]["edge"] in KEPT_EDGES]
    changed = []
    for name in kept:
        old, new = base.pins[name], reduced.pins[name]
        fields = [field for field in ("edge", "layers", "x", "y", "shapes") if old[field] != new[field]]
        if fields:
            changed.append(f"{name}: {describe(old)} -> {describe(new)} ({', '.join(fields)} differ)")
    for edge in KEPT_EDGES:
        names = [name for name in kept if base.pins[name]["edge"] == edge]
        faults = [fault for fault in changed if base.pins[fault.split(":")[0]]["edge"] == edge]
        shape_note = "" if base.kind == "DEF" else " (a plan has no shapes)"
        report.item(not faults and bool(names), f"{edge} pins",
                    f"{len(names) - len(faults)} of {len(names)} identical{shape_note}", faults)

    # east pins on the new edge, same layers and shapes, in the base's order
    east_base = sorted((name for name in common if base.pins[name]["edge"] == "east"),
                       key=lambda name: (base.pins[name]["y"], name))
    east_reduced = sorted((name for name in reduced.pins if reduced.pins[name]["edge"] == "east"),
                          key=lambda name: (reduced.pins[name]["y"], name))
    edge_x = reduced.origin[0] + reduced.width
    faults = []
    for name in east_base:
        old, new = base.pins[name], reduced.pins[name]
        if new["edge"] != "east" or abs(new["east_end"] - edge_x) > 1e-6:
            faults.append(f"{name}: {describe(new)}, not on the east edge at x = {edge_x:.3f}")
        if new["layers"] != old["layers"] or new["size"] != old["size"]:
            faults.append(f"{name}: {','.join(new['layers'])} {new['size']} against {','.join(old['layers'])} {old['size']}")
    report.item(not faults and bool(east_base), "east edge", f"{len(east_base)} pins, {len(faults)} faults", faults)
    order_faults = [f"position {index}: {old} in the base, {new} in the reduced revision"
                    for index, (old, new) in enumerate(zip(east_base, east_reduced)) if old != new]
    if len(east_base) != len(east_reduced):
        order_faults.append(f"{len(east_base)} east pins in the base, {len(east_reduced)} in the reduced revision")
    report.item(not order_faults, "east order", "south to north, by y", order_faults)

    print(f"compare pins: {'pass' if report.failed == 0 else f'{report.failed} failed'}")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
