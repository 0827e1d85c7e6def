#!/usr/bin/env python3
"""Zero-delay Verilog models, from Liberty, of the cells that some netlists use."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_groups(text):
    """Nested Liberty groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # An attribute ends at its semicolon, or at the end of the line without one
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;?|\}', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        elif len(stack) > 1:
            stack.pop()
    return root


def expression(function):
    """Liberty Boolean function to a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^]|\s+", function)
    if "".join(tokens) != function:
        raise ValueError(f"unparsed function '{function}'")
    out = []
    previous = None
    for token in (token for token in tokens if not token.isspace()):
        # Two operands side by side are ANDed
        starts_operand = token[0].isalnum() or token[0] == "_" or token in "(!"
        ends_operand = previous is not None and (previous[0].isalnum() or previous[0] == "_" or previous == ")")
        if starts_operand and ends_operand:
            out.append("&")
        if token in ("0", "1"):
            out.append(f"1'b{token}")
        else:
            out.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous = token
    return " ".join(out)


def model(cell):
    _, name, attributes, children = cell
    pins = [child for child in children if child[0] == "pin"]
    inputs = [pin[1] for pin in pins if pin[2].get("direction") == "input"]
    outputs = [pin for pin in pins if pin[2].get("direction") == "output"]
    ports = [f"input wire {pin}" for pin in inputs] + [f"output wire {pin[1]}" for pin in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]

    # Clock gates hold the enable in a latch that is open while the clock is low
    if attributes.get("clock_gating_integrated_cell", "").startswith("latch_posedge"):
        role = {}
        for pin in pins:
            for kind in ("clock", "enable", "test", "out"):
                if pin[2].get(f"clock_gate_{kind}_pin") == "true":
                    role[kind] = pin[1]
        if set(role) != {"clock", "enable", "test", "out"}:
            raise ValueError(f"{name}: clock gate pins not found")
        lines += ["  reg open_q;",
                  f"  always_latch if (!{role['clock']}) open_q = {role['enable']} | {role['test']};",
                  f"  assign {role['out']} = {role['clock']} & open_q;",
                  "endmodule"]
        return "\n".join(lines)

    for storage in (child for child in children if child[0] in ("ff", "latch")):
        state, inverse = [part.strip() for part in storage[1].split(",")]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        if storage[0] == "ff":
            if "clear" in storage[2] or "preset" in storage[2]:
                raise ValueError(f"{name}: asynchronous clear or preset is not modelled")
            edge = storage[2]["clocked_on"]
            if not re.fullmatch(r"\w+", edge):
                raise ValueError(f"{name}: clock '{edge}' is not a single pin")
            lines.append(f"  always @(posedge {edge}) {state} <= {expression(storage[2]['next_state'])};")
        else:
            lines.append(f"  always_latch if ({expression(storage[2]['enable'])}) "
                         f"{state} = {expression(storage[2]['data_in'])};")

    for pin in outputs:
        function = pin[2].get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin[1]} has no function")
        lines.append(f"  assign {pin[1]} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="masters that have their own model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Masters instantiated by the netlists
    used = set()
    defined = set()
    for path in args.netlist:
        text = read_text(path)
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        used.update(re.findall(r"^\s*(\w+)\s+\\?[\w.$\[\]/]+\s*\(", text, re.M))
    used -= defined | set(args.skip) | {"module", "assign", "input", "output", "wire"}
    physical = set()
    for path in args.netlist:
        physical.update(re.findall(r"^\s*(\w+)\s+\\?[\w.$\[\]/]+\s*\(\s*\)\s*;", read_text(path), re.M))

    # Only the cells in use are parsed, each from its own part of the file
    cells = {}
    for path in args.liberty:
        for part in re.split(r"\n\s*(?=cell\s*\()", read_text(path)):
            name = re.match(r'cell\s*\(\s*"?(\w+)', part)
            if name and name.group(1) in used:
                cell = parse_groups(part)[3][0]
                cells[cell[1]] = cell

    # Tap and other physical-only cells have no Liberty view and no pins
    missing = sorted(used - set(cells) - physical)
    if missing:
        print(f"FAIL  no Liberty cell for {', '.join(missing)}", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.write("// Generated by scripts/power_ratio/cell_models.py from the kit's Liberty\n")
        out.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            out.write(model(cells[name]) + "\n")
        for name in sorted(physical - set(cells)):
            out.write(f"module {name} ();\nendmodule\n")
    print(f"{len(cells)} cell models written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
