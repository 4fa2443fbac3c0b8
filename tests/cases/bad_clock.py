#!/usr/bin/env python3
"""Write copies of a partition's netlist and parasitics with clock faults, for the flat clock check to catch.

Faults: the first clock pin of the netlist (a flip-flop's or a clock gate's) left open, and the
resistance of every clock net of the partition multiplied by 50, which delays the sinks behind them.
"""

import argparse
import pathlib
import re

FACTOR = 50.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-spef", required=True)
    args = parser.parse_args()

    netlist, opened = re.subn(r"\.CLK\([^()]*\)", ".CLK()", pathlib.Path(args.netlist).read_text(), count=1)
    pathlib.Path(args.out_netlist).write_text(netlist)

    spef = pathlib.Path(args.spef).read_text()
    scaled = 0
    nets = 0

    def scale(match):
        nonlocal scaled, nets
        nets += 1
        head, _, resistors = match.group(0).partition("*RES")
        lines = []
        for line in resistors.split("\n"):
            words = line.split()
            if len(words) == 4 and words[0].isdigit():
                scaled += 1
                line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * FACTOR:g}"
            lines.append(line)
        return head + "*RES" + "\n".join(lines)

    # the clock port's net and the tree's nets, which the tree builder names after the clock;
    # an extracted file names its nets through its name map
    names = dict(re.findall(r"^(\*\d+) (\S+)$", spef.split("*D_NET", 1)[0], re.M))
    clocks = [re.escape(index) for index, name in names.items() if "clk" in name.lower()]
    pattern = "|".join(clocks + [r"\S*clk\S*"])
    spef = re.sub(r"^\*D_NET (?:%s) .*?^\*END" % pattern, scale, spef, flags=re.S | re.M | re.I)
    pathlib.Path(args.out_spef).write_text(spef)
    print(f"{args.out_netlist}: {opened} clock pin opened; {args.out_spef}: {scaled} resistors of {nets} clock nets "
          f"scaled by {FACTOR:g}")


if __name__ == "__main__":
    main()
