#!/usr/bin/env python3
# Port-register measure

import argparse
import json
import re
import statistics
import sys
from pathlib import Path

INTERFACES = [
    ("samples", "held", ["smp_i*", "smp_q*", "smp_valid"]),
    ("tap link", "held", ["tap_data*", "tap_valid", "tap_last", "tap_ready"]),
    ("sd_in", "held", ["sd_in*"]),
    ("sd_out", "held", ["sd_out*"]),
    ("APB", "held", ["apb_*"]),
    ("irq", "held", ["irq"]),
    ("mbist status", "held", ["mbist_done", "mbist_fail"]),
    ("test controls", "reported", ["scan_en", "test_mode", "mbist_en"]),
    ("scan", "reported", ["scan_in*", "scan_out*"]),
    ("resets", "reported", ["rst_n", "presetn"]),
    ("clocks", "clock", ["clk", "pclk"]),
]
MODES = ["func", "mbist", "shift"]
CORNERS = ["slow", "fast"]
CHECKS = ["setup", "hold"]
WORST_FEW = 3
FAILURES_SHOWN = 40

failures = []
far_registers = []


def fail(message):
    failures.append(message)


def pattern(text):
    """Glob with * and ? alone, so that bus subscripts match as written."""
    return re.compile(re.escape(text).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def classify(port):
    for name, kind, patterns in INTERFACES:
        if any(pattern(item).match(port) for item in patterns):
            return name, kind
    return None, None


def group_name(port):
    """A bus counts as one row of the reported tables."""
    return re.sub(r"\[\d+\]$", "", port)


def read_walk(path):
    ports = {}
    stage = None
    done = False
    if not path.exists():
        fail(f"no register file {path}")
        return stage, ports
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[:1] == ["stage"] and len(fields) == 2:
                stage = fields[1]
            elif fields[:1] == ["port"] and len(fields) == 5:
                ports[fields[1]] = {"direction": fields[2], "pin": (float(fields[3]), float(fields[4])),
                                    "registers": {}}
            elif fields[:1] == ["register"] and len(fields) == 9 and fields[1] in ports:
                _, port, register, master, x, y, distance, status, pins = fields
                ports[port]["registers"][register] = {
                    "master": master, "place": (float(x), float(y)), "distance": float(distance),
                    "placed": status == "placed", "pins": pins.split(","),
                }
            elif fields == ["done"]:
                done = True
            else:
                raise ValueError
        except ValueError:
            fail(f"{path.name} line {number} not understood: {line}")
    if not done:
        fail(f"{path.name} ends before its last line")
    return stage, ports


def read_timing(path, session):
    ports = {}
    registers = {}
    done = False
    if not path.exists():
        fail(f"no timing file {path}")
        return None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[:1] == ["session"] and len(fields) == 4:
                if "_".join(fields[1:3]) != session:
                    fail(f"{path.name} holds session {fields[1]}_{fields[2]}")
            elif fields[:1] == ["port"] and len(fields) == 4 and fields[2] in CHECKS:
                ports[(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
            elif fields[:1] == ["register"] and len(fields) == 5 and fields[3] in CHECKS:
                registers[(fields[1], fields[2], fields[3])] = float(fields[4])
            elif fields == ["done"]:
                done = True
            else:
                raise ValueError
        except ValueError:
            fail(f"{path.name} line {number} not understood: {line}")
    if not done:
        fail(f"{path.name} ends before its last line")
        return None
    return ports, registers


def read_exceptions(path):
    exceptions = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 2)
        if len(fields) < 3:
            fail(f"{path.name} line {number} needs a port, a register and a reason: {line}")
            continue
        exceptions.append({"port": fields[0], "match": pattern(fields[0]), "register": fields[1],
                           "reason": fields[2], "used": 0})
    return exceptions


def exception_for(exceptions, port, register):
    for item in exceptions:
        if item["match"].match(port) and item["register"] == register:
            item["used"] += 1
            return item
    return None


def slack_text(value):
    return "-" if value is None else f"{value:+.3f}"


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Distance and slack of the registers at each port")
    parser.add_argument("--dir", required=True, type=Path, help="folder of the sessions' files")
    parser.add_argument("--sessions", nargs="+", required=True, help="walk and the timing sessions, as mode_corner")
    parser.add_argument("--exceptions", required=True, type=Path)
    parser.add_argument("--limit", type=float, default=150.0, help="distance in um for a held register")
    parser.add_argument("--level", default="")
    args = parser.parse_args()

    # Refuse a session that did not finish
    for session in args.sessions:
        status = args.dir / f"{session}.status"
        if not status.exists() or status.read_text().strip() != "0":
            log = args.dir / f"{session}.log"
            lines = log.read_text().splitlines() if log.exists() else ["no log"]
            errors = [line for line in lines if re.search(r"error", line, re.IGNORECASE)] or lines[-2:]
            fail(f"session {session} did not finish, see {log}: " + " | ".join(errors[-3:]))
    timing_sessions = [session for session in args.sessions if session != "walk"]
    for session in timing_sessions:
        if session.count("_") != 1 or session.split("_")[0] not in MODES or session.split("_")[1] not in CORNERS:
            fail(f"session {session} is no mode and corner")
    if "walk" not in args.sessions:
        fail("the walk session is missing")

    # Read the walk, the timing and the exceptions
    stage, ports = read_walk(args.dir / "registers.txt")
    timing = {session: read_timing(args.dir / f"timing_{session}.txt", session) for session in timing_sessions}
    exceptions = read_exceptions(args.exceptions)
    if not ports:
        fail("the walk found no ports")

    # Leave out a session without its timing, which has failed already
    broken = [session for session, found in timing.items() if found is None]
    for session in broken:
        timing[session] = ({}, {})
    checked = [session for session in timing_sessions if session not in broken]
    print(f"port-regs: {len(ports)} ports at {stage}, sessions {' '.join(timing_sessions) or 'none'}", flush=True)

    def port_slack(session, port, check):
        return timing[session][0].get((port, check))

    def register_slack(session, port, register, check):
        return timing[session][1].get((port, register, check))

    # Judge every port
    rows = []
    unread = []
    listed = []
    classes = {}
    for port in sorted(ports):
        entry = ports[port]
        interface, kind = classify(port)
        classes[port] = (interface, kind)
        if interface is None:
            fail(f"port {port} belongs to no interface")
            continue
        for session in checked:
            for check in CHECKS:
                if (port, check) not in timing[session][0]:
                    fail(f"port {port} has no {check} line in session {session}")
        if kind == "clock":
            rows.append([interface, port, entry["direction"], "-", "-", "-", "clock"] + ["-"] * 2 * len(timing_sessions))
            continue
        if not entry["registers"]:
            item = exception_for(exceptions, port, "none")
            if item:
                unread.append((port, item["reason"]))
            elif kind == "held":
                fail(f"port {port} reaches no register")
            else:
                unread.append((port, "not listed"))
            rows.append([interface, port, entry["direction"], "-", "-", "-", "no register"]
                        + ["-"] * 2 * len(timing_sessions))
            continue
        for register, data in sorted(entry["registers"].items(), key=lambda item: -item[1]["distance"]):
            status = "reported"
            if not data["placed"]:
                fail(f"register {register} of {port} is not placed")
            if kind == "held":
                status = "within"
                item = exception_for(exceptions, port, register)
                if item:
                    status = "exception"
                    listed.append((port, register, data["distance"], item["reason"]))
                elif data["distance"] > args.limit:
                    status = "over"
                    far_registers.append(f"{interface} port {port}: register {register} at {data['distance']:.1f} um "
                                         f"from the pin, over {args.limit:.0f} um")
            slacks = [slack_text(register_slack(session, port, register, check))
                      for session in timing_sessions for check in CHECKS]
            rows.append([interface, port, entry["direction"], register, data["master"], f"{data['distance']:.1f}",
                         status] + slacks)

        # A held port with registers is timed in the functional mode at every corner.
        if kind == "held":
            for session in checked:
                if session.startswith("func_"):
                    for check in CHECKS:
                        if port_slack(session, port, check) is None:
                            fail(f"port {port} has no timed {check} path in session {session}")

    for item in exceptions if ports else []:
        if not item["used"]:
            fail(f"exception {item['port']} {item['register']} matches no port register")

    # Write every port and register
    header = ["interface", "port", "direction", "register", "master", "um", "status"] + [
        f"{session}_{check}" for session in timing_sessions for check in CHECKS]
    (args.dir / "port_regs.txt").write_text("\n".join(table(rows, header)) + "\n")

    # Summarize the held interfaces
    wires = "extracted wires and the built clock tree" if stage == "10_final" else "placement estimates, ideal clocks"
    report = [f"Port registers of {args.level} at {stage}, slack on {wires}", ""]
    summary = {"level": args.level, "stage": stage, "limit": args.limit, "sessions": timing_sessions,
               "interfaces": {}, "ports": {}}
    distance_rows = []
    slack_rows = []
    for interface, kind, _ in INTERFACES:
        members = [port for port in sorted(ports) if classes.get(port, (None,))[0] == interface]
        if kind != "held":
            continue
        distances = [data["distance"] for port in members for data in ports[port]["registers"].values()]
        registers = {register for port in members for register in ports[port]["registers"]}
        over = sum(1 for row in rows if row[0] == interface and row[6] == "over")
        record = {"ports": len(members), "registers": len(registers),
                  "median_um": statistics.median(distances) if distances else None,
                  "max_um": max(distances) if distances else None, "over": over, "slack": {}}
        distance_rows.append([interface, len(members), len(registers),
                              f"{record['median_um']:.1f}" if distances else "-",
                              f"{record['max_um']:.1f}" if distances else "-", over])
        for mode in MODES:
            cells = []
            present = False
            for check in CHECKS:
                for corner in CORNERS:
                    session = f"{mode}_{corner}"
                    if session not in timing:
                        cells.append("-")
                        continue
                    present = True
                    value = worst(port_slack(session, port, check) for port in members)
                    record["slack"][f"{session}_{check}"] = value
                    cells.append(slack_text(value))
            if present:
                slack_rows.append([interface, mode] + cells)
        summary["interfaces"][interface] = record
    report += [f"Held registers, limit {args.limit:.0f} um from the pin centre", ""]
    report += table(distance_rows, ["interface", "ports", "registers", "median um", "max um", "over"])
    if slack_rows:
        report += ["", "Worst slack of the held ports, ns", ""]
        report += table(slack_rows, ["interface", "mode", "setup slow", "setup fast", "hold slow", "hold fast"])

    # Summarize the reported ports, a bus as one row
    groups = {}
    order = [name for name, _, _ in INTERFACES]
    for port in sorted(ports, key=lambda port: (order.index(classes[port][0]) if classes.get(port, (None,))[0] else 0, port)):
        interface, kind = classes.get(port, (None, None))
        if kind == "reported":
            groups.setdefault((interface, group_name(port)), []).append(port)
    reported_rows = []
    reported_slack = []
    worst_lines = []
    for (interface, group), members in groups.items():
        pairs = [(data["distance"], port, register) for port in members
                 for register, data in ports[port]["registers"].items()]
        if not pairs:
            continue
        distances = [pair[0] for pair in pairs]
        reported_rows.append([interface, group, len(members), len(pairs), f"{statistics.median(distances):.1f}",
                              f"{max(distances):.1f}"])
        for distance, port, register in sorted(pairs, reverse=True)[:WORST_FEW]:
            worst_lines.append(f"  {port:12s} {distance:8.1f} um  {register}")
        for mode in MODES:
            cells = []
            for check in CHECKS:
                for corner in CORNERS:
                    session = f"{mode}_{corner}"
                    cells.append(slack_text(worst(port_slack(session, port, check) for port in members))
                                 if session in timing else "-")
            if any(f"{mode}_{corner}" in timing for corner in CORNERS):
                reported_slack.append([group, mode] + cells)
        summary["interfaces"][group] = {"ports": len(members), "registers": len(pairs),
                                        "median_um": statistics.median(distances), "max_um": max(distances)}
    report += ["", "Reported ports, not held", ""]
    report += table(reported_rows, ["interface", "group", "ports", "registers", "median um", "max um"])
    report += ["", f"Farthest {WORST_FEW} registers of each"] + worst_lines
    if reported_slack:
        report += ["", "Worst slack of the reported ports, ns (- where nothing is timed)", ""]
        report += table(reported_slack, ["group", "mode", "setup slow", "setup fast", "hold slow", "hold fast"])

    # List clocks, unread ports and exceptions
    clocks = [port for port in sorted(ports) if classes.get(port, (None, None))[1] == "clock"]
    report += ["", "Clocks, not measured: " + ", ".join(clocks)]
    report += ["", "Ports that reach no register"]
    report += [f"  {port:12s} {reason}" for port, reason in unread] or ["  none"]
    report += ["", "Exceptions"]
    for port, register, distance, reason in listed:
        slacks = []
        for check in CHECKS:
            values = [(register_slack(session, port, register, check), session) for session in timing_sessions]
            values = [item for item in values if item[0] is not None]
            if values:
                value, session = min(values)
                slacks.append(f"{check} {value:+.3f} ns ({session})")
        report.append(f"  {port} {register} {distance:.1f} um, {', '.join(slacks) or 'not timed'}: {reason}")
    if not listed:
        report.append("  none")

    # Keep the figures for the interface table
    for port, entry in ports.items():
        summary["ports"][port] = {
            "interface": classes.get(port, (None,))[0], "direction": entry["direction"],
            "registers": len(entry["registers"]),
            "max_um": max((data["distance"] for data in entry["registers"].values()), default=None),
            "slack": {f"{session}_{check}": port_slack(session, port, check)
                      for session in timing_sessions for check in CHECKS},
        }
    # List the registers over the limit after the other failures, which are fewer
    failures.extend(far_registers)
    summary["failures"] = failures
    (args.dir / "port_regs.json").write_text(json.dumps(summary, indent=1) + "\n")

    verdict = "PORT REGISTERS FAIL" if failures else "PORT REGISTERS PASS"
    report += [""] + [f"FAIL {message}" for message in failures] + [verdict]
    (args.dir / "summary.rpt").write_text("\n".join(report) + "\n")
    shown = report
    if len(failures) > FAILURES_SHOWN:
        cut = len(report) - 1 - len(failures) + FAILURES_SHOWN
        shown = report[:cut] + [f"... {len(failures) - FAILURES_SHOWN} more in {args.dir / 'summary.rpt'}", verdict]
    print("\n".join(shown))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
