#!/usr/bin/env python3
"""Write a partition tree that links every file of the base's but one, which is a copy with one line added."""

import argparse
import os
import pathlib
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from compare_partitions import PARTITIONS, partition_files  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="build folder of the base's partitions")
    parser.add_argument("--change", default="vas_bank/layout/views/vas_bank_tt.lib")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    names = [name for level in PARTITIONS for name in partition_files(level)]
    if args.change not in names:
        sys.exit(f"{args.change} is no partition file")
    for name in names:
        source = pathlib.Path(args.source, name).resolve()
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if name == args.change:
            shutil.copy(source, target)
            with open(target, "a") as handle:
                handle.write("\n")
        else:
            os.symlink(source, target)
    print(f"{out}: {len(names)} files, {args.change} changed by one added line")


if __name__ == "__main__":
    main()
