#!/usr/bin/env python3
"""Write a copy of a netlist in which the flop behind a control output ignores its reset.

The flop's D is taken from its own output through an inverter, so it holds whatever it
held at power-up, and the four-state reset check must find that output unknown.
"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import gate_netlist  # noqa: E402
import scan_chains  # noqa: E402
from bad_scan_chain import reconnect, written  # noqa: E402


def flop_behind(design, module_name, bit):
    """The flop that drives an output bit through buffers and inverters, or None."""
    module = design.modules[module_name]
    find, drivers = design.connectivity(module_name)
    current = bit
    for _ in range(16):
        driver = drivers.get(find(current))
        if driver is None or driver[0] != "cell":
            return None
        _, instance, pin, _ = driver
        if re.match(r"^(SDFH|DFFHQN)", instance.cell) and pin == "QN":
            return instance
        if not re.match(r"^(BUF|HB|INV)", instance.cell) or pin != "Y":
            return None
        current = gate_netlist.bit_names(module, instance.pins["A"])[0]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--outputs", nargs="+", required=True, help="control outputs to try, in order")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = gate_netlist.read([args.netlist])
    design = scan_chains.Design(modules, scan_chains.model_outputs(args.models))
    module = modules[args.top]
    for output in args.outputs:
        flop = flop_behind(design, args.top, output)
        if flop is not None:
            break
    else:
        raise SystemExit("no output of %s comes from a flop of %s" % (" ".join(args.outputs), args.netlist))

    state = gate_netlist.bit_names(module, flop.pins["QN"])[0]
    text = pathlib.Path(args.netlist).read_text()
    text = reconnect(text, flop.name, "D", "held_state")
    header = text.index(";", re.search(r"\bmodule\s+%s\b" % args.top, text).end()) + 1
    text = text[:header] + "\n wire held_state;\n INVx1_ASAP7_75t_L held_state_inverter (.A(%s), .Y(held_state));\n" % (
        written(state)) + text[header:]
    pathlib.Path(args.out).write_text(text)
    print("%s: flop %s holds its state" % (output, flop.name))


if __name__ == "__main__":
    main()
