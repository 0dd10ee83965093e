#!/usr/bin/env python3
"""Register gate table"""
import argparse
import re
import sys

GATE = re.compile(r"^cts: gate (\S+) registers (\d+) box (\S+) (\S+) (\S+) (\S+) spread (\S+) copies (\d+)$")
PART = re.compile(r"^cts:   part (\S+) registers (\d+) box (\S+) (\S+) (\S+) (\S+) at (\S+) (\S+)$")


def read_log(path):
    gates = {}
    current = None
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = GATE.match(line)
            if match:
                name = match.group(1)
                gates[name]["registers"] = int(match.group(2))
                gates[name]["box"] = tuple(float(v) for v in match.group(3, 4, 5, 6))
                gates[name]["spread"] = float(match.group(7))
                gates[name]["copies"] = int(match.group(8))
                current = None
                continue
            match = PART.match(line)
            if match:
                name = match.group(1)
                gate = re.sub(r"_clone\d+$", "", name)
                gates.setdefault(gate, {"parts": []})["parts"].append(
                    (int(match.group(2)), float(match.group(7)), float(match.group(8))))
    missing = [name for name, gate in gates.items() if "box" not in gate]
    if not gates or missing:
        sys.exit(f"gate_table: {path}: no gate lines, or parts without their gate: {missing[:3]}")
    return gates


def describe(gate):
    x0, y0, x1, y1 = gate["box"]
    box = f"{x0:.0f}-{x1:.0f} x {y0:.0f}-{y1:.0f}"
    if gate["copies"] == 0:
        return box, "none"
    parts = "; ".join(f"{count} at {x:.0f}, {y:.0f}" for count, x, y in gate["parts"])
    return box, f"{gate['copies']} ({parts})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--compact", required=True, help="clock-tree stage log of the compact outline")
    parser.add_argument("--full", required=True, help="clock-tree stage log of the full outline")
    parser.add_argument("--title", default="Register gates after placement")
    args = parser.parse_args()
    compact = read_log(args.compact)
    full = read_log(args.full)
    if set(compact) != set(full):
        sys.exit("gate_table: the two logs list different gates")
    rows = [".. list-table:: " + args.title, "   :header-rows: 1", "",
            "   * - Gate", "     - Registers", "     - Compact box (um)", "     - Compact copies",
            "     - Full box (um)", "     - Full copies"]
    for name in sorted(compact, key=lambda n: -max(compact[n]["spread"], full[n]["spread"])):
        gate = name.replace("\\", "")
        if gate.endswith(".u_cell"):
            gate = gate[:-len(".u_cell")]
        compact_box, compact_copies = describe(compact[name])
        full_box, full_copies = describe(full[name])
        rows += [f"   * - ``{gate}``", f"     - {compact[name]['registers']}", f"     - {compact_box}",
                 f"     - {compact_copies}", f"     - {full_box}", f"     - {full_copies}"]
    print("\n".join(rows))


if __name__ == "__main__":
    main()
