#!/usr/bin/env python3
"""Register load activity"""

import argparse
import bisect
import json
import re
import sys
import time
from collections import defaultdict

REGISTER_CELL = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
GATE_CELL = "sg13g2_slgcp_1"
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[\w$\[\]]+)\s*\(", re.M)
SEGMENTS = ("correlation", "gap", "pursuit", "idle")
WINDOWS = {
    "correlation": ("correlation",),
    "pursuit": ("pursuit",),
    "idle": ("idle",),
    "frame": SEGMENTS,
}


def log(message):
    print(f"activity: {message}", flush=True)


def read_cells(netlist):
    registers, gates = set(), set()
    for cell, name in INSTANCE.findall(open(netlist).read()):
        name = name.lstrip("\\")
        if REGISTER_CELL.match(cell):
            registers.add(name)
        elif cell == GATE_CELL:
            gates.add(name)
    return registers, gates


def register_name(instance):
    return re.sub(r"\$_\w+_$", "", instance)


def word_of(instance):
    """Register name without its bit"""
    return re.sub(r"\[\d+\]$", "", register_name(instance))


def group_of(word):
    """Register name with the generate indices folded"""
    return re.sub(r"\[\d+\]", "[*]", word)


def unit_of(instance):
    name = register_name(instance)
    if "." not in name:
        return "top"
    if name.startswith("u_lane_array.g_group"):
        return "u_lane_array (lanes)" if ".g_lane[" in name else "u_lane_array (group feeds)"
    if name.startswith("u_pursuit_ctrl.g_slice"):
        return "u_pursuit_ctrl (slices)"
    if name.startswith("u_pursuit_ctrl.u_list"):
        return "u_pursuit_ctrl (tap list)"
    if name.startswith("u_pursuit_ctrl.u_peak"):
        return "u_pursuit_ctrl (peak compare)"
    if name.startswith("u_pursuit_ctrl"):
        return "u_pursuit_ctrl (control, sidelobe)"
    if name.startswith("u_lane_array"):
        return "u_lane_array (control, replica)"
    return name.split(".")[0]


def read_header(vcd, registers, gates):
    """Identifier codes of each register's CLK and Q and each gate's CLK and GCLK"""
    depth = 0
    scope = None
    wanted = {}
    for line in vcd:
        if line.startswith("$enddefinitions"):
            break
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            depth += 1
            scope = fields[2] if depth == 3 else None
        elif fields[0] == "$upscope":
            depth -= 1
            scope = None
        elif fields[0] == "$var" and scope is not None:
            if scope in registers and fields[4] in ("CLK", "Q"):
                wanted.setdefault(scope, {})[fields[4]] = fields[3]
            elif scope in gates and fields[4] in ("CLK", "GCLK"):
                wanted.setdefault(scope, {})[fields[4]] = fields[3]
    return wanted


def count(path, registers, gates, bounds):
    """Rising clock edges and Q changes per segment, and the edges on which a register word loads"""
    vcd = open(path, errors="replace")
    wanted = read_header(vcd, registers, gates)
    missing = [name for name in registers if set(wanted.get(name, {})) != {"CLK", "Q"}]
    if missing:
        raise ValueError(f"{len(missing)} registers have no CLK or Q in {path}, e.g. {missing[0]}")
    clocks = {wanted[name]["CLK"] for name in wanted}
    clocks |= {wanted[name]["GCLK"] for name in gates if name in wanted}
    q_group = {}
    groups = {}
    for name in registers:
        group = groups.setdefault(word_of(name), len(groups))
        q_group[wanted[name]["Q"]] = group
    segments = len(bounds) - 1
    rises = {code: [0] * segments for code in clocks}
    changes = {code: [0] * segments for code in q_group}
    group_loads = [[0] * segments for _ in groups]
    value = {}
    segment = -1
    touched = set()

    def close_step():
        if segment >= 0:
            for group in touched:
                group_loads[group][segment] += 1
        touched.clear()

    lines = 0
    started = time.time()
    for line in vcd:
        lines += 1
        head = line[0]
        if head == "#":
            close_step()
            now = int(line[1:])
            segment = bisect.bisect_right(bounds, now) - 1
            if segment >= segments:
                segment = -1
            continue
        if head not in "01xz" or segment < 0:
            continue
        code = line[1:].rstrip("\n")
        if code in q_group:
            old = value.get(code)
            value[code] = head
            if old is not None and old != head and head in "01" and old in "01":
                changes[code][segment] += 1
                touched.add(q_group[code])
        elif code in rises:
            old = value.get(code)
            value[code] = head
            if head == "1" and old == "0":
                rises[code][segment] += 1
        if lines % 50_000_000 == 0:
            log(f"{path}: {lines // 1_000_000}M lines in {time.time() - started:.0f} s")
    close_step()
    return wanted, rises, changes, groups, group_loads


def main():
    parser = argparse.ArgumentParser(description="Clock edges against loads of every register")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--windows", required=True, help="windows.txt of the power work folder")
    parser.add_argument("--workloads", nargs="+", default=["nominal", "peak"])
    parser.add_argument("--table", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    registers, gates = read_cells(args.netlist)
    log(f"{len(registers)} registers and {len(gates)} clock gates in {args.netlist}")
    windows = {}
    for line in open(args.windows):
        fields = line.split()
        if len(fields) == 4:
            windows[fields[0]] = (fields[1], int(fields[2]), int(fields[3]))

    results = {}
    for workload in args.workloads:
        try:
            dump, corr_start, corr_end = windows[f"{workload}_correlation"]
            _, purs_start, purs_end = windows[f"{workload}_pursuit"]
            _, _, next_start = windows[f"{workload}_frame"]
        except KeyError as error:
            log(f"no window {error} in {args.windows}")
            return 1
        bounds = [corr_start, corr_end, purs_start, purs_end, next_start]
        log(f"{workload}: reading {dump}")
        started = time.time()
        wanted, rises, changes, groups, group_loads = count(dump, registers, gates, bounds)
        log(f"{workload}: read in {time.time() - started:.0f} s")
        results[workload] = summarize(registers, gates, wanted, rises, changes, groups, group_loads)

    json.dump(results, open(args.json, "w"), indent=1)
    write_table(results, args.table, args.netlist, args.windows)
    log(f"wrote {args.table} and {args.json}")
    return 0


def summarize(registers, gates, wanted, rises, changes, groups, group_loads):
    def pick(counts, window):
        return sum(counts[SEGMENTS.index(segment)] for segment in WINDOWS[window])

    by_unit = defaultdict(lambda: defaultdict(lambda: [0, 0, 0]))
    by_group = defaultdict(lambda: defaultdict(lambda: [0, 0, 0, 0, 0]))
    word_edges = defaultdict(lambda: defaultdict(int))
    clocked = defaultdict(lambda: defaultdict(int))
    group_unit = {}
    for name in registers:
        clock, q = wanted[name]["CLK"], wanted[name]["Q"]
        unit = unit_of(name)
        word = word_of(name)
        group = group_of(word)
        group_unit[group] = unit
        for window in WINDOWS:
            edges = pick(rises[clock], window)
            loads = pick(changes[q], window)
            by_unit[unit][window][0] += 1
            by_unit[unit][window][1] += edges
            by_unit[unit][window][2] += loads
            entry = by_group[group][window]
            entry[0] += 1
            entry[1] += edges
            entry[2] += loads
            word_edges[word][window] = max(word_edges[word][window], edges)
            if edges:
                clocked[unit][window] += 1
    # A word's edges are those of its busiest bit, and a folded group adds up its words
    for word, index in groups.items():
        for window in WINDOWS:
            entry = by_group[group_of(word)][window]
            entry[3] += word_edges[word][window]
            entry[4] += pick(group_loads[index], window)
    group_summary = {}
    for group, per_window in by_group.items():
        group_summary[group] = {
            "unit": group_unit[group],
            "windows": {window: {
                "flops": values[0], "edges": values[1], "bit_changes": values[2],
                "group_edges": values[3], "group_load_edges": values[4]}
                for window, values in per_window.items()},
        }
    gate_summary = {}
    for name in sorted(gates):
        if name not in wanted or "GCLK" not in wanted[name]:
            continue
        gate_summary[name] = {window: {"clk_edges": pick(rises[wanted[name]["CLK"]], window),
                                       "gclk_edges": pick(rises[wanted[name]["GCLK"]], window)}
                              for window in WINDOWS}
    register_counts = {name: {window: [pick(rises[wanted[name]["CLK"]], window), pick(changes[wanted[name]["Q"]], window)]
                              for window in WINDOWS} for name in registers}
    return {
        "registers": register_counts,
        "units": {unit: {window: {"flops": values[0], "edges": values[1], "bit_changes": values[2],
                                  "clocked_flops": clocked[unit][window]}
                         for window, values in per_window.items()}
                  for unit, per_window in by_unit.items()},
        "groups": group_summary,
        "gates": gate_summary,
    }


def write_table(results, path, netlist, windows):
    with open(path, "w") as out:
        out.write("Register load activity, generated by power/activity.py\n")
        out.write(f"netlist {netlist}\nwindows {windows}\n")
        out.write("Counted from the gate-level activity dump: rising edges on each flop's CLK pin against\n"
                  "changes of its Q. An edge without a Q change is an idle edge, so the idle share is a\n"
                  "lower bound on edges with the enable low (a load of an equal value counts as idle).\n"
                  "edges/flop is the mean number of clock edges a flop receives in the window.\n"
                  "The idle share of a group is that of its words' clock edges on which no bit of the word\n"
                  "changes, a word being a register without its bit index (one per generate instance).\n")
        for workload, result in results.items():
            for window in ("idle", "correlation", "pursuit", "frame"):
                out.write(f"\n== {workload} {window} ==\n")
                out.write(f"{'unit':<36} {'flops':>6} {'clocked':>7} {'edges/flop':>10} {'idle bit-edges':>14}\n")
                for unit, per_window in sorted(results[workload]["units"].items(),
                                               key=lambda item: -item[1][window]["flops"]):
                    values = per_window[window]
                    flops, edges, changes = values["flops"], values["edges"], values["bit_changes"]
                    idle = f"{1 - changes / edges:.1%}" if edges else "-"
                    out.write(f"{unit:<36} {flops:>6} {values['clocked_flops']:>7} {edges / flops:>10.0f} "
                              f"{idle:>14}\n")
            out.write(f"\n== {workload}: register groups of 8 flops or more (idle span, pursuit, frame) ==\n")
            out.write(f"{'group':<64} {'flops':>5} {'idle: edges':>11} {'loads':>6} {'idle%':>6} "
                      f"{'bit idle%':>9} {'pursuit: edges':>14} {'loads':>6} {'idle%':>6}  "
                      f"{'frame: edges':>12} {'loads':>6} {'idle%':>6}\n")
            rows = sorted(results[workload]["groups"].items(), key=lambda item: item[0])
            for group, entry in rows:
                idle = entry["windows"]["idle"]
                if idle["flops"] < 8:
                    continue
                line = f"{group:<64} {idle['flops']:>5}"
                for window in ("idle", "pursuit", "frame"):
                    values = entry["windows"][window]
                    edges, loads = values["group_edges"], values["group_load_edges"]
                    share = f"{1 - loads / edges:.1%}" if edges else "-"
                    line += f" {edges:>11} {loads:>6} {share:>6}"
                    if window == "idle":
                        bit_share = f"{1 - values['bit_changes'] / values['edges']:.1%}" if values["edges"] else "-"
                        line += f" {bit_share:>9}"
                    line += " "
                out.write(line.rstrip() + "\n")
            out.write(f"\n== {workload}: clock gates, edges in and out ==\n")
            for gate, per_window in results[workload]["gates"].items():
                out.write(f"{gate:<64} " + " ".join(
                    f"{window} {values['gclk_edges']}/{values['clk_edges']}"
                    for window, values in per_window.items()) + "\n")


if __name__ == "__main__":
    sys.exit(main())
