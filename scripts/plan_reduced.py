#!/usr/bin/env python3
"""Plan of the reduced top, derived from the base top's plan.json."""

import argparse
import copy
import json
import pathlib
import sys

from plan_floorplan import RESERVE_SHARE, SITE_WIDTH, TOP_CORE_INSET, snap_down, write_tcl

EAST_KEEP_OUT = 0.12
KEPT_EDGES = ("west", "north", "south")


def reduced_width(base_width):
    """The base width less its east strip, on the floorplan's grid of four sites."""
    return round(snap_down((1.0 - RESERVE_SHARE) * base_width, 4 * SITE_WIDTH), 3)


def reduce(base):
    if base.get("level") != "vas_top" or base.get("revision", "base") != "base":
        sys.exit("the reduced plan starts from the base top's plan")
    plan = copy.deepcopy(base)
    width = reduced_width(base["width"])
    plan.update({"revision": "reduced", "base_width": base["width"], "width": width,
                 "removed_strip": round(base["width"] - width, 3)})

    # no east reserve is left, so the coordinator region runs to the new edge
    plan["reserve_x"] = width
    coordinator = list(base["coordinator"])
    coordinator[2] = width
    plan["coordinator"] = coordinator

    # partitions keep their origins, so they must end short of the new core edge
    blocks = [(x + plan["bank_size"][0], f"bank at {x:.3f}") for x, _ in plan["banks"]]
    blocks.append((plan["park"][0] + plan["park_size"][0], "vas_park"))
    for east, name in blocks:
        if east > width - TOP_CORE_INSET + 1e-6:
            sys.exit(f"{name} ends at {east:.3f}, beyond the reduced core edge")

    # west, north and south pins as they are, east pins on the new edge in their order
    east = sorted((pin for pin in plan["pins"] if pin["edge"] == "east"), key=lambda pin: pin["y"])
    for pin in east:
        pin["x"] = width
    for pin in plan["pins"]:
        if pin["edge"] in ("north", "south") and pin["x"] > (1.0 - EAST_KEEP_OUT) * width:
            sys.exit(f"{pin['name']} at x = {pin['x']:.3f} falls in the east-most "
                     f"{EAST_KEEP_OUT:.0%} of the reduced edge")
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-plan", required=True, help="plan.json of the base top")
    parser.add_argument("--out", required=True, help="folder for plan.json, plan.tcl and pins.tcl")
    args = parser.parse_args()

    base = json.loads(pathlib.Path(args.base_plan).read_text())
    plan = reduce(base)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    write_tcl(out, plan)
    kept = sum(1 for pin in plan["pins"] if pin["edge"] in KEPT_EDGES)
    moved = sum(1 for pin in plan["pins"] if pin["edge"] == "east")
    print(f"vas_top reduced: {plan['width']:.3f} x {plan['height']:.3f} um (base width {base['width']:.3f}), "
          f"aspect {plan['height'] / plan['width']:.3f}, {kept} pins kept, {moved} east pins moved")


if __name__ == "__main__":
    main()
