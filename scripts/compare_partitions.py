#!/usr/bin/env python3
"""Hold the partitions of a reduced top revision to the base's, byte for byte, from two build folders."""

import argparse
import hashlib
import pathlib
import sys

PARTITIONS = ("vas_bank", "vas_park")
CORNERS = ("ss", "tt", "ff")


def partition_files(level):
    return ([f"{level}/layout/views/{level}.lef"] + [f"{level}/layout/views/{level}_{corner}.lib" for corner in CORNERS]
            + [f"{level}/layout/final.gds", f"{level}/layout/final.def"])


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="build folder of the base revision's partitions")
    parser.add_argument("--reduced", required=True, help="build folder of the reduced revision's partitions")
    parser.add_argument("--netlist", nargs=2, required=True, metavar=("BASE", "REDUCED"),
                        help="the top's netlist of each revision, listed but not compared")
    parser.add_argument("--out", required=True, help="table of sha256, one file a line")
    args = parser.parse_args()

    lines = ["# sha256 of the base and the reduced revision, and the result", ""]
    failed = 0
    for level in PARTITIONS:
        for name in partition_files(level):
            base = pathlib.Path(args.base, name)
            reduced = pathlib.Path(args.reduced, name)
            base_sum = sha256(base) if base.is_file() else "missing"
            reduced_sum = sha256(reduced) if reduced.is_file() else "missing"
            same = base_sum == reduced_sum and base_sum != "missing"
            failed += not same
            lines.append(f"{base_sum:64}  {reduced_sum:64}  {'same' if same else 'DIFFERENT':9}  {name}")
            print(f"{'PASS' if same else 'FAIL'}  {name}")
    base_top, reduced_top = (sha256(path) if pathlib.Path(path).is_file() else "missing" for path in args.netlist)
    note = "same" if base_top == reduced_top else "differs"
    if "missing" in (base_top, reduced_top):
        note = "missing"
        print(f"FAIL  the top's netlist is missing: {' '.join(args.netlist)}")
        failed += 1
    lines.append(f"{base_top:64}  {reduced_top:64}  {note:9}  vas_top netlist ({args.netlist[0]}, {args.netlist[1]})")
    print(f"note  the top's netlist {note} between the revisions")
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"compare partitions: {'pass' if not failed else f'{failed} failed'} ({args.out})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
