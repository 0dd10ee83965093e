#!/usr/bin/env python3
"""Power by group, unit and clock part"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

import numpy

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
REGISTER_CELL = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
CLOCK_GATE = "sg13g2_slgcp_1"
CLOCK_PASS = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
STATEMENT = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
TIERS = ("north", "centre", "south")
WINDOWS = (
    ("nominal_idle", "Nominal, idle span"),
    ("nominal_correlation", "Nominal, correlation"),
    ("nominal_pursuit", "Nominal, pursuit"),
    ("nominal_frame", "Nominal, frame average"),
    ("peak_idle", "Peak, idle span"),
    ("peak_pursuit", "Peak window (pursuit)"),
)
GROUPS = ("registers", "logic", "clock", "sram", "leakage")
REPAIR_FAMILIES = ("rebuffer", "fanout", "load_slew", "max_cap", "remap", "eco", "input", "output")
SLACK_BANDS = ((None, 0.32), (0.32, 0.64), (0.64, 2.0), (2.0, None))


def log(message):
    print(f"breakdown: {message}", flush=True)


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def clean(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Cells with their master and pins, and the loads of every net"""
    cells = {}
    loads = defaultdict(list)
    for master, name, body in STATEMENT.findall(open(path).read()):
        name = clean(name)
        pins = {}
        for pin, text in PIN.findall(body.strip()):
            pins[pin] = [clean(net) for net in net_list(text)]
        cells[name] = (master, pins)
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                loads[net].append((name, pin))
    return cells, loads


def output_net(cells, name):
    master, pins = cells[name]
    for pin in ("X", "Y", "GCLK"):
        if pin in pins:
            return pins[pin][0]
    return None


def clock_part_of(name, master, parent):
    """Part of the clock network that a cell heads, or the part it inherits"""
    if name.startswith("clk_delay"):
        return "balance"
    if name.startswith("clk_entry") or name.startswith("clk_trunk"):
        return "root and trunk"
    # The tree's cell names end in a five-digit serial that the layout tool appends.
    for tier in TIERS:
        if name.startswith(f"clk_tap_{tier}"):
            return "tap " + name[:-5]
        if re.match(rf"clk_{tier}(_pad)?(_\d+)*\d{{5}}$", name):
            return f"branch {tier}"
    if master == CLOCK_GATE:
        return f"gate {name}"
    return parent


def trace_clock(cells, loads, port):
    """Every cell of a clock's tree with its part, and the part of every register and SRAM it clocks"""
    parts = {}
    sinks = {}
    depth = {}
    visit = [(port, "root and trunk", 0)]
    while visit:
        net, part, level = visit.pop()
        for name, pin in loads.get(net, ()):
            master, _ = cells[name]
            if REGISTER_CELL.match(master) or master.startswith("RM_"):
                if pin in ("CLK", "A_CLK", "A_BIST_CLK"):
                    sinks[name] = part
                    depth[name] = level
                continue
            if not (CLOCK_PASS.match(master) or (master == CLOCK_GATE and pin == "CLK")) or name in parts:
                continue
            own = clock_part_of(name, master, part)
            parts[name] = own
            depth[name] = level + 1
            # A delay cell stands above a gate or tap, so the cells below it keep the part above it.
            visit.append((output_net(cells, name), part if own == "balance" else own, level + 1))
    return parts, sinks, depth


def unit_of(name):
    name = re.sub(r"\$_\w+_$", "", name)
    if "." not in name:
        return "top"
    if name.startswith("u_lane_array.g_group"):
        return "u_lane_array, lanes" if ".g_lane[" in name else "u_lane_array, group feeds"
    if name.startswith("u_lane_array"):
        return "u_lane_array, control and replica"
    if name.startswith("u_pursuit_ctrl.g_slice"):
        return "u_pursuit_ctrl, slices"
    if name.startswith("u_pursuit_ctrl.u_list"):
        return "u_pursuit_ctrl, tap list"
    if name.startswith("u_pursuit_ctrl.u_peak"):
        return "u_pursuit_ctrl, peak compare"
    if name.startswith("u_pursuit_ctrl"):
        return "u_pursuit_ctrl, control and sidelobe"
    if name.startswith(("u_apb", "u_cdc", "u_irq", "u_core_reset")):
        return "APB, handshake and resets"
    return name.split(".")[0]


def assign_logic(cells, loads, fixed):
    """Unit of each unnamed cell, by the units of the cells it feeds, most first"""
    units = dict(fixed)
    drivers = {}
    for name, (_, pins) in cells.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = name
    pending = [name for name in cells if name not in units]
    for name in pending:
        if name in units:
            continue
        stack = [name]
        on_stack = {name}
        while stack:
            current = stack[-1]
            net = output_net(cells, current)
            waiting = [sink for sink, _ in loads.get(net, ()) if sink not in units and sink not in on_stack] \
                if net else []
            if waiting:
                stack.append(waiting[0])
                on_stack.add(waiting[0])
                continue
            votes = Counter(units[sink] for sink, _ in loads.get(net, ()) if sink in units) if net else Counter()
            units[current] = votes.most_common(1)[0][0] if votes else None
            stack.pop()
            on_stack.discard(current)

    # Give a cell that feeds only ports the unit of the cells that drive it
    for _ in range(8):
        for name in [name for name, unit in units.items() if unit is None]:
            votes = Counter(units.get(drivers.get(net)) for pin, nets in cells[name][1].items()
                            if pin not in OUTPUT_PINS for net in nets)
            votes.pop(None, None)
            if votes:
                units[name] = votes.most_common(1)[0][0]
    return {name: unit or "ports and unloaded" for name, unit in units.items()}


def read_slack(path):
    slack = {}
    for number, line in enumerate(open(path)):
        fields = line.split()
        if number == 0 or not fields:
            continue
        if len(fields) != 6:
            raise ValueError(f"{path}:{number + 1}: expected cell, master, pin, setup, hold and delay")
        name, master, _, setup, hold, delay = fields
        value = {"setup": float(setup) if setup not in ("INF", "") else 1e9,
                 "hold": float(hold) if hold not in ("INF", "") else 1e9,
                 "delay": float(delay) if delay != "-" else None}
        previous = slack.get(clean(name))
        if previous is None or value["setup"] < previous["setup"]:
            slack[clean(name)] = value
    return slack


def liberty_energy(path):
    """Mean internal energy of each cell's power tables, for the ratio of two sizes"""
    energy = {}
    text = open(path).read()
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = block.split(")")[0].strip('"')
        values = []
        for table_text in re.findall(r"(?:rise|fall)_power\s*\(\w+\)\s*\{.*?values\s*\((.*?)\);", block, re.S):
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table_text)]
            if numbers:
                values.append(sum(numbers) / len(numbers))
        if values:
            energy[name] = sum(values) / len(values)
    return energy


def hold_endpoint(cells, loads, name, holds):
    """Kind of pin at the end of a chain of hold buffers"""
    seen = set()
    while name not in seen:
        seen.add(name)
        sinks = loads.get(output_net(cells, name), ())
        chained = [sink for sink, _ in sinks if sink in holds]
        if len(sinks) == 1 and chained:
            name = chained[0]
            continue
        kinds = set()
        for sink, pin in sinks:
            master = cells[sink][0]
            if master.startswith("RM_"):
                kinds.add("SRAM input")
            elif REGISTER_CELL.match(master):
                kinds.add({"SCD": "scan input (SCD)", "D": "data input (D)"}.get(pin, "register " + pin))
            elif sink in holds:
                kinds.add("hold buffer")
            else:
                kinds.add("logic")
        return ", ".join(sorted(kinds)) or "nothing"
    return "loop"


def read_signoff(path):
    result = {}
    for number, line in enumerate(open(path)):
        fields = line.rstrip("\n").split("\t")
        if number == 0:
            continue
        if len(fields) != 6:
            raise ValueError(f"{path}:{number + 1}: expected instance, cell and four powers")
        result[clean(fields[0])] = (float(fields[2]) * 1e3, float(fields[3]) * 1e3, float(fields[4]) * 1e3)
    return result


def read_instances(path):
    result = {}
    for entry in json.load(open(path)):
        result[clean(entry["name"])] = (entry["internal"] * 1e3, entry["switching"] * 1e3, entry["leakage"] * 1e3)
    return result


def register_clock_energy(activity, power, window, seconds, registers):
    """Energy of a clock edge at a register that does not load, fitted over all registers"""
    rows, targets = [], []
    for name in registers:
        counts = activity.get(name, {}).get(window)
        if counts is None or name not in power:
            continue
        rows.append([counts[0] / seconds, counts[1] / seconds])
        targets.append(power[name][0] * 1e-3)
    fit, *_ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(targets), rcond=None)
    return fit[0], fit[1]


def table(out, title, header, rows):
    out.write(f".. list-table:: {title}\n   :header-rows: 1\n\n")
    for cells in [header] + rows:
        out.write("   * - " + "\n     - ".join(str(cell) for cell in cells) + "\n")
    out.write("\n")


def main():
    parser = argparse.ArgumentParser(description="Power by group, unit and clock part")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="power work folder with windows.txt and reports/")
    parser.add_argument("--activity", required=True, help="activity.json of power/activity.py")
    parser.add_argument("--slack-slow", required=True, help="power/breakdown.tcl output at slow")
    parser.add_argument("--slack-fast", required=True, help="power/breakdown.tcl output at fast")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty for the size ratios")
    parser.add_argument("--signoff-instances", help="instances.tsv of a sign-off power run of the peak workload")
    parser.add_argument("--signoff-report", help="report.json of that sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the netlist and trace both clocks
    cells, loads = read_netlist(args.netlist)
    log(f"{len(cells)} cells in {args.netlist}")
    clock_parts, clock_sinks, clock_depth = trace_clock(cells, loads, "clk")
    pclk_parts, pclk_sinks, _ = trace_clock(cells, loads, "pclk")
    for name in pclk_parts:
        clock_parts[name] = "pclk tree"
    for name in pclk_sinks:
        clock_sinks[name] = "pclk tree"
    log(f"{len(clock_parts)} clock cells, {len(clock_sinks)} clock sinks")
    sram_gates = {clock_sinks[name] for name, (master, _) in cells.items() if master.startswith("RM_")}
    for name, part in list(clock_parts.items()):
        if part in sram_gates:
            clock_parts[name] = "SRAM " + part
    for name, part in list(clock_sinks.items()):
        if part in sram_gates:
            clock_sinks[name] = "SRAM " + part

    leaf_cells = {name for name in clock_parts
                  if any(REGISTER_CELL.match(cells[sink][0]) or cells[sink][0].startswith("RM_")
                         for sink, _ in loads.get(output_net(cells, name), ()))}

    # Give every cell a group and a unit
    registers = [name for name, (master, _) in cells.items() if REGISTER_CELL.match(master)]
    srams = [name for name, (master, _) in cells.items() if master.startswith("RM_")]
    holds = {name for name in cells if re.match(r"hold\d+$", name)}
    group = {}
    fixed = {}
    for name, (master, _) in cells.items():
        if name in clock_parts:
            group[name], fixed[name] = "clock", "clock network"
        elif master.startswith("RM_"):
            group[name], fixed[name] = "sram", unit_of(name)
        elif REGISTER_CELL.match(master):
            group[name], fixed[name] = "registers", unit_of(name)
        elif master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            group[name], fixed[name] = "logic", "fill, decap, taps and antenna"
        elif master == CLOCK_GATE:
            group[name], fixed[name] = "clock", "clock network"
        else:
            group[name] = "logic"
            if name.startswith(("scan_en_port", "mbist_en_port", "test_mode_port")):
                fixed[name] = "test enables"
            elif name.startswith("u_"):
                fixed[name] = unit_of(name)
    units = assign_logic(cells, loads, fixed)
    log(f"{len(fixed)} cells named, {len(units) - len(fixed)} placed by their loads")

    # Sort the hold buffers by where they end, and find those whose slack covers their own delay
    slow, fast = read_slack(args.slack_slow), read_slack(args.slack_fast)
    hold_kind = {name: hold_endpoint(cells, loads, name, holds) for name in holds}
    spare_holds = set()
    for name in holds:
        corners = [corner.get(name) for corner in (slow, fast)]
        if all(value and value["delay"] is not None and value["hold"] - value["delay"] >= 0.06 for value in corners):
            spare_holds.add(name)
    log(f"{len(holds)} hold buffers, {len(spare_holds)} with hold slack of their own delay plus 0.06 ns at both corners")

    # Band the cells above the smallest size and the repair buffers by setup slack at slow
    energy = liberty_energy(args.liberty)
    sized = {}
    for name, (master, _) in cells.items():
        match = re.match(r"(sg13g2_\w+?)_(\d+)$", master)
        if not match or name in clock_parts or name in holds or group[name] != "logic":
            continue
        if int(match.group(2)) > 1 and f"{match.group(1)}_1" in energy and master in energy:
            sized[name] = 1 - energy[f"{match.group(1)}_1"] / energy[master]
    repair = {name for name in cells if name not in clock_parts and group[name] == "logic"
              and re.match(rf"({'|'.join(REPAIR_FAMILIES)})\d+$", name)}

    def band_of(name):
        value = slow.get(name, {"setup": 1e9})["setup"]
        for index, (low, high) in enumerate(SLACK_BANDS):
            if (low is None or value >= low) and (high is None or value < high):
                return index
        return len(SLACK_BANDS) - 1

    group_members = defaultdict(list)
    for name in registers:
        word = re.sub(r"\[\d+\]$", "", re.sub(r"\$_\w+_$", "", name))
        group_members[re.sub(r"\[\d+\]", "[*]", word)].append(name)

    windows = {}
    for line in open(f"{args.power}/windows.txt"):
        fields = line.split()
        if len(fields) == 4:
            windows[fields[0]] = (int(fields[3]) - int(fields[2])) * 1e-12
    activity = json.load(open(args.activity))
    results = {}
    # Add sign-off's own instance powers as a window of the peak workload's pursuit
    sources = [(label, title, f"{args.power}/reports/{label}.instances.json") for label, title in WINDOWS]
    if args.signoff_instances:
        figures = json.load(open(args.signoff_report))["checks"]["power"]["figures"]
        # Sign-off's window (8,800 ns) is within 50 ns of the pursuit, so the pursuit's edge counts stand for it.
        log(f"sign-off window {figures['workload_ns']['value']:.0f} ns against the pursuit's "
            f"{windows['peak_pursuit'] * 1e9:.0f} ns")
        windows["signoff_pursuit"] = windows["peak_pursuit"]
        signoff_total = figures["power_mw"]["value"]
        sources.append(("signoff_pursuit", "Sign-off power window", args.signoff_instances))
    for label, title, path in sources:
        power = read_signoff(path) if label.startswith("signoff") else read_instances(path)
        missing = [name for name in cells if name not in power]
        if missing:
            log(f"{len(missing)} cells missing from {path}, e.g. {missing[0]}")
            return 1
        physical = [name for name in power if name not in cells]
        workload, window = label.split("_")
        workload = "peak" if workload == "signoff" else workload
        seconds = windows[label]
        edge_energy, load_energy = register_clock_energy(
            activity[workload]["registers"], power, window, seconds, registers)

        # Sum by unit and group
        by_unit = defaultdict(lambda: dict.fromkeys(GROUPS, 0.0))
        for name in cells:
            internal, switching, leakage = power[name]
            by_unit[units[name]][group[name]] += internal + switching
            by_unit[units[name]]["leakage"] += leakage
        for name in physical:
            internal, switching, leakage = power[name]
            by_unit["fill, decap, taps and antenna"]["logic"] += internal + switching
            by_unit["fill, decap, taps and antenna"]["leakage"] += leakage
        if label.startswith("signoff"):
            total_tool = signoff_total
        else:
            total_tool = json.load(open(f"{args.power}/reports/{label}.json"))["Total"]["total"] * 1e3
        total_cells = sum(sum(values.values()) for values in by_unit.values())

        # Sum the clock network by part
        by_part = defaultdict(lambda: {"cells": 0, "mw": 0.0, "head_mw": 0.0, "registers": 0, "pins_mw": 0.0,
                                       "edges": 0, "levels": [99, 0], "leaf_cells": 0, "leaf_mw": 0.0})
        for name, part in clock_parts.items():
            by_part[part]["cells"] += 1
            by_part[part]["mw"] += sum(power[name])
            if part.endswith(name) or part.endswith(name[:-5]):
                by_part[part]["head_mw"] += sum(power[name])
            if name in leaf_cells:
                by_part[part]["leaf_cells"] += 1
                by_part[part]["leaf_mw"] += sum(power[name])
        register_counts = activity[workload]["registers"]
        for name in list(registers) + srams:
            part = clock_sinks.get(name, "unclocked")
            if name in clock_depth:
                levels = by_part[part]["levels"]
                levels[0], levels[1] = min(levels[0], clock_depth[name]), max(levels[1], clock_depth[name])
            if name in srams:
                continue
            edges = register_counts[name][window][0] if name in register_counts else 0
            by_part[part]["registers"] += 1
            by_part[part]["edges"] += edges
            by_part[part]["pins_mw"] += edge_energy * edges / seconds * 1e3
        hold_mw = sum(sum(power[name]) for name in holds)
        hold_by_kind = defaultdict(lambda: [0, 0.0, 0, 0.0])
        for name in holds:
            entry = hold_by_kind[hold_kind[name]]
            entry[0] += 1
            entry[1] += sum(power[name])
            if name in spare_holds:
                entry[2] += 1
                entry[3] += sum(power[name])
        bands = [{"sized": 0, "sized_mw": 0.0, "sized_saving_mw": 0.0, "repair": 0, "repair_mw": 0.0,
                  "repair_internal_mw": 0.0} for _ in SLACK_BANDS]
        for name, share in sized.items():
            band = bands[band_of(name)]
            band["sized"] += 1
            band["sized_mw"] += sum(power[name][:2])
            band["sized_saving_mw"] += power[name][0] * share
        for name in repair:
            band = bands[band_of(name)]
            band["repair"] += 1
            band["repair_mw"] += sum(power[name])
            band["repair_internal_mw"] += power[name][0]
        # Clock power that each idle register edge would save under a gate of its own
        # The saving of a register is its clock pin energy plus its share of its part's cells per edge.
        tree_energy = {part: values["mw"] * 1e-3 * seconds / values["edges"]
                       for part, values in by_part.items() if values["edges"]}
        gating = {}
        for register_group, entry in activity[workload]["groups"].items():
            values = entry["windows"][window]
            if not values["group_edges"]:
                continue
            share = max(0.0, 1 - values["group_load_edges"] / values["group_edges"])
            members = group_members.get(register_group, ())
            energy = sum(register_counts[name][window][0]
                         * (edge_energy + tree_energy.get(clock_sinks.get(name), 0.0)) for name in members)
            kinds = Counter(clock_sinks.get(name, "none").split()[0] for name in members)
            gating[register_group] = {"unit": entry["unit"], "flops": len(members), "share": share,
                                      "clock": kinds.most_common(1)[0][0],
                             "saving_mw": share * energy / seconds * 1e3}

        results[label] = {
            "title": title,
            "seconds": seconds,
            "total_tool_mw": total_tool,
            "total_cells_mw": total_cells,
            "register_edge_pj": edge_energy * 1e12,
            "register_load_pj": load_energy * 1e12,
            "units": by_unit,
            "clock_parts": by_part,
            "hold": {"cells": len(holds), "mw": hold_mw,
                     "by_master": Counter(cells[name][0] for name in holds),
                     "by_kind": hold_by_kind},
            "slack_bands": bands,
            "gating": gating,
        }
        log(f"{label}: {total_cells:.2f} mW over the cells against {total_tool:.2f} mW in the group report,"
            f" register clock edge {edge_energy * 1e12:.4f} pJ, load {load_energy * 1e12:.4f} pJ")

    json.dump({"cells": {"registers": len(registers), "srams": len(srams), "clock": len(clock_parts),
                         "hold": len(holds)}, "windows": results},
              open(f"{args.out}/breakdown.json", "w"), indent=1)
    write_tables(results, f"{args.out}/breakdown.rst")
    log(f"wrote {args.out}/breakdown.rst and breakdown.json")
    return 0


def part_order(part):
    order = ("root and trunk", "branch", "balance", "tap", "gate", "SRAM", "pclk")
    for index, prefix in enumerate(order):
        if part.startswith(prefix):
            return (index, part)
    return (len(order), part)


def write_tables(results, path):
    labels = [label for label, _ in WINDOWS] + [label for label in results if label.startswith("signoff")]
    with open(path, "w") as out:
        out.write("Power breakdown, generated by power/breakdown.py\n\n")

        # Groups and units, one table a window
        for label in labels:
            result = results[label]
            rows = []
            for unit, values in sorted(result["units"].items(), key=lambda item: -sum(item[1].values())):
                rows.append([unit] + [f"{values[group]:.2f}" for group in GROUPS] + [f"{sum(values.values()):.2f}"])
            sums = [sum(values[group] for values in result["units"].values()) for group in GROUPS]
            rows.append(["Total"] + [f"{value:.2f}" for value in sums] + [f"{sum(sums):.2f}"])
            table(out, f"{result['title']}, mW (group report {result['total_tool_mw']:.2f} mW)",
                  ["Unit", "Registers", "Logic", "Clock", "SRAM", "Leakage", "Total"], rows)

        # Clock parts in the idle span and the peak window
        for label in [label for label in ("nominal_idle", "peak_pursuit", "nominal_frame", "signoff_pursuit")
                      if label in results]:
            result = results[label]
            parts = result["clock_parts"]
            rows = []
            for part in sorted(parts, key=part_order):
                values = parts[part]
                per_edge = values["edges"] / values["registers"] if values["registers"] else 0
                levels = values["levels"]
                rows.append([part, values["cells"], f"{values['mw']:.3f}", f"{values['head_mw']:.3f}",
                             values["leaf_cells"], f"{values['leaf_mw']:.3f}",
                             f"{levels[0]}-{levels[1]}" if levels[1] else "-",
                             values["registers"], f"{per_edge:.0f}", f"{values['pins_mw']:.3f}"])
            table(out, f"Clock network by part, {result['title']} (register clock edge "
                       f"{result['register_edge_pj']:.4f} pJ)",
                  ["Part", "Cells", "Cells mW", "Head cell mW", "Leaf cells", "Leaf cells mW", "Sink levels",
                   "Registers", "Edges a register", "Register clock pins mW"], rows)

        # Hold buffers
        rows = [[results[label]["title"], results[label]["hold"]["cells"], f"{results[label]['hold']['mw']:.3f}"]
                for label in labels]
        table(out, "Hold buffers", ["Window", "Cells", "mW"], rows)
        for label in [label for label in ("nominal_frame", "peak_pursuit", "signoff_pursuit") if label in results]:
            kinds = results[label]["hold"]["by_kind"]
            rows = [[kind, values[0], f"{values[1]:.3f}", values[2], f"{values[3]:.3f}"]
                    for kind, values in sorted(kinds.items(), key=lambda item: -item[1][0])]
            table(out, f"Hold buffers by the pin they end at, {results[label]['title']}",
                  ["End of chain", "Cells", "mW", "Spare at both corners", "Spare mW"], rows)

        # Register groups that a gate of their own would stop, by the saving on the nominal frame
        frame, idle, peak = (results[label]["gating"] for label in ("nominal_frame", "nominal_idle", "peak_pursuit"))
        signoff = results["signoff_pursuit"]["gating"] if "signoff_pursuit" in results else {}
        rows = []
        for group in sorted(frame, key=lambda group: -frame[group]["saving_mw"]):
            if frame[group]["saving_mw"] < 0.05:
                continue
            row = [f"``{group}``", frame[group]["flops"], frame[group]["clock"]]
            for values in (idle.get(group), peak.get(group), frame[group]):
                row += [f"{values['share']:.0%}", f"{values['saving_mw']:.2f}"] if values else ["-", "0.00"]
            row.append(f"{signoff[group]['saving_mw']:.2f}" if group in signoff else "-")
            rows.append(row)
        table(out, "Register groups by the clock power that gating their idle edges saves (mW)",
              ["Group", "Flops", "Clock now", "Idle share, idle span", "Saving, idle span",
               "Idle share, peak window", "Saving, peak window", "Idle share, frame", "Saving, frame",
               "Saving, sign-off window"], rows)

        # The same by unit
        labels_gating = [label for label in ("nominal_idle", "peak_pursuit", "nominal_frame", "signoff_pursuit")
                         if label in results]
        by_unit = defaultdict(lambda: defaultdict(float))
        flops = defaultdict(int)
        for label in labels_gating:
            for values in results[label]["gating"].values():
                by_unit[values["unit"]][label] += values["saving_mw"]
        for values in frame.values():
            flops[values["unit"]] += values["flops"]
        rows = [[unit, flops[unit]] + [f"{by_unit[unit][label]:.2f}" for label in labels_gating]
                for unit in sorted(by_unit, key=lambda unit: -by_unit[unit]["nominal_frame"])]
        rows.append(["Total", sum(flops.values())]
                    + [f"{sum(by_unit[unit][label] for unit in by_unit):.2f}" for label in labels_gating])
        table(out, "Clock power that gating every idle register edge saves, by unit (mW)",
              ["Unit", "Flops clocked in the frame"] + [results[label]["title"] for label in labels_gating], rows)

        # Sizing and repair buffers by setup slack at slow
        for label in [label for label in ("nominal_frame", "peak_pursuit", "signoff_pursuit") if label in results]:
            rows = []
            for (low, high), band in zip(SLACK_BANDS, results[label]["slack_bands"]):
                name = f"{low if low is not None else 'below'} to {high if high is not None else 'above'} ns"
                rows.append([name, band["sized"], f"{band['sized_mw']:.3f}", f"{band['sized_saving_mw']:.3f}",
                             band["repair"], f"{band['repair_mw']:.3f}", f"{band['repair_internal_mw']:.3f}"])
            table(out, f"Cells above the smallest size and repair buffers by setup slack at slow, "
                       f"{results[label]['title']}",
                  ["Setup slack", "Cells above X1", "Their dynamic mW", "Saving at X1 (internal)",
                   "Repair buffers", "Their mW", "Their internal mW"], rows)


if __name__ == "__main__":
    sys.exit(main())
