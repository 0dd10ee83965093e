#!/usr/bin/env python3
"""Net toggle counter for VCD files"""

import argparse
import re
import sys

# Leave out clock nets, whose activity the clock gates fix whatever the stimulus
CLOCK_NAME = re.compile(r"^(g?clk|[a-z_]+_clk|A_CLK|A_BIST_CLK|CLK|GCLK)$")

# Kit cells and macros are left out by their instance names in the wrappers. Their pins are
# the wrapper's nets, and what lies inside a model is no net of the layout.
MODEL_SCOPES = {"u_mem", "u_cell"}


class Window:
    def __init__(self, name, begin, end, cycles):
        self.name = name
        self.begin = begin
        self.end = end
        self.cycles = cycles


def parse_window(text):
    """Parse NAME:BEGIN:END:CYCLES, times in the VCD's units."""
    name, begin, end, cycles = text.split(":")
    return Window(name, int(begin), int(end), int(cycles))


def parse_unit(text):
    """Parse NAME=SCOPE, a unit and the hierarchical scope that holds it."""
    name, scope = text.split("=", 1)
    return name, scope


def read_header(source, units):
    """Map each VCD code inside a unit to that unit and its width."""
    scopes = []
    members = {}
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            if kind not in ("wire", "reg", "logic") or code in members:
                continue
            if MODEL_SCOPES.intersection(scopes) or CLOCK_NAME.match(name):
                continue
            path = ".".join(scopes)
            for unit, scope in units:
                if path == scope or path.startswith(scope + "."):
                    members[code] = (unit, width)
                    break
        elif words[0] == "$enddefinitions":
            return members
    raise ValueError("VCD header has no $enddefinitions")


def count(path, units, windows):
    """Return {window: {unit: toggles}} and {unit: nets} for one VCD file.

    A change is counted in the window whose begin < time <= end. The first value of each net
    is its start state, not a toggle.
    """
    with open(path) as source:
        members = read_header(source, units)
        nets = {}
        for unit, width in members.values():
            nets[unit] = nets.get(unit, 0) + width
        toggles = {window.name: {unit: 0 for unit, _ in units} for window in windows}
        per_code = {window.name: {} for window in windows}
        previous = {}
        active = None
        for line in source:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                active = None
                for window in windows:
                    if window.begin < time <= window.end:
                        active = per_code[window.name]
                        break
                continue
            if head == "b":
                bits, code = line[1:].split()
                value = int(bits.replace("x", "0").replace("z", "0"), 2)
            elif head in "01xz":
                code = line[1:].strip()
                value = 1 if head == "1" else 0
            else:
                continue
            if code not in members:
                continue
            if code in previous:
                changed = previous[code] ^ value
                if changed and active is not None:
                    active[code] = active.get(code, 0) + bin(changed).count("1")
            previous[code] = value
    for window in windows:
        for code, changes in per_code[window.name].items():
            toggles[window.name][members[code][0]] += changes
    return toggles, nets


def rates(toggles, nets, windows):
    """Toggles per net per cycle, by window and unit, and over all units."""
    result = {}
    total_nets = sum(nets.values())
    for window in windows:
        counts = toggles[window.name]
        row = {unit: counts[unit] / (nets[unit] * window.cycles) for unit in counts if nets.get(unit)}
        row["all"] = sum(counts.values()) / (total_nets * window.cycles)
        result[window.name] = row
    return result


def main():
    parser = argparse.ArgumentParser(description="Count net toggles per unit in VCD time windows.")
    parser.add_argument("vcd", help="VCD file")
    parser.add_argument("--unit", action="append", required=True, type=parse_unit,
                        help="NAME=SCOPE, for example lanes=peak_harness.dut.u_lane_array")
    parser.add_argument("--window", action="append", required=True, type=parse_window,
                        help="NAME:BEGIN:END:CYCLES in VCD time units")
    options = parser.parse_args()

    toggles, nets = count(options.vcd, options.unit, options.window)
    table = rates(toggles, nets, options.window)
    units = [unit for unit, _ in options.unit]
    print("%-12s %8s" % ("unit", "nets") + "".join(" %12s" % window.name for window in options.window))
    for unit in units:
        print("%-12s %8d" % (unit, nets.get(unit, 0))
              + "".join(" %12.4f" % table[window.name].get(unit, 0.0) for window in options.window))
    print("%-12s %8d" % ("all", sum(nets.values()))
          + "".join(" %12.4f" % table[window.name]["all"] for window in options.window))
    return 0


if __name__ == "__main__":
    sys.exit(main())
