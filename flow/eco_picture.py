#!/usr/bin/env python3
"""Picture of an ECO on its layout: what it added, removed and rerouted.

Reads the DEF that the ECO started from and the ECO's final DEF. It draws the die with its macros,
the cells of the start in light grey, the wires of the nets that the ECO rerouted (new or changed
nets, and the neighbours whose wires differ from the start) and the cells it added and removed.
"""
import argparse
import os
import re
import sys

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "power"))
from eco_splice import net_entries  # noqa: E402
from grid_report import INK, draw_text, write_png  # noqa: E402

PAPER = (255, 255, 255)
CELL_GREY = (215, 215, 215)
MACRO_FILL = (225, 229, 238)
MACRO_INK = (120, 120, 140)
CHANGED_INK = (230, 120, 0)
NEIGHBOUR_INK = (120, 60, 200)
ADDED_INK = (220, 0, 0)
REMOVED_INK = (0, 110, 220)


def components(path):
    """Instance name -> (master, x, y) of the placed components of a DEF."""
    with open(path) as handle:
        text = handle.read()
    start, stop = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or stop < 0:
        sys.exit(f"eco_picture: no COMPONENTS section in {path}")
    found = {}
    for entry in text[start:stop].split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                          entry, re.S)
        if match:
            found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit(f"eco_picture: no DIEAREA in {path}")
    return found, tuple(int(value) for value in die.groups())


def macro_sizes(paths):
    """Master -> (width, height) in microns, from LEF files."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def segments(entry):
    """The wire segments of a NETS entry, as (x1, y1, x2, y2)."""
    found = []
    for path in re.split(r"\bNEW\b|\+\s*ROUTED", entry)[1:]:
        x = y = None
        for point in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path.split("RECT")[0]):
            nx = x if point[0] == "*" else int(point[0])
            ny = y if point[1] == "*" else int(point[1])
            if x is not None:
                found.append((x, y, nx, ny))
            x, y = nx, ny
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True, help="DEF the ECO started from")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--changed", required=True, help="nets whose pins the ECO changed, one a line")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1100)
    args = parser.parse_args()

    start_cells, die = components(args.start)
    final_cells, _ = components(args.final)
    _, start_nets, _ = net_entries(args.start)
    _, final_nets, _ = net_entries(args.final)
    with open(args.changed) as handle:
        changed = {line.strip().replace("\\", "") for line in handle if line.strip()}
    fillers = re.compile(r"fill|decap|tap", re.I)
    sizes = macro_sizes(args.lef)
    units = 1000

    margin, legend = 20, 150
    scale = (args.width - 2 * margin) / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 2 * margin + legend
    canvas = np.full((height, args.width, 3), PAPER, dtype=np.uint8)

    def at(x, y):
        return int(margin + (x - die[0]) * scale), int(margin + (die[3] - y) * scale)

    x0, y0 = at(die[0], die[3])
    x1, y1 = at(die[2], die[1])
    canvas[y0:y1, [x0, x1 - 1]] = INK
    canvas[[y0, y1 - 1], x0:x1] = INK
    for name, (master, x, y, _) in start_cells.items():
        if master in sizes or fillers.search(master):
            continue
        px, py = at(x, y)
        canvas[py, px] = CELL_GREY
    for name, (master, x, y, orient) in final_cells.items():
        if master not in sizes:
            continue
        width, high = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, high = high, width
        left, top = at(x, y + high * units)
        right, bottom = at(x + width * units, y)
        canvas[top:bottom, left:right] = MACRO_FILL
        canvas[top:bottom, [left, right - 1]] = MACRO_INK
        canvas[[top, bottom - 1], left:right] = MACRO_INK

    counts = {"changed": 0, "neighbour": 0}
    for name, entry in final_nets.items():
        plain = name.replace("\\", "")
        if plain in changed or name not in start_nets:
            ink, kind = CHANGED_INK, "changed"
        elif re.sub(r"\s+", " ", entry) != re.sub(r"\s+", " ", start_nets[name]):
            ink, kind = NEIGHBOUR_INK, "neighbour"
        else:
            continue
        counts[kind] += 1
        for xa, ya, xb, yb in segments(entry):
            pa, qa = at(xa, ya)
            pb, qb = at(xb, yb)
            canvas[min(qa, qb):max(qa, qb) + 1, min(pa, pb):max(pa, pb) + 1] = ink

    def mark(x, y, ink):
        px, py = at(x, y)
        canvas[max(py - 2, 0):py + 3, max(px - 2, 0):px + 3] = ink

    added = [value for name, value in final_cells.items()
             if name not in start_cells and not fillers.search(value[0])]
    removed = [value for name, value in start_cells.items()
               if name not in final_cells and not fillers.search(value[0])]
    for _, x, y, _ in removed:
        mark(x, y, REMOVED_INK)
    for _, x, y, _ in added:
        mark(x, y, ADDED_INK)

    top = height - legend + 10
    entries = [
        (ADDED_INK, f"{len(added)} cells added"),
        (REMOVED_INK, f"{len(removed)} cells removed (where they stood)"),
        (CHANGED_INK, f"wires of {counts['changed']} new nets and nets whose pins changed"),
        (NEIGHBOUR_INK, f"wires of {counts['neighbour']} other nets whose wires differ from the start"),
    ]
    draw_text(canvas, margin, top, f"ECO on the layout, from {os.path.basename(args.start)} to "
                                   f"{args.final}", INK)
    for number, (ink, text) in enumerate(entries):
        y = top + 26 + number * 24
        canvas[y:y + 14, margin:margin + 14] = ink
        draw_text(canvas, margin + 22, y + 1, text)
    write_png(args.out, canvas)
    print(f"eco_picture: {args.out}, {len(added)} added, {len(removed)} removed, "
          f"{counts['changed']} changed and {counts['neighbour']} other rerouted nets")


if __name__ == "__main__":
    main()
