#!/usr/bin/env python3
"""Write a copy of a partition's parasitics with timing faults, for the flat timing check to catch.

Faults: the parasitics of one internal net with loads taken out, and every resistance
multiplied by 20, which slows the partition's paths far past the clock.
"""

import argparse
import pathlib
import re

FACTOR = 20.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spef = pathlib.Path(args.spef).read_text()

    # the first net that a cell drives and another cell loads, with no port on it
    removed = None
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", spef, re.S | re.M):
        connections = re.search(r"\*CONN\n(.*?)\n\*(?:CAP|RES|END)", match.group(0), re.S)
        lines = connections.group(1).splitlines() if connections else []
        if lines and not any(line.startswith("*P") for line in lines) \
                and any(line.split()[2:3] == ["O"] for line in lines) and any(line.split()[2:3] == ["I"] for line in lines):
            removed = match.group(1)
            spef = spef[:match.start()] + spef[match.end():]
            break

    scaled = 0

    def scale(section):
        nonlocal scaled
        lines = []
        for line in section.group(0).split("\n"):
            words = line.split()
            if len(words) == 4 and words[0].isdigit():
                scaled += 1
                line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * FACTOR:g}"
            lines.append(line)
        return "\n".join(lines)

    spef = re.sub(r"^\*RES\n.*?(?=^\*END)", scale, spef, flags=re.S | re.M)
    pathlib.Path(args.out).write_text(spef)
    print(f"{args.out}: net {removed} taken out, {scaled} resistors scaled by {FACTOR:g}")


if __name__ == "__main__":
    main()
