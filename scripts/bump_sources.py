#!/usr/bin/env python3
"""Feed points of the top's supply bumps for the sign-off configuration's [power] table.

The supply bumps are 16 um pads on a 43.2 um grid, VDD and VSS alternating along rows and
columns, so that each rail's bumps are about 61 um apart.  A pad joins every M9 strap of its own
rail that lies wholly under it, and each such strap is fed at four points 4 um apart along the
pad.  The M9 straps (flow/floorplan/grid_top.tcl) are 1.6 um wide, every 7.2 um; the first VDD
strap is centred at x = 7.74 um and the first VSS strap at 4.54 um.  Each VSS pad stands 3.2 um
west of its grid point, over a VSS strap.  The reduced top's die is the base's less its east
strip, and the same rules give its pads.

    python3 scripts/bump_sources.py signoff/vas_top-base.toml          rewrites the table
    python3 scripts/bump_sources.py signoff/vas_top-base.toml --check  fails if it differs
    python3 scripts/bump_sources.py signoff/vas_top-reduced.toml --revision reduced --check
"""
import argparse
import sys

from plan_reduced import reduced_width

BASE_DIE = (297.648, 446.580)
DIES = {"base": BASE_DIE, "reduced": (reduced_width(BASE_DIE[0]), BASE_DIE[1])}
BUMP_PITCH = 43.2
FIRST_BUMP = (29.34, 21.6)
PAD = 16.0
VSS_SHIFT = -3.2
STRAP_PITCH = 7.2
STRAP_WIDTH = 1.6
FIRST_STRAP = {"VDD": 7.74, "VSS": 4.54}
POINT_OFFSETS = (-6.0, -2.0, 2.0, 6.0)
BEGIN = "# --- bump feed points, written by scripts/bump_sources.py; do not edit ---"
END = "# --- end of bump feed points ---"


def pads(die):
    """Centres of the pads of each rail that lie wholly inside the die."""
    found = {"VDD": [], "VSS": []}
    row = 0
    while FIRST_BUMP[1] + row * BUMP_PITCH + PAD / 2 <= die[1]:
        column = 0
        while FIRST_BUMP[0] + column * BUMP_PITCH + PAD / 2 <= die[0]:
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            x = FIRST_BUMP[0] + column * BUMP_PITCH + (VSS_SHIFT if net == "VSS" else 0.0)
            y = FIRST_BUMP[1] + row * BUMP_PITCH
            if x - PAD / 2 >= 0.0 and y - PAD / 2 >= 0.0:
                found[net].append((round(x, 3), round(y, 3)))
            column += 1
        row += 1
    return found


def points(net, centre, die):
    """Feed points on every strap of the rail that lies wholly under the pad."""
    x, y = centre
    result = []
    index = 0
    while FIRST_STRAP[net] + index * STRAP_PITCH <= die[0]:
        strap = FIRST_STRAP[net] + index * STRAP_PITCH
        if abs(strap - x) + STRAP_WIDTH / 2 <= PAD / 2 + 1e-6:
            result.extend((round(strap, 3), round(y + offset, 3)) for offset in POINT_OFFSETS)
        index += 1
    if not result:
        raise SystemExit(f"no {net} strap lies under the pad at {centre}")
    return result


def table(die):
    lines = [BEGIN, "[power]"]
    for net, centres in pads(die).items():
        entries = [f'["M9", {x:.3f}, {y:.3f}]' for centre in centres for x, y in points(net, centre, die)]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(entries), 4):
            lines.append("  " + ", ".join(entries[start:start + 4]) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--revision", choices=sorted(DIES), default="base")
    args = parser.parse_args()
    die = DIES[args.revision]
    text = open(args.config).read()
    if BEGIN not in text or END not in text:
        sys.exit(f"{args.config} has no bump table between the markers")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END + "\n", 1)
    wanted = head + table(die) + tail
    if args.check:
        if wanted != text:
            sys.exit(f"{args.config}: the bump table differs from scripts/bump_sources.py's")
        print(f"{args.config}: bump table as written")
        return
    open(args.config, "w").write(wanted)
    print(f"{args.config}: {sum(len(c) for c in pads(die).values())} pads written for the "
          f"{die[0]:.3f} x {die[1]:.3f} um die")


if __name__ == "__main__":
    main()
