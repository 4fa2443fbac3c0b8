#!/usr/bin/env python3
"""Clock insertion delay and skew over every flip-flop and SRAM of the flat design, from the clock tables of measure_flat.tcl."""

import argparse
import collections
import pathlib
import re
import sys

from check_floorplan import add_pending

COPIES = {"vas_bank": 4, "vas_park": 1}
JUDGED_CLOCK = "gpu_clk"


def read_table(path):
    """Corner, copies and sinks (clock, pin, late, early) of one table, or the reason it can't be read."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        return None, "truncated, no end line"
    table = {"corner": None, "copies": {}, "sinks": [], "count": None}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if words[:1] == ["sink"] and len(words) == 5:
            clock, pin, late, early = words[1:]
            if clock == "-":
                table["sinks"].append((None, pin, None, None))
            else:
                try:
                    table["sinks"].append((clock, pin, float(late), float(early)))
                except ValueError:
                    return None, f"line {number} unparsed: {line}"
        elif words[:1] == ["corner"] and len(words) == 2:
            table["corner"] = words[1]
        elif words[:1] == ["copies"] and len(words) == 3 and words[2].isdigit():
            table["copies"][words[1]] = int(words[2])
        elif words[:1] == ["parasitics"] and len(words) >= 4:
            table.setdefault("parasitics", []).append(" ".join(words[1:]))
        elif words[:1] == ["sinks"] and len(words) == 2 and words[1].isdigit():
            table["count"] = int(words[1])
        else:
            return None, f"line {number} unparsed: {line}"
    if table["count"] != len(table["sinks"]):
        return None, f"{len(table['sinks'])} sinks listed, {table['count']} counted"
    return table, ""


def group_of(pin):
    """The partition instance that holds a sink, or vas_top for the top's own."""
    parts = pin.split("/")
    return parts[0] if len(parts) > 2 else "vas_top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
    parser.add_argument("--insertion-ps", type=float, default=600.0)
    parser.add_argument("--skew-ps", type=float, default=100.0)
    parser.add_argument("--pending", help="list to which each miss is added, for final databases")
    args = parser.parse_args()

    results = []

    def item(name, ok, detail, key=None):
        results.append((name, ok, detail, key))

    for corner, path in args.table:
        if not pathlib.Path(path).exists():
            item(f"table {corner}", False, f"{path} is missing")
            continue
        table, problem = read_table(path)
        if table is None or table["corner"] != corner:
            item(f"table {corner}", False, problem or f"{path} holds corner {table['corner']}")
            continue
        item(f"table {corner}", True, f"{len(table['sinks'])} sinks")
        for line in table.get("parasitics", []):
            print(f"{corner}: parasitics {line}")

        wrong = {level: table["copies"].get(level, 0) for level in COPIES if table["copies"].get(level, 0) != COPIES[level]}
        item(f"copies {corner}", not wrong, f"{table['copies']}" + (f", wanted {COPIES}" if wrong else ""))

        unclocked = [pin for clock, pin, _, _ in table["sinks"] if clock is None]
        item(f"clocked sinks {corner}", not unclocked,
             f"{len(unclocked)} of {len(table['sinks'])} sinks reached by no clock or by several"
             + (f", first {unclocked[:3]}" if unclocked else ""))

        # midway between early and late, so that the OCV derates do not count as skew
        by_clock = collections.defaultdict(lambda: collections.defaultdict(list))
        for clock, pin, late, early in table["sinks"]:
            if clock is not None:
                by_clock[clock][group_of(pin)].append(((late + early) / 2.0, late, pin))

        print(f"\n{corner}: clock     holder      sinks   min (ps)   max (ps)  late max")
        for clock in sorted(by_clock):
            for group in sorted(by_clock[clock]):
                values = by_clock[clock][group]
                print(f"{corner}: {clock:9} {group:10} {len(values):6d} {min(values)[0]:10.1f} {max(values)[0]:10.1f}"
                      f" {max(value[1] for value in values):9.1f}")
        print()

        gpu = by_clock.get(JUDGED_CLOCK, {})
        holders = sorted(group for group in gpu if group != "vas_top")
        wanted = sum(COPIES.values())
        item(f"partition sinks {corner}", len(holders) == wanted and "vas_top" in gpu,
             f"{JUDGED_CLOCK} reaches the top and {len(holders)} partition copies ({', '.join(holders)}), {wanted} wanted")
        values = [value for group in gpu.values() for value in group]
        if not values:
            item(f"insertion {corner}", False, f"no sink of {JUDGED_CLOCK}")
            continue
        slowest, fastest = max(values), min(values)
        insertion = slowest[0]
        skew = slowest[0] - fastest[0]
        item(f"insertion {corner}", insertion <= args.insertion_ps,
             f"{JUDGED_CLOCK} {insertion:.1f} ps at {slowest[2]}, limit {args.insertion_ps:.0f}",
             f"flat_clock_insertion_{corner}")
        item(f"skew {corner}", skew <= args.skew_ps,
             f"{JUDGED_CLOCK} {skew:.1f} ps, {fastest[0]:.1f} at {fastest[2]} to {slowest[0]:.1f}, limit {args.skew_ps:.0f}",
             f"flat_clock_skew_{corner}")
        for clock in sorted(set(by_clock) - {JUDGED_CLOCK}):
            others = [value for group in by_clock[clock].values() for value in group]
            print(f"note  {clock} at {corner}: {len(others)} sinks, insertion {max(others)[0]:.1f} ps, "
                  f"skew {max(others)[0] - min(others)[0]:.1f} ps (reported, not judged)")

    for name, ok, detail, _ in results:
        print(f"{'PASS' if ok else 'FAIL'}  {name:22} {detail}")
    failed = [(name, detail, key) for name, ok, detail, key in results if not ok]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    if args.pending:
        for name, detail, key in failed:
            add_pending(args.pending, key or "flat_clock_" + re.sub(r"\W+", "_", name), detail)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
