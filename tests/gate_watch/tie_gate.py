#!/usr/bin/env python3
# Tie one clock gate's enable in a netlist copy

import re
import sys

CELL = re.compile(r"^\s*sg13g2_slgcp_1\s+(\\\S+|\S+)\s*\(")
GATE_PIN = re.compile(r"\.GATE\(([^()]*)\)")


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit("usage: tie_gate.py NETLIST OUTPUT [CELL [OTHER_CELL]]")
    source, target = sys.argv[1], sys.argv[2]
    wanted = sys.argv[3] if len(sys.argv) >= 4 else None
    other = sys.argv[4] if len(sys.argv) == 5 else None
    with open(source) as handle:
        lines = handle.readlines()

    # list the clock gate cells with the line of their GATE pin
    cells = []
    for number, line in enumerate(lines):
        found = CELL.match(line)
        if not found:
            continue
        name = found.group(1).lstrip("\\")
        for ahead in range(number, min(number + 8, len(lines))):
            if GATE_PIN.search(lines[ahead]):
                cells.append((name, ahead))
                break
            if ");" in lines[ahead]:
                break

    # take the named cell, else the first copy, else the first cell
    if wanted:
        chosen = [cell for cell in cells if cell[0] == wanted]
    else:
        chosen = [cell for cell in cells if re.search(r"\.u_cell_clone\d+$", cell[0])] or cells
    if not chosen:
        sys.exit(f"tie_gate: no clock gate cell {wanted or ''} with a GATE pin in {source}")
    name, number = chosen[0]

    # take the other cell's enable, or 1
    tied = "1'b1"
    if other:
        source_cells = [cell for cell in cells if cell[0] == other]
        if not source_cells:
            sys.exit(f"tie_gate: no clock gate cell {other} with a GATE pin in {source}")
        tied = GATE_PIN.search(lines[source_cells[0][1]]).group(1).strip()

    # Tie the pin rather than the net, so that the gate's other copies keep their enable.
    net = GATE_PIN.search(lines[number]).group(1)
    lines[number] = GATE_PIN.sub(lambda found: f".GATE({tied})", lines[number], count=1)
    with open(target, "w") as handle:
        handle.writelines(lines)

    # report the cell, and the name that the watch gives it
    gate = re.sub(r"\.u_cell(_clone\d+)?$", "", name)
    copy = re.search(r"_clone(\d+)$", name)
    if other:
        print(f"tie_gate: GATE of {name} takes the enable of {other} ({tied}, was {net.strip()})")
    else:
        print(f"tie_gate: GATE of {name} tied to 1 (was {net.strip()})")
    print(f"label {gate} (copy {copy.group(1)})" if copy else f"label {gate}")


if __name__ == "__main__":
    main()
