import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError("can't read the netlist at '%s'" % text[position:position + 40])
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        word = match.group()
        if kind == "escaped":
            word = word[1:]
        result.append((kind, word))
    return result


def constant_bits(word):
    """Bits of a sized or plain number, most significant first, as '0', '1', 'x' or 'z'."""
    if "'" not in word:
        value = int(word)
        return [c for c in format(value, "032b")]
    size, rest = word.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if base == 0:
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * base
            else:
                bits += list(format(int(digit, 16), "0%db" % base))
    width = int(size) if size else len(bits)
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [fill] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        # pin name -> list of bit expressions, most significant first
        self.pins = pins


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, word = self.peek()
        if word is None:
            raise NetlistError("the netlist ends early")
        if expected is not None and word != expected:
            raise NetlistError("expected '%s', found '%s' near token %d" % (expected, word, self.index))
        self.index += 1
        return word

    def modules(self):
        result = {}
        while self.peek()[1] is not None:
            if self.take() == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            raise NetlistError("module %s has parameters, which a netlist should not" % module.name)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word in DIRECTIONS:
                    self.declaration(module, word, ansi=True)
                    continue
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in DIRECTIONS:
                self.take()
                self.declaration(module, word)
            elif word in ("wire", "tri", "supply0", "supply1", "reg", "logic"):
                self.take()
                self.declaration(module, None)
            elif word == "assign":
                self.take()
                self.assign(module)
            elif word == "specify":
                while self.take() != "endspecify":
                    pass
            else:
                self.instance(module)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, direction, ansi=False):
        bounds = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek()[1] == "[":
            bounds = self.range()
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if direction is not None:
                module.directions[name] = direction
                if ansi:
                    module.ports.append(name)
            if self.peek()[1] == "=":
                # a wire declared with a value is an assignment
                self.take("=")
                module.assigns.append(([("net", name)], self.expression()))
            word = self.peek()[1]
            if word == ",":
                if ansi and self.peek(1)[1] in DIRECTIONS:
                    self.take(",")
                    return
                self.take(",")
                continue
            if not ansi:
                self.take(";")
            return

    def expression(self):
        """A list of ('net', name) or ('bit', name, index) or ('slice', name, msb, lsb) or ('const', bits)."""
        kind, word = self.peek()
        if word == "{":
            self.take("{")
            parts = []
            while True:
                if self.peek()[1] == "}":
                    break
                inner = self.expression()
                if self.peek()[1] == "{":
                    # replication, such as {4{1'b0}}
                    if inner[0][0] != "const":
                        raise NetlistError("can't read a replication")
                    count = int("".join(inner[0][1]), 2)
                    self.take("{")
                    repeated = self.expression()
                    self.take("}")
                    inner = repeated * count
                parts += inner
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return parts
        if kind == "number":
            return [("const", constant_bits(self.take()))]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                return [("slice", name, first, second)]
            self.take("]")
            return [("bit", name, first)]
        return [("net", name)]

    def assign(self, module):
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        module.assigns.append((target, source))

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            raise NetlistError("instance of %s has parameters" % cell)
        name = self.take()
        self.take("(")
        pins = {}
        position = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression()
                self.take(")")
            else:
                pins[position] = self.expression()
                position += 1
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))


def bit_names(module, expression):
    """Flatten an expression to bit names ('name' or 'name[i]') or constants ('1'b0'), msb first."""
    result = []
    for part in expression:
        if part[0] == "const":
            result += ["1'b" + bit for bit in part[1]]
        elif part[0] == "net":
            result += module.bits(part[1])
        elif part[0] == "bit":
            result.append("%s[%d]" % (part[1], part[2]))
        else:
            _, name, msb, lsb = part
            step = -1 if msb >= lsb else 1
            result += ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
    return result


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(text).modules().items():
            if name in modules:
                raise NetlistError("module %s is defined twice (%s)" % (name, path))
            modules[name] = module
    return modules
