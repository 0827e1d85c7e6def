#!/usr/bin/env python3
"""Completeness and limits of the three power reports."""

import argparse
import sys
import tomllib
from pathlib import Path

LOADS = ("full", "quarter", "idle")
SECTIONS = {
    "run": ("load", "bench_run", "physical_run", "commit", "netlists", "top_activity", "parasitics", "corner", "window_ns",
            "clock_period_ns", "annotated_pct"),
    "standard_cells": ("clock_network_mw", "registers_mw", "combinational_mw", "leakage_mw", "total_mw"),
    "srams": ("estimate", "instances", "clock_cycles", "enabled_cycles", "disabled_cycles", "enabled_mw",
              "disabled_mw", "power_mw", "count"),
    "ratios": ("idle_to_full_pct", "idle_limit_pct", "quarter_to_full_pct", "quarter_limit_pct"),
}
LIMITS_PCT = {"idle": 15.0, "quarter": 40.0}
PRICES_MW = (3.0, 0.15)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder with full.rpt, quarter.rpt and idle.rpt")
    parser.add_argument("--srams", type=int, default=32)
    parser.add_argument("--min-annotated", type=float, default=95.0)
    args = parser.parse_args()

    results = []

    def verdict(passed, text):
        results.append(passed)
        print(("PASS  " if passed else "FAIL  ") + text)

    def close(first, second, tolerance=1e-3):
        return abs(first - second) <= tolerance * max(abs(first), abs(second), 1e-6)

    # Every report readable, with every section and key
    reports = {}
    for load in LOADS:
        path = Path(args.reports) / f"{load}.rpt"
        try:
            report = tomllib.loads(path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            verdict(False, f"{load}: {error}")
            continue
        missing = [f"[{section}]" for section in SECTIONS if section not in report]
        missing += [f"{section}.{key}" for section, keys in SECTIONS.items() if section in report
                    for key in keys if key not in report[section]]
        verdict(not missing, f"{load}: {path.name} has every section and figure"
                + (f"; missing {', '.join(missing)}" if missing else ""))
        if not missing:
            reports[load] = report
    if len(reports) != len(LOADS):
        print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
        return 1

    # Each load on its own
    for load, report in reports.items():
        run, cells, srams = report["run"], report["standard_cells"], report["srams"]
        verdict(run["load"] == load, f"{load}: report of load {run['load']}")
        verdict(run["top_activity"] == "netlist", f"{load}: top activity from its {run['top_activity']}, the netlist needed")
        verdict(run["parasitics"] == "read", f"{load}: parasitics {run['parasitics']}, extracted ones needed")
        lowest = min(run["annotated_pct"].values(), default=0.0)
        verdict(lowest >= args.min_annotated, f"{load}: pins with simulated activity at least {lowest:.1f}% by level, "
                f"{args.min_annotated:g}% needed")
        parts = cells["clock_network_mw"] + cells["registers_mw"] + cells["combinational_mw"] + cells["leakage_mw"]
        verdict(close(parts, cells["total_mw"]) and cells["total_mw"] > 0,
                f"{load}: standard cells {cells['total_mw']:.3f} mW, parts adding to {parts:.3f} mW")

        expected = srams["instances"] * srams["clock_cycles"]
        priced = (PRICES_MW[0] * srams["enabled_cycles"] + PRICES_MW[1] * srams["disabled_cycles"]) / srams["clock_cycles"]
        verdict(srams["instances"] == args.srams and srams["enabled_cycles"] + srams["disabled_cycles"] == expected,
                f"{load}: {srams['instances']} SRAMs over {srams['clock_cycles']} cycles, {srams['enabled_cycles']} enabled "
                f"and {srams['disabled_cycles']} disabled SRAM cycles ({args.srams} SRAMs expected)")
        verdict(srams["estimate"] is True and (srams["enabled_mw"], srams["disabled_mw"]) == PRICES_MW
                and close(priced, srams["power_mw"]),
                f"{load}: SRAM power {srams['power_mw']:.3f} mW at {srams['enabled_mw']} and "
                f"{srams['disabled_mw']} mW a cycle, marked as an estimate")
    idle = reports["idle"]["srams"]
    verdict(idle["enabled_cycles"] == 0, f"idle: {idle['enabled_cycles']} enabled SRAM cycles, none allowed")

    # Ratios, the same in every report and within their limits
    full = reports["full"]["standard_cells"]["total_mw"]
    for name, limit in LIMITS_PCT.items():
        ratio = 100.0 * reports[name]["standard_cells"]["total_mw"] / full
        stated = [report["ratios"][f"{name}_to_full_pct"] for report in reports.values()]
        verdict(all(abs(value - ratio) < 0.01 for value in stated)
                and all(report["ratios"][f"{name}_limit_pct"] == limit for report in reports.values()),
                f"{name}: every report gives the ratio {ratio:.2f}% and the limit {limit:g}%")
        verdict(ratio <= limit, f"{name}: standard-cell power {ratio:.1f}% of full load, at most {limit:g}%")

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
