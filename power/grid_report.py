#!/usr/bin/env python3
"""Supply taps, current density and IR drop at the sizing load"""

import argparse
import csv
import json
import math
import os
import re
import sys
import zlib

import numpy as np

CUT_LAYER_BETWEEN = {}
STACK_ORDER = {}
TOLERANCE = 0.01
BUCKET = 20.0


class InputError(Exception):
    pass


# Technology LEF

def read_tech_lef(paths):
    """Routing and cut layers in order, with the DC current limit of each."""
    order = []
    kinds = {}
    limits = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no technology LEF at {path}")
        layer = None
        file_order = []
        for line in open(path):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "LAYER" and len(fields) == 2 and layer is None:
                layer = fields[1]
            elif fields[0] == "END" and len(fields) >= 2 and fields[1] == layer:
                layer = None
            elif layer and fields[0] == "TYPE":
                kinds[layer] = fields[1].rstrip(";")
                if layer not in file_order:
                    file_order.append(layer)
            elif layer and fields[0] == "DCCURRENTDENSITY":
                if len(fields) < 3 or fields[1] != "AVERAGE":
                    raise InputError(f"{path}: cannot read the current limit of {layer}: {line.strip()}")
                value = float(fields[2].rstrip(";"))
                # Where two LEFs differ the lower limit holds.
                limits[layer] = min(value, limits.get(layer, value))
        if not order:
            order = file_order
    stack = [layer for layer in order if kinds.get(layer) in ("ROUTING", "CUT")]
    STACK_ORDER.update({layer: index for index, layer in enumerate(stack)})
    for index, layer in enumerate(stack):
        if kinds[layer] == "CUT" and 0 < index < len(stack) - 1:
            CUT_LAYER_BETWEEN[(stack[index - 1], stack[index + 1])] = layer
            CUT_LAYER_BETWEEN[(stack[index + 1], stack[index - 1])] = layer
    return kinds, limits


# DEF geometry of the supply nets

def read_def(path, nets, macros):
    """Supply pads, wire and macro pin rectangles and placed vias of each net, in um."""
    if not os.path.isfile(path):
        raise InputError(f"no DEF at {path}")
    units = 1000.0
    die = None
    vias = {}
    pads = {net: [] for net in nets}
    rects = {net: {} for net in nets}
    placed = {net: [] for net in nets}
    pin_names = {}
    components = []
    section = None
    current_via = None
    current_pin = None
    special_net = None
    statement = ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                corners = [int(value) / units for value in re.findall(r"-?\d+", stripped)]
                die = (max(corners[0::2]), max(corners[1::2]))
            elif stripped.startswith("VIAS "):
                section = "VIAS"
            elif stripped.startswith("PINS "):
                section = "PINS"
            elif stripped.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif stripped.startswith("SPECIALNETS "):
                section = "SPECIALNETS"
            elif stripped.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if match and match.group(2) in macros:
                    components.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                                       match.group(5)))
            elif section == "VIAS":
                statement += " " + stripped
                if stripped.endswith(";"):
                    name, via = parse_via(statement, units)
                    vias[name] = via
                    statement = ""
            elif section == "PINS":
                if stripped.startswith("- "):
                    match = re.search(r"\+ NET (\S+)", stripped)
                    current_pin = {"net": match.group(1) if match else None, "layer": None, "box": None}
                if current_pin and current_pin["net"] in pads:
                    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                    if layer:
                        current_pin["layer"] = layer.group(1)
                        current_pin["box"] = [int(value) / units for value in layer.groups()[1:]]
                    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                    if place and current_pin["box"]:
                        if place.group(3) != "N":
                            raise InputError(f"{path}: supply pin turned {place.group(3)} is not read")
                        x, y = int(place.group(1)) / units, int(place.group(2)) / units
                        x1, y1, x2, y2 = current_pin["box"]
                        pads[current_pin["net"]].append((current_pin["layer"], x + x1, y + y1, x + x2, y + y2))
            elif section == "SPECIALNETS":
                if stripped.startswith("- "):
                    special_net = stripped.split()[1]
                    if special_net in rects:
                        pin_names[special_net] = re.findall(r"\( \* (\S+) \)", stripped)
                if special_net in rects:
                    parse_special(stripped, units, rects[special_net], placed[special_net], path)
    for net in nets:
        if not pads[net]:
            raise InputError(f"{path}: net {net} has no supply pin")
        if not placed[net] and not rects[net]:
            raise InputError(f"{path}: net {net} has no wiring")
    if die is None:
        raise InputError(f"{path}: no DIEAREA")

    # Supply pins of the macros
    for master, x, y, orient in components:
        width, height, pins = macros[master]
        for net in nets:
            for name in pin_names.get(net, []):
                for layer, (x1, y1, x2, y2) in pins.get(name, []):
                    if orient == "N":
                        box = (x + x1, y + y1, x + x2, y + y2)
                    elif orient == "FS":
                        box = (x + x1, y + height - y2, x + x2, y + height - y1)
                    elif orient == "S":
                        box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
                    elif orient == "FN":
                        box = (x + width - x2, y + y1, x + width - x1, y + y2)
                    else:
                        raise InputError(f"{path}: macro {master} turned {orient} is not read")
                    add_rect(rects[net], layer, box)
    return die, vias, pads, rects, placed


def read_macro_lefs(folders):
    """Size and supply pin rectangles of every macro in the folders, the first folder first."""
    macros = {}
    for folder in folders:
        if not os.path.isdir(folder):
            continue
        for name in sorted(os.listdir(folder)):
            if not name.endswith(".lef"):
                continue
            macro = pin = layer = None
            for line in open(os.path.join(folder, name)):
                fields = line.replace(";", " ").split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    if macro in macros:
                        macro = None
                        continue
                    macros[macro] = [0.0, 0.0, {}]
                elif macro and fields[0] == "SIZE":
                    macros[macro][0], macros[macro][1] = float(fields[1]), float(fields[3])
                elif macro and fields[0] == "PIN":
                    pin = fields[1]
                elif macro and pin and fields[0] == "USE" and fields[1] not in ("POWER", "GROUND"):
                    pin = None
                elif macro and pin and fields[0] == "LAYER":
                    layer = fields[1]
                elif macro and pin and layer and fields[0] == "RECT":
                    box = tuple(float(value) for value in fields[1:5])
                    macros[macro][2].setdefault(pin, []).append((layer, box))
                elif macro and fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = layer = None
                elif macro and fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    return macros


def parse_via(statement, units):
    """Layers, cut count and metal extents of one via definition."""
    name = statement.split()[1]
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
    if layers:
        bottom, cut, top = layers.groups()
        numbers = {key: [int(value) for value in re.search(r"\+ " + key + r"((?: -?\d+)+)", statement).group(1).split()]
                   for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE")}
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = (cols * numbers["CUTSIZE"][0] + (cols - 1) * numbers["CUTSPACING"][0]) / units
        height = (rows * numbers["CUTSIZE"][1] + (rows - 1) * numbers["CUTSPACING"][1]) / units
        origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", statement)
        ox, oy = (int(origin.group(1)) / units, int(origin.group(2)) / units) if origin else (0.0, 0.0)
        bx, by, tx, ty = (value / units for value in numbers["ENCLOSURE"])
        return name, {
            "bottom": bottom, "cut": cut, "top": top, "cuts": rows * cols,
            "cut_box": (ox - width / 2, oy - height / 2, ox + width / 2, oy + height / 2),
            "bottom_box": (ox - width / 2 - bx, oy - height / 2 - by, ox + width / 2 + bx, oy + height / 2 + by),
            "top_box": (ox - width / 2 - tx, oy - height / 2 - ty, ox + width / 2 + tx, oy + height / 2 + ty),
        }
    boxes = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    if not boxes:
        raise InputError(f"cannot read via {name}")
    by_layer = {}
    for layer, *corners in boxes:
        by_layer.setdefault(layer, []).append([int(value) / units for value in corners])
    names = list(by_layer)
    if len(names) != 3:
        raise InputError(f"via {name} does not have three layers")

    def extent(items):
        return (min(box[0] for box in items), min(box[1] for box in items),
                max(box[2] for box in items), max(box[3] for box in items))
    return name, {"bottom": names[0], "cut": names[1], "top": names[2], "cuts": len(by_layer[names[1]]),
                  "cut_box": extent(by_layer[names[1]]), "bottom_box": extent(by_layer[names[0]]),
                  "top_box": extent(by_layer[names[2]])}


def add_rect(layer_rects, layer, box):
    x1, y1, x2, y2 = box
    entry = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    buckets = layer_rects.setdefault(layer, {})
    for bx in range(int(entry[0] // BUCKET), int(entry[2] // BUCKET) + 1):
        for by in range(int(entry[1] // BUCKET), int(entry[3] // BUCKET) + 1):
            buckets.setdefault((bx, by), []).append(entry)


def parse_special(text, units, layer_rects, placed, path):
    """One routing statement of a supply net: a path with a width, or a via at a point."""
    match = re.search(r"(?:\+ ROUTED|NEW) (\S+) (\d+)(.*)", text)
    if not match:
        return
    layer, width, rest = match.group(1), int(match.group(2)) / units, match.group(3)
    points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
    via = re.search(r"\)\s+(\w+)\s*;?\s*$", rest)
    coordinates = []
    for x, y in points:
        previous = coordinates[-1] if coordinates else (None, None)
        coordinates.append((previous[0] if x == "*" else int(x) / units,
                            previous[1] if y == "*" else int(y) / units))
    if via and not via.group(1).isdigit():
        placed.append((via.group(1), coordinates[-1]))
        return
    if len(coordinates) < 2:
        raise InputError(f"{path}: cannot read the supply wire '{text}'")
    for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
        half = width / 2
        if y1 == y2:
            add_rect(layer_rects, layer, (x1, y1 - half, x2, y1 + half))
        elif x1 == x2:
            add_rect(layer_rects, layer, (x1 - half, y1, x1 + half, y2))
        else:
            raise InputError(f"{path}: diagonal supply wire '{text}'")


def place_vias(vias, placed, layer_rects, path):
    """Add the metal of each placed via, and index the via centres by cut layer."""
    centres = {}
    for name, (x, y) in placed:
        if name not in vias:
            raise InputError(f"{path}: via {name} is not defined")
        via = vias[name]
        for role in ("bottom", "top"):
            box = via[role + "_box"]
            add_rect(layer_rects, via[role], (x + box[0], y + box[1], x + box[2], y + box[3]))
        box = via["cut_box"]
        centre = (x + (box[0] + box[2]) / 2, y + (box[1] + box[3]) / 2)
        buckets = centres.setdefault(via["cut"], {})
        buckets.setdefault((int(centre[0] // BUCKET), int(centre[1] // BUCKET)), []).append(
            (centre, via["cuts"], (x + box[0], y + box[1], x + box[2], y + box[3])))
    return centres


def nearest_via(centres, cut, x, y, reach):
    """The via of a cut layer whose cut array lies nearest to a point, within reach."""
    best = None
    column, row = int(x // BUCKET), int(y // BUCKET)
    for bx in (column - 1, column, column + 1):
        for by in (row - 1, row, row + 1):
            for centre, cuts, box in centres.get(cut, {}).get((bx, by), []):
                distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                if distance <= reach and (best is None or distance < best[0]):
                    best = (distance, centre, cuts)
    return best


def containing(layer_rects, layer, x, y, slack=TOLERANCE):
    buckets = layer_rects.get(layer, {})
    found = buckets.get((int(x // BUCKET), int(y // BUCKET)), [])
    return [box for box in found
            if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack]


def wire_width(layer_rects, layer, x0, y0, x1, y1):
    """Width of the shape that holds a wire segment, or of the rail that a pin link leaves."""
    horizontal = abs(y1 - y0) <= abs(x1 - x0)
    boxes = containing(layer_rects, layer, (x0 + x1) / 2, (y0 + y1) / 2)
    along = [box for box in boxes
             if box[0] - TOLERANCE <= min(x0, x1) and max(x0, x1) <= box[2] + TOLERANCE
             and box[1] - TOLERANCE <= min(y0, y1) and max(y0, y1) <= box[3] + TOLERANCE]
    if along:
        return max((box[3] - box[1]) if horizontal else (box[2] - box[0]) for box in along), False
    # A link from a rail node to a cell's pin lies partly outside the grid's shapes.
    ends = containing(layer_rects, layer, x0, y0) + containing(layer_rects, layer, x1, y1)
    if ends:
        return min(min(box[2] - box[0], box[3] - box[1]) for box in ends), True
    return None, False


# Solver output

def read_currents(path):
    if not os.path.isfile(path):
        raise InputError(f"no current file at {path}")
    segments = []
    with open(path) as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                                 abs(float(row[6]))))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{','.join(row)}'") from None
    if not segments:
        raise InputError(f"{path}: no segments")
    return segments


def read_voltages(path):
    if not os.path.isfile(path):
        raise InputError(f"no voltage file at {path}")
    points = []
    with open(path) as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if not header or len(header) != 6 or "Voltage" not in header[5]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 6:
                    raise ValueError
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{','.join(row)}'") from None
    if not points:
        raise InputError(f"{path}: no voltages")
    return np.array(points)


# Pictures

COLOURS = np.array([[48, 18, 59], [40, 110, 230], [30, 190, 140], [230, 220, 40], [240, 110, 20], [180, 10, 10]],
                   dtype=float)


def colour(values):
    """Map 0..1 to a dark-blue to red scale, and anything above 1 to white."""
    scaled = np.nan_to_num(np.clip(values, 0.0, 1.0)) * (len(COLOURS) - 1)
    low = np.floor(scaled).astype(int)
    high = np.minimum(low + 1, len(COLOURS) - 1)
    share = (scaled - low)[..., None]
    rgb = COLOURS[low] * (1 - share) + COLOURS[high] * share
    rgb[values > 1.0] = [255, 255, 255]
    return rgb.astype(np.uint8)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return len(data).to_bytes(4, "big") + body + zlib.crc32(body).to_bytes(4, "big")
    header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 2, 0, 0, 0])
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def picture(path, grid, pads, pitch):
    """Write a map with the die's north up, the pads in white and a scale bar below."""
    rgb = colour(grid)
    rgb[np.isnan(grid)] = [24, 24, 24]
    for _, x1, y1, x2, y2 in pads:
        rgb[int(y1 / pitch):int(math.ceil(y2 / pitch)) + 1, int(x1 / pitch):int(math.ceil(x2 / pitch)) + 1] = 255
    rgb = rgb[::-1]
    width = rgb.shape[1]
    bar = colour(np.tile(np.linspace(0.0, 1.0, width), (12, 1)))
    write_png(path, np.concatenate([rgb, np.full((4, width, 3), 24, np.uint8), bar]))


# Report

def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
    kit_lef = os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_tech.lef")
    platform_lef = os.path.join(platform, "lef/sg13g2_tech.lef")
    parser = argparse.ArgumentParser(description="Per-tap currents, current density and IR drop at the sizing load")
    parser.add_argument("ir", help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", default="build/layout/10_final.def")
    parser.add_argument("--lef", action="append", help="technology LEF with the current limits (repeatable)")
    parser.add_argument("--macro-lefs", action="append", help="folder of macro LEFs (repeatable, first wins)")
    parser.add_argument("--power", default="build/verif2/power/power.json", help="workload power summary")
    parser.add_argument("--peak-mw", type=float, help="peak workload power, in place of --power")
    parser.add_argument("--factor", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=0.7, help="share of the LEF limit allowed")
    parser.add_argument("--limit-scale", type=float, default=1.0, help="scale on every limit, to see a failure")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--drop-limit-mv", type=float, default=24.0)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--pitch", type=float, default=2.0, help="map pixel in um")
    parser.add_argument("--out", default="build/verif2/grid")
    args = parser.parse_args()
    lefs = args.lef or [kit_lef] + ([platform_lef] if os.path.isfile(platform_lef) else [])
    macro_folders = args.macro_lefs or [os.path.join(platform, "lef"), os.path.join(kit, "sg13g2_sram/lef")]
    os.makedirs(args.out, exist_ok=True)

    try:
        # Limits and load
        kinds, lef_limits = read_tech_lef(lefs)
        limits = {layer: value * args.share * args.limit_scale for layer, value in lef_limits.items()}
        if args.peak_mw is not None:
            peak_mw = args.peak_mw
            print(f"grid: peak workload {peak_mw:.2f} mW as given")
        else:
            if not os.path.isfile(args.power):
                raise InputError(f"no power summary at {args.power}")
            summary = json.load(open(args.power))
            peak_mw = summary["peak_mw"]
            print(f"grid: peak workload {peak_mw:.2f} mW ({summary['peak_window']}, {args.power})")
        sizing_ma = args.factor * peak_mw / args.supply
        print(f"grid: sizing load {args.factor} x {peak_mw:.2f} mW, {sizing_ma:.2f} mA a rail at {args.supply} V")
        for layer in sorted(limits, key=lambda name: STACK_ORDER.get(name, 0)):
            unit = "mA a cut" if kinds.get(layer) == "CUT" else "mA/um"
            print(f"grid: {layer} limit {lef_limits[layer]:g} {unit}, allowed {limits[layer]:.3f}")

        # Geometry
        macros = read_macro_lefs(macro_folders)
        (die_width, die_height), vias, pads, rects, placed = read_def(args.def_file, args.nets, macros)
        print(f"grid: {args.def_file}: " + ", ".join(
            f"{net} {len(pads[net])} pads, {len(placed[net])} vias" for net in args.nets))

        results = {"peak_mw": peak_mw, "factor": args.factor, "sizing_ma": sizing_ma, "share": args.share,
                   "limit_scale": args.limit_scale, "limits": limits, "nets": {}}
        failures = []
        for net in args.nets:
            segments = read_currents(os.path.join(args.ir, f"{net}.current.csv"))
            voltages = read_voltages(os.path.join(args.ir, f"{net}.voltage.csv"))
            centres = place_vias(vias, placed[net], rects[net], args.def_file)

            # Current out of each pad
            taps = []
            for layer, x1, y1, x2, y2 in pads[net]:
                def inside(x, y):
                    return x1 - TOLERANCE <= x <= x2 + TOLERANCE and y1 - TOLERANCE <= y <= y2 + TOLERANCE
                current = sum(segment[6] for segment in segments
                              if inside(segment[1], segment[2]) != inside(segment[4], segment[5]))
                side = "north" if (y1 + y2) / 2 > die_height / 2 else "south"
                taps.append({"x": (x1 + x2) / 2, "y": (y1 + y2) / 2, "side": side, "ir_ma": current * 1e3})
            ir_total_ma = sum(tap["ir_ma"] for tap in taps)
            if ir_total_ma <= 0:
                raise InputError(f"{net}: no current leaves the pads")
            scale = sizing_ma / ir_total_ma
            for tap in taps:
                tap["sizing_ma"] = tap["ir_ma"] * scale
            print(f"grid: {net} sign-off load {ir_total_ma:.2f} mA ({ir_total_ma * args.supply:.2f} mW), "
                  f"scaled by {scale:.3f}")
            for tap in sorted(taps, key=lambda item: (item["side"], item["x"])):
                print(f"grid: {net} tap {tap['side']:<5} x {tap['x']:7.1f} um  {tap['sizing_ma']:6.2f} mA")

            # Items at each node, to trace where a rail current comes from
            rail_layer = min((layer for layer in STACK_ORDER if kinds.get(layer) == "ROUTING"),
                             key=lambda layer: STACK_ORDER[layer])
            at_node = {}
            for index, (layer0, x0, y0, layer1, x1, y1, _) in enumerate(segments):
                at_node.setdefault((layer0, x0, y0), []).append(index)
                at_node.setdefault((layer1, x1, y1), []).append(index)

            def supplied(start):
                # A real rail current reaches a via through items that carry at least half of it, because a
                # rail node has one other rail side and the sources sit above the vias. Where none does, the
                # solver's residue alone drives it.
                floor = segments[start][6] / 2
                seen = {start}
                frontier = [start]
                while frontier and len(seen) < 5000:
                    index = frontier.pop()
                    layer0, x0, y0, layer1, x1, y1, _ = segments[index]
                    if layer0 != layer1:
                        return True
                    for node in ((layer0, x0, y0), (layer1, x1, y1)):
                        for other in at_node[node]:
                            if other not in seen and segments[other][6] >= floor:
                                seen.add(other)
                                frontier.append(other)
                return len(seen) >= 5000

            # Density of every wire and every via
            per_layer = {}
            via_current = {}
            unmatched = {}
            links = 0
            grid = np.full((int(die_height / args.pitch) + 2, int(die_width / args.pitch) + 2), np.nan)
            m5_grid = np.full_like(grid, np.nan)

            def mark(target, x1, y1, x2, y2, value):
                columns = slice(int(min(x1, x2) / args.pitch), int(max(x1, x2) / args.pitch) + 1)
                rows = slice(int(min(y1, y2) / args.pitch), int(max(y1, y2) / args.pitch) + 1)
                target[rows, columns] = np.fmax(target[rows, columns], value)

            for index, segment in enumerate(segments):
                layer0, x0, y0, layer1, x1, y1, current = segment
                current_ma = current * 1e3 * scale
                if layer0 == layer1:
                    width, link = wire_width(rects[net], layer0, x0, y0, x1, y1)
                    if width is None:
                        unmatched[layer0] = unmatched.get(layer0, 0) + 1
                        continue
                    links += link
                    value = current_ma / width
                    near = layer0 == rail_layer and layer0 in limits and value > limits[layer0] / 2
                    record(per_layer, layer0, value, limits.get(layer0), ((x0 + x1) / 2, (y0 + y1) / 2), "mA/um",
                           near and not supplied(index))
                    if layer0 in limits:
                        mark(grid, x0, y0, x1, y1, value / limits[layer0])
                        if layer0 == "Metal5":
                            mark(m5_grid, x0, y0, x1, y1, value / limits[layer0])
                else:
                    cut = CUT_LAYER_BETWEEN.get((layer0, layer1))
                    ends = [nearest_via(centres, cut, x, y, reach=2.0) for x, y in ((x0, y0), (x1, y1))] if cut else []
                    found = min((end for end in ends if end), default=None, key=lambda end: end[0])
                    if not found:
                        name = cut or f"{layer0}-{layer1}"
                        unmatched[name] = unmatched.get(name, 0) + 1
                        continue
                    _, centre, cuts = found
                    entry = via_current.setdefault((cut, centre), [0.0, cuts])
                    entry[0] += current_ma
            for (cut, (x, y)), (current_ma, cuts) in via_current.items():
                value = current_ma / cuts
                record(per_layer, cut, value, limits.get(cut), (x, y), "mA a cut", False)
                if cut in limits:
                    mark(grid, x, y, x, y, value / limits[cut])

            # IR drop at the sizing load
            drops = (args.supply - voltages[:, 2]) if np.median(voltages[:, 2]) > args.supply / 2 else voltages[:, 2]
            drops = drops * scale * 1e3
            worst = int(np.argmax(drops))
            # Cells are binned three pixels square, since single rows would leave the map striped.
            coarse = np.full((grid.shape[0] // 3 + 1, grid.shape[1] // 3 + 1), np.nan)
            columns = np.clip((voltages[:, 0] / (3 * args.pitch)).astype(int), 0, coarse.shape[1] - 1)
            rows = np.clip((voltages[:, 1] / (3 * args.pitch)).astype(int), 0, coarse.shape[0] - 1)
            np.fmax.at(coarse, (rows, columns), drops / args.drop_limit_mv)
            ir_grid = np.repeat(np.repeat(coarse, 3, axis=0), 3, axis=1)[:grid.shape[0], :grid.shape[1]]
            print(f"grid: {net} worst static drop {drops[worst]:.2f} mV at ({voltages[worst, 0]:.1f}, "
                  f"{voltages[worst, 1]:.1f}) um, limit {args.drop_limit_mv:g} mV, mean {np.mean(drops):.2f} mV")
            if drops[worst] > args.drop_limit_mv:
                failures.append(f"{net} static drop {drops[worst]:.2f} mV over {args.drop_limit_mv:g} mV")

            # Worst density by layer
            for layer, entry in sorted(per_layer.items(), key=lambda item: STACK_ORDER.get(item[0], 0)):
                limit = limits.get(layer)
                ratio = entry["worst"] / limit if limit else float("nan")
                note = ""
                if entry["over_unsupplied"]:
                    note = (f", {entry['over_unsupplied']} of them reach no via (worst of the rest "
                            f"{entry['worst_supplied'] / limit:.1%})")
                print(f"grid: {net} {layer:<9} {entry['count']:7d} items, worst {entry['worst']:.4f} {entry['unit']}"
                      f" at ({entry['where'][0]:.1f}, {entry['where'][1]:.1f}), {ratio:6.1%} of the allowed,"
                      f" {entry['over']} over{note}")
                if limit is None:
                    failures.append(f"{net} {layer} has no current limit in the LEF")
                elif entry["over"]:
                    failures.append(f"{net} {layer}: {entry['over']} items over {limit:.3f} {entry['unit']}")
            print(f"grid: {net} {links} links from a rail to a cell pin, judged at the rail's width")
            for layer, count in unmatched.items():
                print(f"grid: {net} {layer}: {count} items match no shape of the DEF")
                failures.append(f"{net} {layer}: {count} items without a width or cut count")

            # Maps
            picture(os.path.join(args.out, f"ir_{net}.png"), ir_grid, pads[net], args.pitch)
            picture(os.path.join(args.out, f"em_{net}.png"), grid, pads[net], args.pitch)
            picture(os.path.join(args.out, f"em_{net}_Metal5.png"), m5_grid, pads[net], args.pitch)
            print(f"grid: {net} maps ir_{net}.png, em_{net}.png and em_{net}_Metal5.png in {args.out}")

            results["nets"][net] = {
                "ir_load_ma": ir_total_ma, "scale": scale, "taps": taps, "worst_drop_mv": float(drops[worst]),
                "worst_drop_at": [float(voltages[worst, 0]), float(voltages[worst, 1])],
                "layers": per_layer, "unmatched": unmatched, "pin_links": links,
            }
    except InputError as error:
        print(f"grid: {error}")
        print("GRID FAIL")
        return 1

    json.dump(results, open(os.path.join(args.out, "grid.json"), "w"), indent=2)
    write_tables(os.path.join(args.out, "grid.rst"), results)
    for failure in failures:
        print(f"grid: {failure}")
    print("GRID FAIL" if failures else "GRID PASS")
    return 1 if failures else 0


def write_tables(path, results):
    """Taps and worst densities as reStructuredText tables."""
    with open(path, "w") as out:
        out.write(f".. list-table:: Tap currents at {results['factor']} x {results['peak_mw']:.2f} mW (mA)\n"
                  "   :header-rows: 1\n\n   * - Tap\n")
        nets = list(results["nets"])
        out.write("".join(f"     - {net}\n" for net in nets))
        order = sorted(range(len(results["nets"][nets[0]]["taps"])),
                       key=lambda index: (results["nets"][nets[0]]["taps"][index]["side"],
                                          results["nets"][nets[0]]["taps"][index]["x"]))
        for index in order:
            tap = results["nets"][nets[0]]["taps"][index]
            same_side = [other for other in order if results["nets"][nets[0]]["taps"][other]["side"] == tap["side"]]
            places = {2: ("west", "east"), 3: ("west", "middle", "east")}.get(len(same_side))
            place = places[same_side.index(index)] if places else str(same_side.index(index) + 1)
            out.write(f"   * - {tap['side'].capitalize()}, {place}\n")
            for net in nets:
                taps = sorted(results["nets"][net]["taps"], key=lambda item: (item["side"], item["x"]))
                out.write(f"     - {taps[order.index(index)]['sizing_ma']:.2f}\n")
        out.write("\n.. list-table:: Worst current density against the allowed share of the limit\n"
                  "   :header-rows: 1\n\n   * - Layer\n")
        out.write("".join(f"     - {net}\n" for net in nets))
        layers = sorted({layer for net in nets for layer in results["nets"][net]["layers"]},
                        key=lambda layer: STACK_ORDER.get(layer, 0))
        for layer in layers:
            out.write(f"   * - {layer}\n")
            for net in nets:
                entry = results["nets"][net]["layers"].get(layer)
                limit = results["limits"].get(layer)
                text = f"{entry['worst'] / limit:.1%}, {entry['over']} over" if entry and limit else "none"
                out.write(f"     - {text}\n")
        out.write("\n.. list-table:: Worst static drop at the sizing load\n   :header-rows: 1\n\n"
                  "   * - Net\n     - Drop (mV)\n")
        for net in nets:
            out.write(f"   * - {net}\n     - {results['nets'][net]['worst_drop_mv']:.2f}\n")


def record(per_layer, layer, value, limit, where, unit, unsupplied):
    entry = per_layer.setdefault(layer, {"count": 0, "worst": 0.0, "where": where, "over": 0,
                                         "over_unsupplied": 0, "worst_supplied": 0.0, "unit": unit})
    entry["count"] += 1
    if value > entry["worst"]:
        entry["worst"] = value
        entry["where"] = where
    if not unsupplied:
        entry["worst_supplied"] = max(entry["worst_supplied"], value)
    if limit is not None and value > limit:
        entry["over"] += 1
        entry["over_unsupplied"] += unsupplied


if __name__ == "__main__":
    sys.exit(main())
