#!/usr/bin/env python3
"""SLVT share of the logic cells over every level, each partition counted once for each copy the top places."""

import argparse
import pathlib
import sys

from check_floorplan import Design, add_pending, read_lef_classes

LIMIT_PCT = 25.0
FLAVOUR = "_ASAP7_75t_SL"
PARTITIONS = ("vas_bank", "vas_park")


def count(design, classes):
    """Logic cells and SLVT cells of one level. Taps, fill, decaps, SRAMs and partitions are no logic."""
    logic = slvt = 0
    unknown = set()
    for master, _ in design.components.values():
        kind = classes.get(master)
        if kind is None:
            unknown.add(master)
            continue
        if kind.split()[0] != "CORE" or kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        logic += 1
        slvt += master.endswith(FLAVOUR)
    return logic, slvt, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's DEF")
    parser.add_argument("--partition", nargs=2, action="append", metavar=("LEVEL", "DEF"), required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="cell, memory and partition LEFs")
    parser.add_argument("--pending", help="list to which a miss is added, for final databases")
    args = parser.parse_args()

    paths = [args.top] + [path for _, path in args.partition] + args.lef
    missing = [path for path in paths if not pathlib.Path(path).exists()]
    if missing:
        sys.exit(f"FAIL  slvt share: {missing[0]} is missing")
    classes, _ = read_lef_classes(args.lef)

    top = Design(args.top)
    copies = {level: sum(1 for master, _ in top.components.values() if master == level) for level in PARTITIONS}
    rows = [("vas_top", 1, *count(top, classes))]
    for level, path in args.partition:
        rows.append((level, copies.get(level, 0), *count(Design(path), classes)))

    ok = True
    print(f"{'level':10} {'copies':>6} {'cells':>8} {'SLVT':>7} {'share':>7}")
    total_logic = total_slvt = 0
    for level, placed, logic, slvt, unknown in rows:
        print(f"{level:10} {placed:6d} {logic:8d} {slvt:7d} {100.0 * slvt / max(logic, 1):6.1f}%")
        total_logic += placed * logic
        total_slvt += placed * slvt
        if unknown:
            print(f"FAIL  {level}: no LEF class for {sorted(unknown)[:3]}")
            ok = False
        if logic == 0 or placed == 0:
            print(f"FAIL  {level}: {logic} logic cells, placed {placed} times")
            ok = False
    share = 100.0 * total_slvt / max(total_logic, 1)
    print(f"{'all':10} {'':6} {total_logic:8d} {total_slvt:7d} {share:6.1f}%")

    for level in PARTITIONS:
        if level not in {row[0] for row in rows}:
            print(f"FAIL  {level}: no DEF given")
            ok = False
    within = share <= LIMIT_PCT
    print(f"{'PASS' if within else 'FAIL'}  slvt share             {share:.1f}% of {total_logic} logic cells, "
          f"limit {LIMIT_PCT:.0f}%")
    if not within and args.pending:
        add_pending(args.pending, "slvt_share", f"{share:.1f}% SLVT over all levels, limit {LIMIT_PCT:.0f}%")
    sys.exit(0 if ok and within else 1)


if __name__ == "__main__":
    main()
