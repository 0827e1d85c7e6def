#!/usr/bin/env python3
"""Power reports of the full, quarter and idle loads, and their excerpt for the integration notes."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check import read_run

LOADS = {"full": "sustained", "quarter": "quarter", "idle": "idle"}
LIMITS_PCT = {"idle": 15.0, "quarter": 40.0}
ENABLED_MW = 3.0
DISABLED_MW = 0.15
INPUTS = ("figures.txt", "design.json", "srams.json", "annotation.txt", "activity.json")

COUNT_RULE = ("an SRAM cycle is enabled when one of the SRAM's clock pins rises inside the window and an "
              "enable of that port (ce_in, or ren_in and wen_in of the register file) stood high just before "
              "the edge; every other clk cycle of the window, gated ones included, is a disabled cycle")


class ReportError(Exception):
    pass


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, float):
        return f"{value:.4f}"
    if isinstance(value, (int, str)):
        return json.dumps(value)
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{ " + ", ".join(f"{key} = {toml_value(item)}" for key, item in value.items()) + " }"
    raise TypeError(f"no TOML form for {value!r}")


def read_load(load, folder):
    """Figures of one bench run as the report needs them."""
    folder = Path(folder)
    missing = [name for name in INPUTS if not (folder / name).is_file()]
    if missing:
        raise ReportError(f"{load}: {', '.join(missing)} missing in {folder}")
    try:
        run = read_run(folder)
        groups = json.loads((folder / "design.json").read_text())
        srams = json.loads((folder / "srams.json").read_text())
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise ReportError(f"{load}: {error}") from error

    # Standard cells by OpenSTA's groups; the Macro group must be the SRAMs alone
    dynamic = {group: (groups[group]["internal"] + groups[group]["switching"]) * 1e3
               for group in ("Clock", "Sequential", "Combinational")}
    leakage = sum(groups[group]["leakage"] for group in ("Clock", "Sequential", "Combinational")) * 1e3
    macro = groups["Macro"]["total"]
    listed = sum(sram["total"] for sram in srams)
    if abs(macro - listed) > 1e-4 * max(abs(macro), 1e-9):
        raise ReportError(f"{load}: the Macro group ({macro:.6g} W) is not the SRAMs' {listed:.6g} W")
    cells = {"clock_network_mw": dynamic["Clock"], "registers_mw": dynamic["Sequential"],
             "combinational_mw": dynamic["Combinational"], "leakage_mw": leakage}
    cells["total_mw"] = sum(cells.values())

    # SRAM cycles from the activity
    activity = run["activity"]
    cycles = activity.get("clock_cycles")
    sampled = activity.get("srams")
    if not cycles or sampled is None:
        raise ReportError(f"{load}: activity.json has no SRAM cycle count (clock_cycles and srams)")
    unsampled = [f"{name} ({', '.join(sram['pins_without_activity'])})" for name, sram in sampled.items()
                 if sram["pins_without_activity"] or sram["enabled_cycles"] is None]
    if unsampled:
        raise ReportError(f"{load}: SRAM pins without activity: {unsampled[0]}"
                          + (f" and {len(unsampled) - 1} more SRAMs" if len(unsampled) > 1 else ""))
    over = [name for name, sram in sampled.items() if sram["clock_edges"] > cycles]
    if over:
        raise ReportError(f"{load}: {over[0]} is clocked more often than clk ({cycles} cycles)")
    by_master = {}
    for name, sram in sampled.items():
        entry = by_master.setdefault(sram["master"], {"instances": 0, "enabled_cycles": 0, "disabled_cycles": 0})
        entry["instances"] += 1
        entry["enabled_cycles"] += sram["enabled_cycles"]
        entry["disabled_cycles"] += cycles - sram["enabled_cycles"]
    for entry in by_master.values():
        entry["power_mw"] = (ENABLED_MW * entry["enabled_cycles"] + DISABLED_MW * entry["disabled_cycles"]) / cycles
    enabled = sum(entry["enabled_cycles"] for entry in by_master.values())
    disabled = sum(entry["disabled_cycles"] for entry in by_master.values())
    srams_section = {"estimate": True, "instances": len(sampled), "clock_cycles": cycles,
                     "enabled_cycles": enabled, "disabled_cycles": disabled,
                     "enabled_mw": ENABLED_MW, "disabled_mw": DISABLED_MW,
                     "power_mw": (ENABLED_MW * enabled + DISABLED_MW * disabled) / cycles,
                     "count": COUNT_RULE}

    levels = activity["levels"]
    annotated = {level: round(100.0 * counts["annotated"] / counts["pins"], 2) for level, counts in levels.items()}
    window = [value / 1000.0 for value in activity["window_ps"]]
    return {"folder": str(folder), "figures": run, "cells": cells, "srams": srams_section,
            "by_master": dict(sorted(by_master.items())), "annotated": annotated, "window": window}


def write_report(path, load, data, ratios, meta):
    figures = data["figures"]
    lines = [f"# Tain-PWO power at {load} load, bench run {LOADS[load]}",
             f"# Generated by scripts/power_ratio/report.py from {data['folder']}; do not edit", ""]

    lines.append("[run]")
    run = {"load": load, "bench_run": LOADS[load], "physical_run": meta["run"], "commit": meta["commit"],
           "netlists": meta["netlists"], "top_activity": meta["top_activity"], "parasitics": figures["parasitics"],
           "parasitics_files": meta["parasitics"], "corner": "typical",
           "window_ns": data["window"], "clock_period_ns": figures["activity"]["clock_period_ns"],
           "annotated_pct": data["annotated"],
           "register_clock_pins": int(figures["register_clock_pins"]),
           "register_clock_pins_full_rate": int(figures["register_clock_pins_full_rate"])}
    lines += [f"{key} = {toml_value(value)}" for key, value in run.items()]

    lines += ["", "# Dynamic power by OpenSTA's groups, with leakage apart. The clock network is the",
              "# tree's buffers and gates; registers include their own clock pins.", "[standard_cells]"]
    lines += [f"{key} = {toml_value(value)}" for key, value in data["cells"].items()]

    lines += ["", "# Estimate: the kit's SRAM views are typical-only. Each SRAM cycle is priced at",
              f"# {ENABLED_MW} mW enabled and {DISABLED_MW} mW disabled, and power_mw is the window's mean.", "[srams]"]
    lines += [f"{key} = {toml_value(value)}" for key, value in data["srams"].items()]
    for master, entry in data["by_master"].items():
        lines += ["", f"[srams.{master}]"]
        lines += [f"{key} = {toml_value(value)}" for key, value in entry.items()]

    lines += ["", "# Standard-cell power of each load over that of the full load", "[ratios]"]
    for name, limit in LIMITS_PCT.items():
        lines.append(f"{name}_to_full_pct = {toml_value(ratios[name])}")
        lines.append(f"{name}_limit_pct = {toml_value(limit)}")
    path.write_text("\n".join(lines) + "\n")


def write_excerpt(path, loads, ratios, meta):
    header = ("load", "bench run", "clock network", "registers", "combinational", "leakage",
              "cells", "SRAMs (estimate)", "ratio to full")
    rows = []
    for load, data in loads.items():
        cells = data["cells"]
        rows.append((load, f"``{LOADS[load]}``", f"{cells['clock_network_mw']:.2f}", f"{cells['registers_mw']:.2f}",
                     f"{cells['combinational_mw']:.2f}", f"{cells['leakage_mw']:.2f}", f"{cells['total_mw']:.2f}",
                     f"{data['srams']['power_mw']:.2f}",
                     "" if load == "full" else f"{ratios[load]:.1f}% (limit {LIMITS_PCT[load]:.0f}%)"))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    parasitics = {data["figures"]["parasitics"] for data in loads.values()}
    wires = "extracted parasitics" if parasitics == {"read"} else "no parasitics"
    text = [f".. Generated by scripts/power_ratio/report.py from the power reports of run {meta['run']}",
            f"   at commit {meta['commit']}; do not edit.", "",
            f"Power of run {meta['run']} (commit {meta['commit']}) in mW, at the typical corner, from each bench run's "
            f"gate-level activity, with {wires}. SRAM power counts enabled "
            f"cycles at {ENABLED_MW} mW and disabled ones at {DISABLED_MW} mW, and is an estimate.", "",
            rule, line(header), rule] + [line(row) for row in rows] + [rule]
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="LOAD=FOLDER, for each of full, quarter and idle")
    parser.add_argument("--out", required=True, help="folder of the reports")
    parser.add_argument("--name", required=True, help="the physical run that made the netlists")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--netlists", help="checksum file of the netlists")
    parser.add_argument("--parasitics", help="checksum file of the parasitics")
    args = parser.parse_args()

    folders = dict(item.split("=", 1) for item in args.run)
    if set(folders) != set(LOADS):
        print(f"FAIL  runs given for {', '.join(sorted(folders))}; need {', '.join(LOADS)}", file=sys.stderr)
        return 1
    try:
        loads = {load: read_load(load, folders[load]) for load in LOADS}
    except ReportError as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1

    # Checksum files hold md5sum lines, then the setting that went with them
    def stamp(path):
        files, settings = [], []
        for line in Path(path).read_text().splitlines() if path else []:
            words = line.split()
            if len(words) == 2 and len(words[0]) == 32:
                files.append(f"{words[1]} {words[0]}")
            elif words and words != ["none"]:
                settings.append(line.strip())
        return files, settings

    netlists, top_source = stamp(args.netlists)
    meta = {"run": args.name, "commit": args.commit, "netlists": netlists,
            "top_activity": top_source[0] if top_source else "netlist", "parasitics": stamp(args.parasitics)[0]}
    full = loads["full"]["cells"]["total_mw"]
    if full <= 0:
        print("FAIL  full: no standard-cell power", file=sys.stderr)
        return 1
    ratios = {load: 100.0 * loads[load]["cells"]["total_mw"] / full for load in LIMITS_PCT}

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for load, data in loads.items():
        write_report(out / f"{load}.rpt", load, data, ratios, meta)
    write_excerpt(out / "excerpt.rst", loads, ratios, meta)
    print(f"reports of {', '.join(LOADS)} and excerpt.rst written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
