#!/usr/bin/env python3
"""Pin activity of a netlist, in SAIF, from a bench VCD over the run's steady window."""

import argparse
import json
import re
import sys
from collections import defaultdict


def canonical(name):
    """A Verilog net or instance name as the VCD shows it: no escape, no trailing blank."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(paths):
    """Modules of structural Verilog: ports, leaf and hierarchical instances."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            body = match.group(3)
            module = {"ports": {}, "instances": []}
            for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
                bits = None
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    bits = range(min(high, low), max(high, low) + 1)
                for name in names.split(","):
                    module["ports"][canonical(name)] = bits
            statements = re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", body, re.M | re.S)
            for statement in statements:
                master, name, connections = statement.groups()
                if master in ("input", "output", "inout", "wire", "assign"):
                    continue
                # Constants, open pins and the bus concatenations on a block's ports are left out
                pins = {}
                for port, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^)]*\))*)\)", connections):
                    net = net.strip()
                    if net and not net.startswith("{") and not re.match(r"\d+'[bh]", net):
                        pins[port] = canonical(net)
                module["instances"].append((canonical(name), master, pins))
            modules[match.group(1)] = module
    return modules


def leaf_pins(modules, top):
    """Every connected pin of a leaf cell or top port as (path, instance, port, net, master)."""
    pins = []
    hierarchy = {}

    def walk(module_name, path):
        for name, master, connections in modules[module_name]["instances"]:
            if master in modules:
                child = f"{path}/{name}" if path else name
                hierarchy[child] = master
                walk(master, child)
            else:
                for port, net in connections.items():
                    pins.append((path, name, port, net, master))

    # Top ports are pins of the top instance
    for port, bits in modules[top]["ports"].items():
        for name in ([port] if bits is None else [f"{port}[{bit}]" for bit in bits]):
            pins.append(("", "", name, name, "port"))
    walk(top, "")
    return pins, hierarchy


def read_header(handle, scope, hierarchy):
    """VCD variables below the bench scope as {(path, name): (id, bit)}, and the widths of ids."""
    signals = {}
    widths = {}
    stack = []
    target = scope.split(".")
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and words[1] != "real" and stack[:len(target)] == target:
            width, code, name = int(words[2]), words[3], words[4]
            parts = stack[len(target):]

            # Scopes that are netlist instances form the path, the rest prefix the flattened name
            path = ""
            depth = 0
            while depth < len(parts) and (f"{path}/{parts[depth]}" if path else parts[depth]) in hierarchy:
                path = f"{path}/{parts[depth]}" if path else parts[depth]
                depth += 1
            name = ".".join(parts[depth:] + [name])

            widths[code] = width
            if width == 1 and words[5] == "$end":
                signals.setdefault((path, name), (code, 0))
            else:
                high, low = (int(value) for value in words[5][1:-1].split(":"))
                step = 1 if high >= low else -1
                for offset, bit in enumerate(range(high, low - step, -step)):
                    signals.setdefault((path, f"{name}[{bit}]"), (code, offset))
        elif words[0] == "$enddefinitions":
            return signals, widths
    raise ValueError("VCD header has no $enddefinitions")


class EdgeSampler:
    """Enabled cycles of each SRAM port, from its enables as they stood just before
    each rising edge of its clock pin inside the window."""

    def __init__(self, ports, clock):
        self.ports = ports
        self.clock_of = defaultdict(list)
        self.enables = set()
        for sram, sram_ports in ports.items():
            for clock_key, enable_keys in sram_ports:
                self.clock_of[clock_key].append(sram)
                self.enables.update(enable_keys)
        self.clock = clock
        self.watched = set(self.clock_of) | self.enables | ({clock} if clock else set())
        self.level = {}
        self.before = {}
        self.rising = set()
        self.clock_edges = 0
        self.edges = dict.fromkeys(ports, 0)
        self.enabled = dict.fromkeys(ports, 0)

    def change(self, key, old, new):
        # Zero-delay netlists move enables in the same time step as the edge,
        # so the level before the step is the one that the SRAM samples.
        if key in self.enables and key not in self.before:
            self.before[key] = old
        self.level[key] = new
        if old == "0" and new == "1":
            self.rising.add(key)

    def close_step(self, counted):
        if counted and self.rising:
            if self.clock in self.rising:
                self.clock_edges += 1
            clocked = defaultdict(set)
            for clock_key in self.rising:
                for sram in self.clock_of.get(clock_key, ()):
                    clocked[sram].add(clock_key)
            for sram, clock_keys in clocked.items():
                self.edges[sram] += 1
                if any(self.before.get(enable, self.level.get(enable)) == "1"
                       for clock_key, enable_keys in self.ports[sram] if clock_key in clock_keys
                       for enable in enable_keys):
                    self.enabled[sram] += 1
        self.before.clear()
        self.rising.clear()


def count(handle, wanted, widths, start, end, sampler=None):
    """Toggle count and high time of each wanted (id, bit) between start and end."""
    scalars = {code for code in wanted if widths[code] == 1}
    value = dict.fromkeys(scalars)
    since = dict.fromkeys(scalars, start)
    high = dict.fromkeys(scalars, 0)
    toggles = dict.fromkeys(scalars, 0.0)
    time = 0
    inside = False

    # Sampled bits by VCD id, scalars apart
    watched_scalars = set()
    watched_bits = defaultdict(list)
    if sampler:
        for code, index in sampler.watched:
            if code in scalars:
                watched_scalars.add(code)
            else:
                watched_bits[code].append(index)
    for line in handle:
        first = line[0]
        if first == "#":
            if sampler:
                sampler.close_step(inside)
            time = int(line[1:])
            if time >= end:
                break
            if not inside and time >= start:
                inside = True
            continue

        # Scalars carry almost every change, so they take the short path
        if first in "01xz":
            code = line[1:-1]
            if code not in scalars:
                continue
            old = value[code]
            value[code] = first
            if code in watched_scalars and old != first:
                sampler.change((code, 0), old, first)
            if inside and old is not None and old != first:
                if old == "1":
                    high[code] += time - since[code]
                since[code] = time
                toggles[code] += 1 if first in "01" and old in "01" else 0.5
            continue
        if first != "b":
            continue

        bits, code = line[1:].split()
        if code not in wanted or code in scalars:
            continue
        bits = bits.rjust(widths[code], bits[0] if bits[0] in "xz" else "0")
        old = value.get(code)
        value[code] = bits
        for index in watched_bits.get(code, ()):
            before = old[index] if old else None
            if before != bits[index]:
                sampler.change((code, index), before, bits[index])
        if not inside or old is None:
            continue
        for index in wanted[code]:
            if bits[index] != old[index]:
                key = (code, index)
                if old[index] == "1":
                    high[key] = high.get(key, 0) + time - since.get(key, start)
                since[key] = time
                toggles[key] = toggles.get(key, 0) + (1 if bits[index] in "01" and old[index] in "01" else 0.5)
    if not inside:
        raise ValueError(f"VCD ends at {time} ps, before the window starts at {start} ps")
    if time < end:
        raise ValueError(f"VCD ends at {time} ps, before the window ends at {end} ps")

    # Levels held at the end of the window, and every result keyed by (id, bit)
    results = {}
    for code, indices in wanted.items():
        if value.get(code) is None:
            continue
        for index in indices:
            key = code if code in scalars else (code, index)
            level_high = high.get(key, 0)
            if value[code][index] == "1":
                level_high += end - since.get(key, start)
            results[(code, index)] = (level_high, toggles.get(key, 0))
    return results


# Clock and enable pins of each port of the SRAM masters
SRAM_PORTS = {
    "fakeram7_64x256": (("clk", ("ce_in",)),),
    "fakeram_256x128": (("clk", ("ce_in",)),),
    "fakeregfile_64x64": (("rclk", ("ren_in",)), ("wclk", ("wen_in",))),
}


def saif_name(name):
    return name.replace("\\", "\\\\").replace("/", "\\/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="the bench's log, for the window and its verdict")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", default="tain_pwo")
    parser.add_argument("--scope", default="power_dump.bench.dut")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    # Window and verdict of the run
    with open(args.log) as handle:
        log = handle.read()
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", log, re.M))
    if not re.search(r"^BENCH PASS$", log, re.M):
        print(f"FAIL  {args.log}: the bench did not pass", file=sys.stderr)
        return 1
    if "steady_start_ns" not in figures or "steady_end_ns" not in figures:
        print(f"FAIL  {args.log}: no steady_start_ns and steady_end_ns figures", file=sys.stderr)
        return 1
    start = round(float(figures["steady_start_ns"]) * 1000)
    end = round(float(figures["steady_end_ns"]) * 1000)

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        print(f"FAIL  no module {args.top} in {' '.join(args.netlist)}", file=sys.stderr)
        return 1
    pins, hierarchy = leaf_pins(modules, args.top)

    with open(args.vcd) as handle:
        timescale = re.search(r"\$timescale\s+1\s*ps\s+\$end", handle.read(4096))
    if not timescale:
        print(f"FAIL  {args.vcd}: timescale is not 1 ps", file=sys.stderr)
        return 1

    with open(args.vcd) as handle:
        try:
            signals, widths = read_header(handle, args.scope, hierarchy)
        except ValueError as error:
            print(f"FAIL  {args.vcd}: {error}", file=sys.stderr)
            return 1

        # Each pin takes the bit of its net. Under an RTL top, a flop whose net has
        # no RTL name takes its register instead (u_x.q[3]_reg holds u_x.q[3]),
        # inverted on QN.
        sources = {}
        inverted = set()
        for pin in pins:
            path, instance, port, net, master = pin
            source = signals.get((path, net))
            if source is None and port in ("Q", "QN") and instance.endswith("_reg"):
                source = signals.get((path, instance[:-4]))
                if source and port == "QN":
                    inverted.add(pin)
            if source:
                sources[pin] = source
        wanted = defaultdict(set)
        for code, bit in sources.values():
            wanted[code].add(bit)

        # SRAM clock and enable pins by instance; one without activity on any of them is not sampled
        srams = {}
        for pin in pins:
            path, instance, port, net, master = pin
            if master in SRAM_PORTS:
                srams.setdefault(f"{path}/{instance}".lstrip("/"), {"master": master, "pins": {}})["pins"][port] = sources.get(pin)
        ports = {}
        for name, sram in srams.items():
            needed = [pin for clock, enables in SRAM_PORTS[sram["master"]] for pin in (clock, *enables)]
            sram["without_activity"] = [pin for pin in needed if not sram["pins"].get(pin)]
            if not sram["without_activity"]:
                ports[name] = [(sram["pins"][clock], [sram["pins"][enable] for enable in enables])
                               for clock, enables in SRAM_PORTS[sram["master"]]]
        sampler = EdgeSampler(ports, sources.get(("", "", args.clock, args.clock, "port")))

        try:
            results = count(handle, wanted, widths, start, end, sampler)
        except ValueError as error:
            print(f"FAIL  {args.vcd}: {error}", file=sys.stderr)
            return 1

    # SAIF, one instance block per leaf cell
    duration = end - start
    tree = defaultdict(lambda: defaultdict(list))
    for pin, key in sources.items():
        path, instance, port, net, master = pin
        if key not in results:
            continue
        one, toggle_count = results[key]
        if pin in inverted:
            one = duration - one
        tree[path][instance].append(f"({saif_name(port)} (T0 {duration - one}) (T1 {one}) (TC {round(toggle_count)}))")
    with open(args.saif, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "%s")\n(DIVIDER / )\n'
                  '(TIMESCALE 1 ps)\n(DURATION %d)\n(INSTANCE %s\n' % (args.top, duration, args.top))
        for path in sorted(tree):
            levels = path.split("/") if path else []
            for level in levels:
                out.write(f"(INSTANCE {saif_name(level)}\n")
            for instance, nets in tree[path].items():
                if instance == "":
                    out.write("(NET " + " ".join(nets) + ")\n")
                else:
                    out.write(f"(INSTANCE {saif_name(instance)} (NET " + " ".join(nets) + "))\n")
            out.write(")" * len(levels) + "\n")
        out.write("))\n")

    # Annotation by level and by kind of pin
    clock = sources.get(("", "", args.clock, args.clock, "port"))
    clock_toggles = results[clock][1] if clock in results else 0
    summary = {"window_ps": [start, end], "clock_period_ns": args.period_ns,
               "clock_toggles_per_ns": 1000.0 * clock_toggles / duration,
               "levels": {}, "clock_pins_without_activity": []}
    for pin in pins:
        path, instance, port, net, master = pin
        level = hierarchy.get(path, args.top) if path else args.top
        counts = summary["levels"].setdefault(level, {"pins": 0, "annotated": 0, "from_register_names": 0})
        counts["pins"] += 1
        if sources.get(pin) in results:
            counts["annotated"] += 1
            if (path, net) not in signals:
                counts["from_register_names"] += 1
        elif port.upper() in ("CLK", "GCLK") or master.startswith("ICG"):
            summary["clock_pins_without_activity"].append(f"{path}/{instance}/{port}".lstrip("/"))

    # SRAM cycles: clk edges of the window, and edges of each SRAM's own clock with and without an enable
    summary["clock_cycles"] = sampler.clock_edges
    summary["srams"] = {}
    for name, sram in sorted(srams.items()):
        summary["srams"][name] = {"master": sram["master"], "pins_without_activity": sram["without_activity"],
                                  "clock_edges": sampler.edges.get(name), "enabled_cycles": sampler.enabled.get(name)}
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    for level, counts in summary["levels"].items():
        print(f"{level}: {counts['annotated']} of {counts['pins']} pins annotated, "
              f"{counts['from_register_names']} of them through register names")
    without = [name for name, sram in srams.items() if sram["without_activity"]]
    print(f"SRAMs: {len(srams) - len(without)} of {len(srams)} sampled over {sampler.clock_edges} cycles of {args.clock}"
          + (f", first without activity {without[0]}" if without else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
