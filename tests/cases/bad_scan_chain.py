#!/usr/bin/env python3
"""Write a copy of a netlist with one scan chain damaged, for the scan checks to catch.

Faults, each on the middle flop of the named chain:
  cut     its scan input taken from its own functional input, so the trace stops
  bypass  the next flop's scan input taken from this flop's, so this flop leaves the chain
  enable  its scan enable tied low, so the trace passes and the shift must fail
"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import gate_netlist  # noqa: E402
import scan_chains  # noqa: E402


def instance_span(text, name):
    """Start and end of an instance statement in the netlist's text."""
    written = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\b"
    match = re.search(r"^\s*\w+\s+" + written + r"\s*\(", text, re.M)
    if not match:
        raise SystemExit("instance %s not found in the text" % name)
    return match.start(), text.index(";", match.end()) + 1


def reconnect(text, name, pin, expression):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\.%s\s*\(\s*[^()]*?\s*\)" % pin, ".%s(%s)" % (pin, expression), statement, count=1)
    if count != 1:
        raise SystemExit("pin %s of %s not found" % (pin, name))
    return text[:start] + changed + text[end:]


def written(bit):
    """A bit name as the netlist writes it."""
    return bit if re.fullmatch(r"\w+(\[\d+\])?", bit) else "\\" + bit + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--fault", required=True, choices=["cut", "bypass", "enable"])
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = gate_netlist.read([args.netlist])
    design = scan_chains.Design(modules, scan_chains.model_outputs(args.models))
    flops, _, _, _ = design.trace(args.top, "scan_out[%d]" % args.chain, "")
    if len(flops) < 3 or any("/" in flop for flop in flops):
        raise SystemExit("chain %d of %s is too short or not of this module" % (args.chain, args.top))
    middle = flops[len(flops) // 2]
    module = modules[args.top]
    instances = {instance.name: instance for instance in module.instances}
    text = pathlib.Path(args.netlist).read_text()

    if args.fault == "cut":
        data = gate_netlist.bit_names(module, instances[middle].pins["D"])[0]
        text = reconnect(text, middle, "SI", written(data))
    elif args.fault == "bypass":
        following = flops[len(flops) // 2 + 1]
        scan_input = gate_netlist.bit_names(module, instances[middle].pins["SI"])[0]
        text = reconnect(text, following, "SI", written(scan_input))
    else:
        text = reconnect(text, middle, "SE", "1'b0")

    pathlib.Path(args.out).write_text(text)
    print("%s: chain %d, flop %s" % (args.fault, args.chain, middle))


if __name__ == "__main__":
    main()
