#!/usr/bin/env python3
"""Bank use of the workload run over seeds, both feed orders, misses per bank and shading times.

Runs the testbench binary that tb/run.sh builds (build/tb/obj/vas_tb) once for every case, from
the repository's root, and prints an RST table of the lowest window at each mix and shading time:
the lowest reading in port order and in cycle order with its seed, the number of runs below the
goal, and a bound for the documents.  The bound is the lowest reading over both feed orders, less
0.1 percentage point where the readings of that case span less than one point and 0.5 where they
spread wider, rounded down to a tenth.

A run that prints no bank_cycle_use_pct figure, or that fails on anything but the goal's own
check, stops the sweep with an error: the table is only printed when every run was read.
"""

import argparse
import concurrent.futures
import math
import os
import pathlib
import re
import subprocess
import sys

GOAL = 99.9
SHADING_16_15 = ["2-10", "5", "8", "12", "16", "20", "24", "32", "40", "48", "60", "80", "100",
                 "120", "160", "200", "24-40"]
GOAL_FAIL = re.compile(r"^BENCH FAIL: workload at cycle \d+: bank cycle use [0-9.]+% is below the goal of 99\.9%$")
ERROR_COUNT = re.compile(r"^BENCH FAIL: workload, \d+ errors$")


def cases(seeds):
    """(feed, misses, low, high, seed) for every run of the sweep."""
    for feed in ("port", "cycle"):
        for seed in seeds:
            for misses in (16, 15):
                for shading in SHADING_16_15:
                    low, _, high = shading.partition("-")
                    yield feed, misses, int(low), int(high or low), seed
            for misses in (14, 13, 12):
                yield feed, misses, 2, 10, seed


def run(binary, out, case):
    """The run's lowest window, or raises with the reason it can't be read."""
    feed, misses, low, high, seed = case
    args = [str(binary), "+verilator+seed+1", "+test=workload", f"+seed={seed}", f"+feed={feed}",
            f"+miss_period={misses}", f"+shade_min={low}", f"+shade_max={high}", "+period_ns=1.176"]
    log = out / f"{feed}_m{misses}_s{low}-{high}_{seed}.log"
    try:
        done = subprocess.run(args, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{log.name}: timed out")
    log.write_text(done.stdout + done.stderr)
    lines = done.stdout.splitlines()
    figures = [line.split()[2] for line in lines if line.startswith("FIGURE bank_cycle_use_pct ")]
    if done.returncode != 0 or len(figures) != 1:
        raise RuntimeError(f"{log.name}: exit {done.returncode}, {len(figures)} bank_cycle_use_pct figures")
    fails = [line for line in lines if line.startswith("BENCH FAIL")]
    other = [line for line in fails if not GOAL_FAIL.match(line) and not ERROR_COUNT.match(line)]
    verdict = [line for line in lines if line.startswith("BENCH ")][-1:]
    if other or (not fails and verdict != ["BENCH PASS"]):
        raise RuntimeError(f"{log.name}: {other[0] if other else 'no BENCH PASS'}")
    value = float(figures[0])
    # the figure is printed to two decimals, so 99.90 can be a reading just below the goal
    if (fails and value > GOAL) or (not fails and value < GOAL):
        raise RuntimeError(f"{log.name}: figure {value} and goal check disagree")
    return value, bool(fails)


def bound(values):
    """The lowest reading, less its margin, rounded down to a tenth."""
    margin = 0.1 if max(values) - min(values) < 1.0 else 0.5
    return math.floor(round((min(values) - margin) * 10, 6)) / 10


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--binary", default="build/tb/obj/vas_tb")
    parser.add_argument("--seeds", type=int, default=48, help="seeds 1 to N")
    parser.add_argument("--jobs", type=int, default=14)
    parser.add_argument("--out", default="build/bank_use_sweep", help="folder for the runs' logs")
    options = parser.parse_args()
    os.chdir(pathlib.Path(__file__).resolve().parent.parent)
    binary = pathlib.Path(options.binary)
    if not binary.is_file():
        sys.exit(f"error: no testbench binary at {binary} (make sim builds it)")
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    every = list(cases(range(1, options.seeds + 1)))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        futures = {pool.submit(run, binary, out, case): case for case in every}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except RuntimeError as error:
                sys.exit(f"error: {error}")
    rows = []
    for misses in (16, 15, 14, 13, 12):
        for shading in SHADING_16_15 if misses >= 15 else ["2-10"]:
            low, _, high = shading.partition("-")
            low, high = int(low), int(high or low)
            cells = [f"1 in {misses}", f"{low} to {high}, random" if low != high else f"{low}, fixed"]
            both = []
            for feed in ("port", "cycle"):
                readings = [(*results[(feed, misses, low, high, seed)], seed)
                            for seed in range(1, options.seeds + 1)]
                value, _, seed = min(readings)
                below = sum(1 for _, missed, _ in readings if missed)
                cells += [f"{value:.2f} (seed {seed})", str(below)]
                both += [reading for reading, _, _ in readings]
            cells.append(f"{bound(both):.1f}")
            rows.append(cells)
    heads = ["Mix", "Shading (cycles)", "Port order, lowest", "Below", "Cycle order, lowest",
             "Below", "Bound"]
    widths = [max(len(row[i]) for row in rows + [heads]) for i in range(len(heads))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print(f"\n{len(every)} runs, seeds 1 to {options.seeds}; 'Below' counts the seeds whose lowest "
          f"window fails the goal of {GOAL}")


if __name__ == "__main__":
    main()
