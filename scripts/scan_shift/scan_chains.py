#!/usr/bin/env python3
"""Traces the scan chains of a structural netlist from scan_in[k] to scan_out.

A chain is followed from each net to the one scan input it feeds: the SI pin
of a scan flop, the D pin of a lockup latch, or the scan_in pin of a lower
block, passing through buffers, inverters and assigns on the way. The trace
gives each chain's flop count and whether it inverts, which the shift
testbench takes as plusargs. A chain that breaks, forks, loops or ends on
another chain's scan_out fails here, and so does a scan flop on no chain or a
block whose chains are more than one flop apart.
"""

import argparse
import collections
import pathlib
import re
import sys

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>[()\[\]{},;.:=#])",
    re.S,
)

SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|SDFL|ASYNC_DFF)")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB\dx)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.loads = collections.defaultdict(list)
        self.assigns = collections.defaultdict(list)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind:
            tokens.append(match.group(kind))
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise SyntaxError(f"{self.path}: expected {expected!r}, found {token!r} at token {self.index}")
        self.index += 1
        return token

    def modules(self):
        found = []
        while self.peek() is not None:
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                bits = self.range()
                while True:
                    name = self.take()
                    if bits is not None:
                        module.ranges[name] = bits
                    if token != "wire":
                        module.ports[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise SyntaxError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    module.assigns[source].append(target)
            else:
                instance = Instance(token, self.take())
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    nets = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    instance.pins[pin] = nets
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append(instance)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width or 32)))]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        if token in module.ranges:
            return [f"{token}[{bit}]" for bit in module.ranges[token]]
        return [token]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for module in Parser(tokenize(text), path).modules():
            modules[module.name] = module
    return modules


def connect(modules):
    """Splits bus pins into bits and lists the loads of every net.

    Bits are matched from the LSB, as Verilog does. A block whose netlist is
    older than its parent's can differ in the width of a functional port, so a
    mismatch is returned as a note rather than stopping the trace.
    """
    notes = []
    for module in modules.values():
        for instance in module.instances:
            block = modules.get(instance.cell)
            for pin, nets in list(instance.pins.items()):
                if block is not None and pin in block.ranges:
                    names = [f"{pin}[{bit}]" for bit in block.ranges[pin]]
                    if len(names) != len(nets):
                        notes.append(f"{instance.cell} pin {pin} has {len(nets)} of {len(names)} bits in {module.name}")
                elif len(nets) > 1:
                    names = [f"{pin}[{bit}]" for bit in reversed(range(len(nets)))]
                elif len(nets) == 1:
                    instance.pins[pin] = nets[0]
                    module.loads[nets[0]].append((instance, pin))
                    continue
                else:
                    instance.pins[pin] = None
                    continue
                del instance.pins[pin]
                for name, net in zip(reversed(names), reversed(nets)):
                    instance.pins[name] = net
                    module.loads[net].append((instance, name))
    return notes


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def next_stop(self, module, net):
        """The scan inputs reached from net through buffers, inverters and assigns."""
        stops = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if module.ports.get(net.split("[")[0]) == "output" and net.startswith("scan_out["):
                stops.append(("port", net, inverted))
            for instance, pin in module.loads.get(net, []):
                cell = instance.cell
                if cell in self.modules:
                    if pin.startswith("scan_in["):
                        stops.append(("block", (instance, pin), inverted))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", instance, inverted))
                elif LATCH.match(cell) and pin == "D":
                    stops.append(("latch", instance, inverted))
                elif BUFFER.match(cell) and pin == "A" and instance.pins.get("Y"):
                    stack.append((instance.pins["Y"], inverted))
                elif INVERTER.match(cell) and pin == "A" and instance.pins.get("Y"):
                    stack.append((instance.pins["Y"], inverted ^ 1))
            for target in module.assigns.get(net, []):
                stack.append((target, inverted))
        return stops

    def trace(self, module, port):
        """Segments (owner path, flops, latches) and inversion from an input port to the scan_out it reaches."""
        key = (module.name, port)
        if key in self.cache:
            return self.cache[key]
        segments = [["", 0, 0]]
        inverted = 0
        visited = set()
        net = port
        while True:
            stops = self.next_stop(module, net)
            if not stops:
                raise ChainError(f"{module.name}: chain from {port} is broken after net {net}")
            if len(stops) > 1:
                names = ", ".join(describe(stop) for stop in stops)
                raise ChainError(f"{module.name}: chain from {port} forks after net {net} into {names}")
            kind, where, flips = stops[0]
            inverted ^= flips
            if kind == "port":
                result = (segments, inverted, where)
                self.cache[key] = result
                return result
            instance = where[0] if kind == "block" else where
            if id(instance) in visited:
                raise ChainError(f"{module.name}: chain from {port} loops at {instance.name}")
            visited.add(id(instance))
            if kind == "flop":
                segments[0][1] += 1
                inverted ^= 1
                net = instance.pins.get("QN")
            elif kind == "latch":
                segments[0][2] += 1
                net = instance.pins.get("Q")
            else:
                block = self.modules[instance.cell]
                inner, flips, end = self.trace(block, where[1])
                inverted ^= flips
                for owner, flops, latches in inner:
                    path = instance.name + ("/" + owner if owner else "")
                    segments.append([path, flops, latches])
                net = instance.pins.get(end)
            if not net:
                raise ChainError(f"{module.name}: chain from {port} ends on the open output of {instance.name}")


def describe(stop):
    kind, where, _ = stop
    if kind == "port":
        return where
    if kind == "block":
        return f"{where[0].name}/{where[1]}"
    return f"{where.name} ({kind})"


def count_flops(modules, name, memo):
    """Scan flops and other flops under a module, blocks included."""
    if name not in memo:
        scan = plain = 0
        for instance in modules[name].instances:
            if instance.cell in modules:
                inner_scan, inner_plain = count_flops(modules, instance.cell, memo)
                scan += inner_scan
                plain += inner_plain
            elif SCAN_FLOP.match(instance.cell):
                scan += 1
            elif PLAIN_FLOP.match(instance.cell):
                plain += 1
        memo[name] = (scan, plain)
    return memo[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True, type=pathlib.Path)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    for path in args.netlists:
        if not pathlib.Path(path).is_file():
            print(f"FAIL  missing netlist {path}")
            return 1
    try:
        modules = read_netlists(args.netlists)
        notes = connect(modules)
    except SyntaxError as error:
        print(f"FAIL  netlist not read: {error}")
        return 1
    if args.top not in modules:
        print(f"FAIL  no module {args.top} in {' '.join(args.netlists)}")
        return 1
    top = modules[args.top]
    for note, count in collections.Counter(notes).items():
        print(f"note: {note}, {count} times")

    tracer = Tracer(modules)
    failures = []
    chains = []
    for k in range(args.chains):
        try:
            segments, inverted, end = tracer.trace(top, f"scan_in[{k}]")
        except ChainError as error:
            failures.append(str(error))
            continue
        if end != f"scan_out[{k}]":
            failures.append(f"chain {k} ends at {end}")
        chains.append((k, segments, inverted))

    # Lengths
    owners = collections.defaultdict(dict)
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inverts':>7}   flops by block")
    for k, segments, inverted in chains:
        flops = sum(segment[1] for segment in segments)
        latches = sum(segment[2] for segment in segments)
        merged = collections.Counter()
        for owner, count, _ in segments:
            merged[owner or args.top] += count
        for owner, count in merged.items():
            owners[owner][k] = count
        by_block = " ".join(f"{owner}:{count}" for owner, count in merged.items())
        print(f"{k:>5} {flops:>6} {latches:>7} {'yes' if inverted else 'no':>7}   {by_block}")
        if flops == 0:
            failures.append(f"chain {k} has no flop")

    # Balance within each block, a block missing from a chain counting as zero
    if len(chains) == args.chains:
        for owner, counts in owners.items():
            lengths = [counts.get(k, 0) for k in range(args.chains)]
            if max(lengths) - min(lengths) > 1:
                failures.append(f"{owner}: chains of {min(lengths)} to {max(lengths)} flops, more than one apart")

    scan, plain = count_flops(modules, args.top, {})
    traced = sum(segment[1] for _, segments, _ in chains for segment in segments)
    print(f"scan flops {scan}, on chains {traced}, flops without scan {plain}")
    if len(chains) == args.chains and traced != scan:
        failures.append(f"{scan - traced} scan flops are on no chain")
    if plain:
        failures.append(f"{plain} flops are not scan flops")

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        return 1

    plusargs = []
    for k, segments, inverted in chains:
        plusargs.append(f"+length{k}={sum(segment[1] for segment in segments)}")
        plusargs.append(f"+inverts{k}={inverted}")
    args.plusargs.write_text(" ".join(plusargs) + "\n")
    print(f"PASS  {args.chains} chains traced in {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
