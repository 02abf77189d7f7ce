#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_netlist.py    Flat view of a synthesized netlist for Tcl
# ------------------------------------------------------------------

"""Flatten a hierarchical gate-level netlist and write it as Tcl data.

The output defines eco_cells (flat instance name, master, pin and net
pairs), eco_ports (top-level port bits with direction and net) and
eco_aliases (every hierarchical name of each net that has a public
one). Flat names join the hierarchy with '/', as the database does,
and bus bits read name[index].

With --start, the netlist that the routed database was built from is
read too. eco_start_names then lists its public net names, which the
flow's buffering drops from the database, and eco_twins pairs each
register that synthesis numbered (no public name, so the number
changes from run to run) with the start netlist's register on the
same public nets.
"""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)

CONSTANT_NETS = {"0": "1'b0", "1": "1'b1"}


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(literal):
    """Bits of a sized or plain constant, most significant first."""
    if "'" not in literal:
        return [CONSTANT_NETS[bit] for bit in format(int(literal), "032b")]
    size, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [b for digit in digits for b in (list(format(int(digit, 16), "04b")) if digit not in "xXzZ?" else ["x"] * 4)]
    elif base == "o":
        bits = [b for digit in digits for b in (list(format(int(digit, 8), "03b")) if digit not in "xXzZ?" else ["x"] * 3)]
    else:
        bits = list(format(int(digits), "b"))
    bits = (["0"] * width + bits)[-width:]
    return [CONSTANT_NETS.get(bit, "1'bx") for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.cells = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            keyword = self.take()
            if keyword != "module":
                raise SyntaxError(f"expected module, found {keyword!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                module.assigns.append((target, source))
            else:
                self.cell(module, word)

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self, module, word):
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if word != "wire":
                module.directions[name] = word
            if self.take() == ";":
                return

    def cell(self, module, master):
        name = self.take()
        self.take("(")
        pins = []
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            expression = self.expression() if self.peek() != ")" else []
            self.take(")")
            pins.append((pin, expression))
        self.take(")")
        self.take(";")
        module.cells.append((master, name, pins))

    def expression(self):
        """Bit references, most significant first: (name, index) or a constant."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "number":
            return [("const", bit) for bit in constant_bits(value)]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [("bit", f"{value}[{index}]") for index in range(high, low + step, step)]
            self.take("]")
            return [("bit", f"{value}[{high}]")]
        return [("name", value)]


class Flattener:
    def __init__(self, modules):
        self.modules = modules
        self.cells = []
        self.parent = {}
        self.names = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if rank(second) < rank(first):
                first, second = second, first
            self.parent[second] = first

    def resolve(self, module, prefix, bindings, reference):
        kind, value = reference
        if kind == "const":
            return [value]
        local = module.bits(value) if kind == "name" else [value]
        flat = []
        for bit in local:
            net = bindings.get(bit, prefix + bit)
            self.names.setdefault(net, set()).add(prefix + bit)
            flat.append(net)
        return flat

    def instantiate(self, module, prefix, bindings):
        def nets(expression):
            flat = []
            for reference in expression:
                flat.extend(self.resolve(module, prefix, bindings, reference))
            return flat

        for target, source in module.assigns:
            left, right = nets(target), nets(source)
            if len(left) != len(right):
                raise ValueError(f"{prefix}: assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.join(a, b)

        for master, name, pins in module.cells:
            child = self.modules.get(master)
            path = prefix + name
            if child is None:
                connections = []
                for pin, expression in pins:
                    bits = nets(expression)
                    if len(bits) == 1:
                        connections.append((pin, bits[0]))
                    else:
                        width = len(bits)
                        connections.extend((f"{pin}[{width - 1 - position}]", net) for position, net in enumerate(bits))
                self.cells.append((path, master, connections))
                continue
            child_bindings = {}
            for pin, expression in pins:
                bits = nets(expression)
                port_bits = child.bits(pin)
                if len(bits) != len(port_bits):
                    raise ValueError(f"{path}: port {pin} has {len(port_bits)} bits, connection {len(bits)}")
                child_bindings.update(zip(port_bits, bits))
            self.instantiate(child, path + "/", child_bindings)


def rank(net):
    """Order for the name that stands for a joined net: constants, then the highest level."""
    return (0 if net.startswith("1'b") else 1, net.count("/"), net)


def public(name):
    leaf = name.rsplit("/", 1)[-1]
    return not re.fullmatch(r"_\d+_(\[\d+\])?", leaf) and "$" not in leaf


def quote(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\\"{};]", text) or text == "" else text


def flatten(path, top):
    with open(path) as file:
        modules = Parser(tokenize(file.read())).modules()
    if top not in modules:
        sys.exit(f"eco_netlist: no module {top} in {path}")
    flattener = Flattener(modules)
    flattener.instantiate(modules[top], "", {})
    return modules[top], flattener


def public_names(flattener):
    aliases = {}
    for net, names in flattener.names.items():
        aliases.setdefault(flattener.find(net), set()).update(names | {net})
    return {net: names for net, names in aliases.items() if any(public(name) for name in names)}


def numbered_signatures(flattener, aliases):
    """Numbered clocked cells by hierarchy, master and the public nets on their pins."""
    found = {}
    for path, master, connections in flattener.cells:
        prefix, _, leaf = path.rpartition("/")
        if not re.fullmatch(r"_\d+_", leaf) or "CLK" not in {pin for pin, net in connections}:
            continue
        pins = []
        for pin, net in sorted(connections):
            names = sorted(name for name in aliases.get(flattener.find(net), ()) if public(name))
            pins.append((pin, names[0] if names else None))
        if any(name for pin, name in pins if pin != "CLK"):
            found.setdefault((prefix, master, tuple(pins)), []).append(path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("--start", help="netlist of the routed database")
    args = parser.parse_args()

    top, flattener = flatten(args.netlist, args.top)
    find = flattener.find
    aliases = public_names(flattener)

    start_names = set()
    twins = {}
    if args.start:
        start_top, start = flatten(args.start, args.top)
        start_aliases = public_names(start)
        start_names = {name for names in start_aliases.values() for name in names if public(name)}
        start_cells = {path for path, master, connections in start.cells}
        new_signatures = numbered_signatures(flattener, aliases)
        start_signatures = numbered_signatures(start, start_aliases)
        for signature, paths in new_signatures.items():
            others = start_signatures.get(signature, [])
            if len(paths) == 1 and len(others) == 1 and paths[0] not in start_cells:
                twins[paths[0]] = others[0]

    with open(args.output, "w") as out:
        out.write(f"# Generated by flow/scripts/eco_netlist.py from {args.netlist}")
        out.write(f" and {args.start}\n\n" if args.start else "\n\n")
        out.write("set eco_cells {\n")
        for path, master, connections in flattener.cells:
            pairs = " ".join(f"{quote(pin)} {quote(find(net))}" for pin, net in connections)
            out.write(f"    {quote(path)} {master} {{{pairs}}}\n")
        out.write("}\n\nset eco_ports {\n")
        for port in top.ports:
            for bit in top.bits(port):
                out.write(f"    {quote(bit)} {top.directions[port]} {quote(find(bit))}\n")
        out.write("}\n\nset eco_aliases {\n")
        for net in sorted(aliases):
            out.write(f"    {quote(net)} {{{' '.join(quote(name) for name in sorted(aliases[net]))}}}\n")
        out.write("}\n\nset eco_start_names {\n")
        for name in sorted(start_names):
            out.write(f"    {quote(name)}\n")
        out.write("}\n\nset eco_twins {\n")
        for path in sorted(twins):
            out.write(f"    {quote(path)} {quote(twins[path])}\n")
        out.write("}\n")

    print(f"eco_netlist: {len(flattener.cells)} cells, {len(top.ports)} ports of {args.top},"
          f" {len(start_names)} start names, {len(twins)} numbered registers paired,"
          f" written to {args.output}")


if __name__ == "__main__":
    main()
