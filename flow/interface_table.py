#!/usr/bin/env python3
# Interface timing table

import argparse
import json
import re
import sys
from pathlib import Path

INTERFACES = ["samples", "tap link", "sd_in", "sd_out", "APB", "irq", "mbist status"]
CORNERS = ["slow", "fast"]
VIEWS = ["slow", "typ", "fast"]
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r'^\s*values\s*\(\s*"\s*([-+0-9.eE]+)')


def read_liberty(path):
    """Timing arcs of every pin, each with the first entry of its tables."""
    pins = {}
    stack = []
    arc = None
    table = None
    for line in path.read_text().splitlines():
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            stack.append(kind)
            if kind == "pin":
                pin = pins.setdefault(name, {"direction": None, "arcs": []})
            elif kind == "timing" and stack[-2:-1] == ["pin"]:
                arc = {"related_pin": None, "timing_type": None, "sdf_cond": None, "tables": {}}
            elif arc is not None:
                table = kind
            continue
        if line.strip().startswith("}"):
            for _ in range(line.count("}")):
                kind = stack.pop() if stack else None
                if kind == "timing" and arc is not None:
                    pin["arcs"].append(arc)
                    arc = None
                elif arc is not None and kind == table:
                    table = None
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and stack and stack[-1] == "pin" and attribute.group(1) == "direction":
            pin["direction"] = attribute.group(2).strip()
        elif attribute and arc is not None and table is None and attribute.group(1) in arc:
            arc[attribute.group(1)] = attribute.group(2).strip()
        values = VALUES.match(line)
        if values and arc is not None and table is not None:
            arc["tables"][table] = float(values.group(1))
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    return pins


def port_timing(pin):
    """Setup and hold of an input, or the late and early clock-to-output of an output, with its clock."""
    found = {}
    for arc in pin["arcs"]:
        kind = arc["timing_type"]
        tables = arc["tables"]
        if kind in ("setup_rising", "hold_rising"):
            values = [tables[name] for name in ("rise_constraint", "fall_constraint") if name in tables]
            found[kind.split("_")[0]] = max(values)
            found["clock"] = arc["related_pin"]
        elif kind == "rising_edge":
            values = [tables[name] for name in ("cell_rise", "cell_fall") if name in tables]
            # Early times stand in the arcs with an sdf_cond, late times in those without.
            if arc["sdf_cond"] is None:
                found["late"] = max(values)
            else:
                found["early"] = min(values)
            found["clock"] = arc["related_pin"]
    return found


def rst_table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def ns(value):
    return "-" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description="Slack and hand-off Liberty timing of each interface")
    parser.add_argument("--measure", required=True, type=Path, help="folder of the port-register measure")
    parser.add_argument("--handoff", required=True, type=Path, help="hand-off folder with the Liberty views")
    parser.add_argument("--top", default="saluda")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    # Read the measure
    source = args.measure / "port_regs.json"
    if not source.exists():
        sys.exit(f"interface-table: no {source}, run the port-register measure first")
    measure = json.loads(source.read_text())
    ports = measure["ports"]
    members = {interface: sorted(port for port, entry in ports.items() if entry["interface"] == interface)
               for interface in INTERFACES}
    lines = [f"Interface timing of {measure['level']} at {measure['stage']}", ""]
    problems = []

    # Worst slack of each interface, over the modes measured
    rows = []
    for interface in INTERFACES:
        timed = [port for port in members[interface] if ports[port]["registers"]]
        if not timed:
            problems.append(f"interface {interface} has no port with registers")
            continue
        cells = []
        for check in ("setup", "hold"):
            for corner in CORNERS:
                keys = [key for key in measure["interfaces"][interface]["slack"]
                        if key.endswith(f"_{corner}_{check}")]
                values = [measure["interfaces"][interface]["slack"][key] for key in keys]
                values = [value for value in values if value is not None]
                if not values:
                    problems.append(f"interface {interface} has no {check} slack at {corner}")
                cells.append(ns(min(values)) if values else "-")
        rows.append([interface, len(members[interface])] + cells)
    modes = sorted({key.split("_")[0] for key in measure["sessions"]})
    lines += [f"Worst slack in ns over the modes {', '.join(modes)}", ""]
    lines += rst_table(rows, ["Interface", "Ports", "Setup slow", "Setup fast", "Hold slow", "Hold fast"])

    # Port timing of each hand-off view
    views = [view for view in VIEWS if (args.handoff / f"{args.top}_{view}.lib").exists()]
    if not views:
        problems.append(f"no Liberty view {args.top}_<view>.lib in {args.handoff}")
    for view in views:
        try:
            liberty = read_liberty(args.handoff / f"{args.top}_{view}.lib")
        except (ValueError, IndexError) as error:
            problems.append(f"{args.top}_{view}.lib not read: {error}")
            continue
        rows = []
        for interface in INTERFACES:
            found = {"setup": [], "hold": [], "late": [], "early": []}
            clocks = set()
            for port in members[interface]:
                if not ports[port]["registers"]:
                    continue
                if port not in liberty:
                    problems.append(f"{args.top}_{view}.lib has no pin {port}")
                    continue
                timing = port_timing(liberty[port])
                wanted = ("setup", "hold") if ports[port]["direction"] == "input" else ("late", "early")
                for key in wanted:
                    if key not in timing:
                        problems.append(f"{args.top}_{view}.lib has no {key} arc at {port}")
                        continue
                    found[key].append(timing[key])
                clocks.add(timing.get("clock") or "-")
            rows.append([interface, ",".join(sorted(clocks)),
                         ns(max(found["setup"], default=None)), ns(max(found["hold"], default=None)),
                         ns(max(found["late"], default=None)), ns(min(found["early"], default=None))])
        lines += ["", f"Hand-off Liberty {args.top}_{view}.lib, worst port of each interface in ns, at the tables' "
                  "first entry (no clock or data transition, least load)", ""]
        lines += rst_table(rows, ["Interface", "Clock", "Input setup", "Input hold", "Clock to output, late",
                                  "Clock to output, early"])

    lines += [""] + [f"FAIL {problem}" for problem in problems]
    lines.append("INTERFACE TABLE FAIL" if problems else "INTERFACE TABLE DONE")
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
