#!/usr/bin/env python3
"""Idle and quarter-load standard-cell power against the sustained run."""

import argparse
import json
import re
import sys
from pathlib import Path

LIMITS = {"idle": 0.15, "quarter": 0.40}
SRAMS = 32
SLICES = 8
CLOSED = 0.01


def read_run(folder):
    """Figures of one run as the power analysis wrote them; a missing or unparsed one raises."""
    folder = Path(folder)
    figures = {"gates": {}}
    for line in (folder / "figures.txt").read_text().splitlines():
        words = line.split()
        if words and words[0] == "gate" and len(words) == 5:
            figures["gates"][words[1]] = (float(words[2]), float(words[3]), words[4])
        elif len(words) == 2:
            figures[words[0]] = words[1]
        else:
            raise ValueError(f"{folder / 'figures.txt'}: unparsed line '{line}'")
    for key in ("slices", "parasitics", "unlinked_cells", "clock_density", "register_clock_pins",
                "register_clock_pins_full_rate"):
        if key not in figures:
            raise ValueError(f"{folder / 'figures.txt'}: no {key}")

    design = json.loads((folder / "design.json").read_text())
    srams = json.loads((folder / "srams.json").read_text())
    figures["total_w"] = design["Total"]["total"]
    figures["groups_w"] = {group: design[group]["total"] for group in ("Sequential", "Combinational", "Clock", "Macro")}
    figures["sram_count"] = len(srams)
    figures["sram_w"] = sum(sram["total"] for sram in srams)
    figures["cell_w"] = sum(figures["groups_w"][group] for group in ("Sequential", "Combinational", "Clock"))

    annotation = (folder / "annotation.txt").read_text()
    taken = re.search(r"^saif\s+(\d+)$", annotation, re.M)
    figures["saif_pins"] = int(taken.group(1)) if taken else 0
    figures["activity"] = json.loads((folder / "activity.json").read_text())

    figures["seconds"] = {}
    for timing in sorted(folder.glob("*.seconds")):
        figures["seconds"][timing.stem] = int(timing.read_text().split()[0])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="NAME=FOLDER of one bench run")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="percent of the pins of each level")
    parser.add_argument("--min-annotated-top", type=float, help="percent for the top when its activity comes from RTL")
    args = parser.parse_args()

    results = []

    def verdict(passed, text):
        results.append(passed)
        print(("PASS  " if passed else "FAIL  ") + text)

    runs = {}
    for item in args.run:
        name, folder = item.split("=", 1)
        try:
            runs[name] = read_run(folder)
        except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
            verdict(False, f"{name}: {error}")
    if len(runs) != len(args.run):
        print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
        return 1

    # Each run on its own: a flat design, activity on its pins and a running clock
    for name, run in runs.items():
        verdict(int(run["slices"]) == SLICES and run["sram_count"] == SRAMS,
                f"{name}: flat design with {run['slices']} slices and {run['sram_count']} SRAMs")
        verdict(int(run["unlinked_cells"]) == 0, f"{name}: {run['unlinked_cells']} cells without Liberty")
        activity = run["activity"]
        emitted = sum(level["annotated"] for level in activity["levels"].values())
        verdict(run["saif_pins"] == emitted, f"{name}: OpenSTA took {run['saif_pins']} of {emitted} pin activities")
        for level, counts in activity["levels"].items():
            share = 100.0 * counts["annotated"] / counts["pins"]
            floor = args.min_annotated
            if level == "tain_pwo" and args.min_annotated_top is not None:
                floor = args.min_annotated_top
            verdict(share >= floor, f"{name}: {level} pins with simulated activity {share:.1f}% "
                    f"({counts['pins'] - counts['annotated']} without, {counts['from_register_names']} "
                    f"through RTL register names), at least {floor:g}%")
        missing = activity["clock_pins_without_activity"]
        verdict(not missing, f"{name}: {len(missing)} clock and clock-gate pins without activity"
                + (f", first {missing[0]}" if missing else ""))
        expected = 2.0 / activity["clock_period_ns"]
        simulated = activity["clock_toggles_per_ns"]
        analysed = float(run["clock_density"]) * 1e-9
        verdict(abs(simulated - expected) <= 0.01 * expected and abs(analysed - expected) <= 0.01 * expected,
                f"{name}: clk toggles {simulated:.4f} per ns in the VCD and {analysed:.4f} in the analysis, "
                f"{expected:.4f} expected")

    # Clock gates: closed through the idle run, the slice root gates open under load
    clock = {name: float(run["clock_density"]) for name, run in runs.items()}
    if "idle" in runs:
        gates = runs["idle"]["gates"]
        open_gates = [gate for gate, (density, duty, origin) in gates.items() if density > CLOSED * clock["idle"]]
        verdict(gates and not open_gates, f"idle: clock gates open in idle: {len(open_gates)} of {len(gates)}"
                + (f", first {open_gates[0]}" if open_gates else ""))
    if "sustained" in runs:
        roots = {gate: density for gate, (density, duty, origin) in runs["sustained"]["gates"].items() if "u_root_gate" in gate}
        closed = [gate for gate, density in roots.items() if density <= CLOSED * clock["sustained"]]
        verdict(len(roots) == SLICES and not closed,
                f"sustained: slice root gates clocking {len(roots) - len(closed)} of {len(roots)}")

    # Figures and ratios
    print()
    print(f"{'run':<10} {'cells mW':>9} {'seq':>7} {'comb':>7} {'clock':>7} {'SRAM mW':>8} "
          f"{'reg. clock pins at full rate':>29} {'ratio':>6}")
    full = runs.get("sustained")
    for name, run in runs.items():
        groups = run["groups_w"]
        ratio = f"{run['cell_w'] / full['cell_w']:6.3f}" if full and full["cell_w"] > 0 else "-"
        print(f"{name:<10} {run['cell_w'] * 1e3:9.3f} {groups['Sequential'] * 1e3:7.3f} "
              f"{groups['Combinational'] * 1e3:7.3f} {groups['Clock'] * 1e3:7.3f} {run['sram_w'] * 1e3:8.3f} "
              f"{run['register_clock_pins_full_rate'] + ' of ' + run['register_clock_pins']:>29} {ratio:>6}")
    print()
    for name, limit in LIMITS.items():
        if name in runs and full:
            ratio = runs[name]["cell_w"] / full["cell_w"] if full["cell_w"] > 0 else float("inf")
            verdict(ratio <= limit, f"{name}: standard-cell power {100 * ratio:.1f}% of the sustained run, "
                    f"at most {100 * limit:.0f}%")
    for name, run in runs.items():
        if run["parasitics"] != "read":
            print(f"NOTE  {name}: no parasitics were read, so wire capacitance is left out")

    # Runtimes of the steps
    print()
    for name, run in runs.items():
        if run["seconds"]:
            steps = ", ".join(f"{step} {seconds} s" for step, seconds in run["seconds"].items())
            print(f"runtime {name}: {steps}")

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
