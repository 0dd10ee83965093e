#!/usr/bin/env python3
"""Workload power table"""

import argparse
import json
import sys

PHASES = ("correlation", "pursuit", "frame")
WORKLOADS = ("nominal", "peak")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro")


def read_windows(path):
    windows = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: expected label, dump, begin and end")
        label, _, begin, end = fields
        windows[label] = (int(begin) / 1000.0, int(end) / 1000.0)
    return windows


def read_report(path):
    report = json.load(open(path))
    return {group: report[group]["total"] * 1e3 for group in GROUPS + ("Total",)}, report["Total"]


def main():
    parser = argparse.ArgumentParser(description="Tabulate the power of each workload window")
    parser.add_argument("--windows", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        windows = read_windows(args.windows)
        results = {}
        for label, (begin, end) in windows.items():
            groups, total = read_report(f"{args.reports}/{label}.json")
            annotation = open(f"{args.reports}/{label}.annotation").read().split()
            counts = dict(zip(annotation[0::2], (int(value) for value in annotation[1::2])))
            results[label] = {
                "begin_ns": begin,
                "end_ns": end,
                "cycles": round((end - begin) / args.period_ns),
                "total_mw": groups["Total"],
                "groups_mw": {group: groups[group] for group in GROUPS},
                "leakage_mw": total["leakage"] * 1e3,
                "annotated_pins": counts.get("vcd", 0),
                "unannotated_pins": counts.get("unannotated", 0),
            }
    except (OSError, ValueError, KeyError) as error:
        print(f"power: {error}")
        return 1

    # Peak against nominal, phase by phase
    missing = [f"{workload}_{phase}" for workload in WORKLOADS for phase in PHASES
               if f"{workload}_{phase}" not in results]
    if missing:
        print(f"power: no report for {', '.join(missing)}")
        return 1
    rows = []
    for phase in PHASES:
        nominal = results[f"nominal_{phase}"]
        peak = results[f"peak_{phase}"]
        rows.append((phase, nominal["cycles"], nominal["total_mw"], peak["cycles"], peak["total_mw"],
                     peak["total_mw"] / nominal["total_mw"]))
    peak_label = max((f"peak_{phase}" for phase in PHASES[:2]), key=lambda label: results[label]["total_mw"])
    summary = {
        "period_ns": args.period_ns,
        "corner": "typ_1p20V_25C",
        "windows": results,
        "peak_window": peak_label,
        "peak_mw": results[peak_label]["total_mw"],
        "nominal_frame_mw": results["nominal_frame"]["total_mw"],
        "ratio": {phase: row[5] for phase, row in zip(PHASES, rows)},
        "peak_over_nominal_frame": results[peak_label]["total_mw"] / results["nominal_frame"]["total_mw"],
    }
    json.dump(summary, open(args.json, "w"), indent=2)

    # Print the table
    print(f"{'window':<12} {'nominal cycles':>14} {'nominal mW':>10} {'peak cycles':>11} {'peak mW':>8} {'ratio':>6}")
    for phase, nominal_cycles, nominal_mw, peak_cycles, peak_mw, ratio in rows:
        print(f"{phase:<12} {nominal_cycles:>14} {nominal_mw:>10.2f} {peak_cycles:>11} {peak_mw:>8.2f} {ratio:>6.2f}")
    print(f"peak workload: {summary['peak_mw']:.2f} mW in {peak_label}, "
          f"{summary['peak_over_nominal_frame']:.2f} times the nominal frame")
    print(f"{'window':<20} " + " ".join(f"{group:>13}" for group in GROUPS) + f" {'pins':>8} {'unannotated':>11}")
    for label, result in results.items():
        print(f"{label:<20} " + " ".join(f"{result['groups_mw'][group]:>13.3f}" for group in GROUPS)
              + f" {result['annotated_pins']:>8} {result['unannotated_pins']:>11}")

    # Write the same as a reStructuredText table
    with open(args.table, "w") as out:
        out.write(".. list-table:: Power at the typical corner (mW)\n   :header-rows: 1\n\n")
        for cells in (("Window", "Nominal cycles", "Nominal", "Peak cycles", "Peak", "Peak / nominal"),) + tuple(
                (phase.capitalize(), str(row[1]), f"{row[2]:.2f}", str(row[3]), f"{row[4]:.2f}", f"{row[5]:.2f}")
                for phase, row in zip(PHASES, rows)):
            out.write("   * - " + "\n     - ".join(cells) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
