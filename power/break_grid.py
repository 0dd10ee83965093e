#!/usr/bin/env python3
"""Supply pad cut off from the grid"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from grid_report import InputError, parse_via, tap_names  # noqa: E402

GAP_UM = 2.0


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def main():
    parser = argparse.ArgumentParser(description="Copy a routed DEF with one supply pad cut off from its grid: "
                                                 "the vias under the pad removed and the wires that leave it cut back")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--pad", default="south-west", help="side and place of the pad, as in the grid report")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.def_file):
            raise InputError(f"no DEF at {args.def_file}")
        lines = open(args.def_file).readlines()

        # Read the die, the vias and the net's supply pins
        units = 1000
        die = None
        vias = {}
        pads = []
        section = None
        statement = ""
        pin_net = None
        pin_box = None
        net_start = net_end = None
        for number, line in enumerate(lines):
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                corners = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
            elif stripped.startswith(("VIAS ", "PINS ", "SPECIALNETS ")):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section == "VIAS":
                statement += " " + stripped
                if stripped.endswith(";"):
                    name, via = parse_via(statement)
                    vias[name] = via
                    statement = ""
            elif section == "PINS":
                if stripped.startswith("- "):
                    found = re.search(r"\+ NET (\S+)", stripped)
                    pin_net = found.group(1) if found else None
                if pin_net == args.net:
                    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                    if shape:
                        pin_box = (shape.group(1), [int(value) for value in shape.groups()[1:]])
                    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) N", stripped)
                    if place and pin_box:
                        x, y = int(place.group(1)), int(place.group(2))
                        x1, y1, x2, y2 = pin_box[1]
                        pads.append((pin_box[0], (x + x1, y + y1, x + x2, y + y2)))
            elif section == "SPECIALNETS":
                if stripped.startswith(f"- {args.net} "):
                    net_start = number
                elif net_start is not None and net_end is None and stripped.endswith(";"):
                    net_end = number
        if die is None or net_start is None or net_end is None:
            raise InputError(f"{args.def_file}: no die area or no special net {args.net}")
        taps = {tap["name"].replace(" ", "-"): tap for tap in tap_names(pads, die)}
        if args.pad not in taps:
            raise InputError(f"net {args.net} has no pad '{args.pad}' (it has {', '.join(sorted(taps))})")
        pad = taps[args.pad]
        gap = round(GAP_UM * units)
        px1, py1, px2, py2 = pad["box"]
        reach = (px1 - gap, py1 - gap, px2 + gap, py2 + gap)
        print(f"break: {args.net} pad {args.pad} on {pad['layer']} at ({px1 / units:.2f}, {py1 / units:.2f}) "
              f"({px2 / units:.2f}, {py2 / units:.2f})")

        # Split the net's routing into blocks that each begin with + ROUTED
        blocks = []
        for line in lines[net_start + 1:net_end + 1]:
            match = re.match(r"\s*(\+ ROUTED|NEW) (.*?)\s*;?\s*$", line)
            if not match:
                raise InputError(f"cannot read the routing line '{line.strip()}'")
            if match.group(1) == "+ ROUTED" or not blocks:
                blocks.append([])
            blocks[-1].append(match.group(2))

        # Remove the vias on the pad and cut back the wires that leave it
        removed = cut = 0
        kept_blocks = []
        for block in blocks:
            kept = []
            for body in block:
                fields = re.match(r"(\S+) (\d+) (\+ SHAPE \S+ )?((?:\( \S+ \S+ \) ?)+)(\S+)?$", body)
                if not fields:
                    raise InputError(f"cannot read the routing statement '{body}'")
                layer, width, shape, points, via_name = fields.groups()
                shape = shape or ""
                coordinates = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", points)]
                if len(coordinates) != len(re.findall(r"\(", points)):
                    raise InputError(f"cannot read the points of '{body}'")
                if via_name:
                    via = vias.get(via_name)
                    if via is None:
                        raise InputError(f"via {via_name} is not defined")
                    x, y = coordinates[-1]
                    touches = any(via[role] == pad["layer"] and overlaps(
                        (x + via[role + "_box"][0], y + via[role + "_box"][1],
                         x + via[role + "_box"][2], y + via[role + "_box"][3]), reach) for role in ("bottom", "top"))
                    if touches:
                        removed += 1
                        continue
                    kept.append(body)
                    continue
                half = int(width) // 2
                if layer != pad["layer"] or len(coordinates) != 2:
                    kept.append(body)
                    continue
                (x1, y1), (x2, y2) = coordinates
                vertical = x1 == x2
                low, high = (min(y1, y2), max(y1, y2)) if vertical else (min(x1, x2), max(x1, x2))
                box = (x1 - half, low, x1 + half, high) if vertical else (low, y1 - half, high, y1 + half)
                inside = px1 <= box[0] and box[2] <= px2 and py1 <= box[1] and box[3] <= py2
                if inside or not overlaps(box, reach):
                    kept.append(body)
                    continue
                start, end = (reach[1], reach[3]) if vertical else (reach[0], reach[2])
                cut += 1
                for piece_low, piece_high in ((low, min(high, start)), (max(low, end), high)):
                    if piece_high - piece_low > 0:
                        ends = (f"( {x1} {piece_low} ) ( {x1} {piece_high} )" if vertical
                                else f"( {piece_low} {y1} ) ( {piece_high} {y1} )")
                        kept.append(f"{layer} {width} {shape}{ends}")
            if kept:
                kept_blocks.append(kept)
        if not removed and not cut:
            raise InputError(f"nothing of net {args.net} touches the pad {args.pad}")

        # Write the copy
        routing = []
        for block in kept_blocks:
            for position, body in enumerate(block):
                routing.append(("      + ROUTED " if position == 0 else "      NEW ") + body + "\n")
        routing[-1] = routing[-1].rstrip("\n") + " ;\n"
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as out:
            out.writelines(lines[:net_start + 1] + routing + lines[net_end + 1:])
        print(f"break: removed {removed} vias on the pad and cut back {cut} wires to {GAP_UM:g} um from it")
        print(f"break: wrote {args.out}")
    except InputError as error:
        print(f"break: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
