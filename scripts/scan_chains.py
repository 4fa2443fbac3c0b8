#!/usr/bin/env python3
"""Trace every scan chain of a netlist from scan_out back to scan_in, and write the shift test's settings."""

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

CHAIN_LIMIT = 2500
SCAN_FLOP = re.compile(r"^SDFH")
FALLING_SCAN_FLOP = re.compile(r"^SDFL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
DIRECTIONS = ("input", "output", "inout")
HEADER = re.compile(r"^\s*(?:module|primitive)\s+(\w+)(.*?)^\s*end(?:module|primitive)\b", re.S | re.M)
KEYWORDS = {"logic", "wire", "reg", "signed", "input", "output", "inout"}


class ChainError(Exception):
    pass


def model_outputs(paths):
    """Output pins of each leaf cell, memory or black box, from its model."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
        for match in HEADER.finditer(text):
            names = set()
            direction = None
            for word in re.findall(r"\[[^\]]*\]|[A-Za-z_]\w*|[;()]", match.group(2)):
                if word in DIRECTIONS:
                    direction = word
                elif word in ";()":
                    direction = None
                elif direction == "output" and word[0] != "[" and word not in KEYWORDS:
                    names.add(word)
            outputs[match.group(1)] = names
    return outputs


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.nets = {}
        self.traced = {}

    def pin_bits(self, module, instance, pin):
        return gate_netlist.bit_names(module, instance.pins.get(pin, []))

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin) == "output"
        if cell not in self.outputs:
            raise ChainError("no model says which pins of %s are outputs" % cell)
        return pin in self.outputs[cell]

    def connectivity(self, name):
        """Drivers of every net bit of a module, with assignments merged."""
        if name in self.nets:
            return self.nets[name]
        module = self.modules[name]
        alias = {}

        def find(bit):
            while alias.get(bit, bit) != bit:
                bit = alias[bit]
            return bit

        for target, source in module.assigns:
            for left, right in zip(gate_netlist.bit_names(module, target), gate_netlist.bit_names(module, source)):
                left, right = find(left), find(right)
                if left != right:
                    # keep constants and ports as the representative
                    if right.startswith("1'b") or module.directions.get(re.sub(r"\[\d+\]$", "", right)) == "input":
                        alias[left] = right
                    else:
                        alias[right] = left
        drivers = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    drivers[find(bit)] = ("port", bit)
        for instance in module.instances:
            for pin in instance.pins:
                if isinstance(pin, int) or not self.is_output(instance.cell, pin):
                    continue
                for position, bit in enumerate(self.pin_bits(module, instance, pin)):
                    root = find(bit)
                    if root in drivers and not root.startswith("1'b"):
                        raise ChainError("%s: net %s has two drivers" % (name, root))
                    drivers[root] = ("cell", instance, pin, position)
        self.nets[name] = (find, drivers)
        return self.nets[name]

    def outer_bit(self, module, instance, child_bit):
        """The net bit outside an instance that meets one of its port bits."""
        child = self.modules[instance.cell]
        port = re.sub(r"\[\d+\]$", "", child_bit)
        bits = self.pin_bits(module, instance, port)
        offset = child.bits(port).index(child_bit)
        if offset >= len(bits):
            raise ChainError("pin %s of %s is not connected" % (child_bit, instance.name))
        return bits[offset]

    def clock_root(self, name, bit):
        """The input port behind a clock pin, through buffers, inverters and clock gates, or None."""
        find, drivers = self.connectivity(name)
        for _ in range(64):
            driver = drivers.get(find(bit))
            if driver is None or driver[0] == "cell" and driver[1].cell in self.modules:
                return None
            if driver[0] == "port":
                return driver[1]
            _, instance, pin, _ = driver
            if (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and pin == "Y":
                bit = self.pin_bits(self.modules[name], instance, "A")[0]
            elif CLOCK_GATE.match(instance.cell) and pin == "GCLK":
                bit = self.pin_bits(self.modules[name], instance, "CLK")[0]
            else:
                return None
        return None

    def trace(self, name, bit, path):
        """Walk back from an output port bit to the input port bit that feeds it.

        Returns the scan flops in shift order, the clock port of each, the number of
        inversions and the input bit."""
        key = (name, bit)
        if key not in self.traced:
            self.traced[key] = self.walk(name, bit)
        flops, clocks, inversions, start = self.traced[key]
        return [path + flop for flop in flops], clocks, inversions, start

    def walk(self, name, bit):
        module = self.modules[name]
        find, drivers = self.connectivity(name)
        flops = []
        clocks = []
        inversions = 0
        current = bit
        seen = set()
        while True:
            root = find(current)
            if root.startswith("1'b"):
                raise ChainError("%s is tied to %s" % (current, root))
            if root in seen:
                raise ChainError("%s closes a loop" % current)
            seen.add(root)
            driver = drivers.get(root)
            if driver is None:
                raise ChainError("%s has no driver" % current)
            if driver[0] == "port":
                return flops, clocks, inversions, driver[1]
            _, instance, pin, position = driver
            cell = instance.cell
            if cell in self.modules:
                child_bit = self.modules[cell].bits(pin)[position]
                try:
                    inner, inner_clocks, inner_inversions, child_start = self.trace(
                        cell, child_bit, instance.name + "/")
                except ChainError as error:
                    raise ChainError("%s/%s" % (instance.name, error))
                outer_clocks = []
                for clock in inner_clocks:
                    outer = clock and self.clock_root(name, self.outer_bit(module, instance, clock))
                    outer_clocks.append(outer)
                flops = inner + flops
                clocks = outer_clocks + clocks
                inversions += inner_inversions
                current = self.outer_bit(module, instance, child_start)
                continue
            if FALLING_SCAN_FLOP.match(cell):
                raise ChainError("%s is a falling-edge scan flop (%s)" % (instance.name, cell))
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.insert(0, instance.name)
                clock = self.pin_bits(module, instance, "CLK")
                clocks.insert(0, self.clock_root(name, clock[0]) if clock else None)
                inversions += 1
                following = self.pin_bits(module, instance, "SI")
            elif BUFFER.match(cell) and pin == "Y":
                following = self.pin_bits(module, instance, "A")
            elif INVERTER.match(cell) and pin == "Y":
                inversions += 1
                following = self.pin_bits(module, instance, "A")
            else:
                raise ChainError("%s: the chain runs into %s (%s), pin %s" % (current, instance.name, cell, pin))
            if len(following) != 1:
                raise ChainError("%s (%s) has no single input net" % (instance.name, cell))
            current = following[0]

    def scan_flops(self, name, path=""):
        result = []
        for instance in self.modules[name].instances:
            if instance.cell in self.modules:
                result += self.scan_flops(instance.cell, path + instance.name + "/")
            elif SCAN_FLOP.match(instance.cell) or FALLING_SCAN_FLOP.match(instance.cell):
                result.append(path + instance.name)
        return result


def port_width(module, name):
    return len(module.bits(name)) if name in module.directions else 0


def instance_text(module, top):
    """The device under test's instance for the shift testbench, every pin named."""
    lines = []
    for port in module.ports:
        direction = module.directions[port]
        if direction == "output":
            value = "scan_out" if port == "scan_out" else ""
        elif port.endswith("clk"):
            value = "scan_clock"
        elif port.endswith("rst_n"):
            value = "1'b1"
        elif port == "scan_en":
            value = "scan_enable"
        elif port == "scan_mode":
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        else:
            value = "'0"
        lines.append("    .%s(%s)" % (port, value))
    return "  %s dut (\n%s\n  );\n" % (top, ",\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="cell and memory models, for pin directions")
    parser.add_argument("--json", help="the chains found")
    parser.add_argument("--include", help="the shift testbench's settings and instance")
    parser.add_argument("--netlist", dest="netlists", action="append", required=True)
    args = parser.parse_args()

    try:
        modules = gate_netlist.read(args.netlists)
    except gate_netlist.NetlistError as error:
        print("FAIL  %s" % error)
        return 1
    if args.top not in modules:
        print("FAIL  no module %s in %s" % (args.top, " ".join(args.netlists)))
        return 1
    top = modules[args.top]
    design = Design(modules, model_outputs(args.models))

    count = port_width(top, "scan_out")
    failures = []
    if count == 0 or port_width(top, "scan_in") != count:
        failures.append("%s has %d scan outputs and %d scan inputs" % (args.top, count, port_width(top, "scan_in")))
    chains = []
    for index in range(count):
        try:
            flops, clocks, inversions, start = design.trace(args.top, "scan_out[%d]" % index, "")
        except ChainError as error:
            failures.append("chain %d: %s" % (index, error))
            continue
        if start != "scan_in[%d]" % index:
            failures.append("chain %d: scan_out[%d] is fed from %s" % (index, index, start))
        if not flops:
            failures.append("chain %d: no flop between scan_in[%d] and scan_out[%d]" % (index, index, index))
        if len(flops) > CHAIN_LIMIT:
            failures.append("chain %d: %d flops, over %d" % (index, len(flops), CHAIN_LIMIT))
        roots = sorted({clock or "no clock port" for clock in clocks})
        if len(roots) > 1 or "no clock port" in roots:
            failures.append("chain %d: its flops are clocked from %s" % (index, " and ".join(roots)))
        chains.append({"index": index, "length": len(flops), "inversions": inversions, "clocks": roots,
                       "first": flops[0] if flops else None, "last": flops[-1] if flops else None,
                       "flops": flops})

    every = design.scan_flops(args.top)
    chained = {}
    for chain in chains:
        for flop in chain["flops"]:
            chained.setdefault(flop, []).append(chain["index"])
    twice = sorted(flop for flop, indices in chained.items() if len(indices) > 1)
    left = sorted(set(every) - set(chained))
    if twice:
        failures.append("%d scan flops lie on two chains, such as %s" % (len(twice), twice[0]))
    if left:
        failures.append("%d scan flops lie on no chain, such as %s" % (len(left), ", ".join(left[:3])))

    for chain in chains:
        print("chain %2d  %5d flops  %5d inversions  %-8s  %s to %s" % (
            chain["index"], chain["length"], chain["inversions"], " ".join(chain["clocks"]), chain["first"],
            chain["last"]))
    print("%d scan flops, %d on chains" % (len(every), len(chained)))

    if args.json:
        summary = {"top": args.top, "netlists": args.netlists, "failures": failures, "scan_flops": len(every),
                   "chains": [{key: value for key, value in chain.items() if key != "flops"} for chain in chains]}
        pathlib.Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    if failures:
        for failure in failures:
            print("FAIL  " + failure)
        return 1

    if args.include:
        lengths = ", ".join(str(chain["length"]) for chain in chains)
        inverted = "".join(str(chain["inversions"] % 2) for chain in reversed(chains))
        text = "  localparam int CHAINS = %d;\n" % count
        text += "  localparam int LENGTH [CHAINS] = '{%s};\n" % lengths
        text += "  localparam logic [CHAINS-1:0] INVERTED = %d'b%s;\n" % (count, inverted)
        text += "  localparam int LONGEST = %d;\n" % max(chain["length"] for chain in chains)
        pathlib.Path(args.include).write_text(text)
        pathlib.Path(args.include).with_suffix(".dut.svh").write_text(instance_text(top, args.top))
    print("PASS  %d chains traced" % count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
