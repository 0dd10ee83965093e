#!/usr/bin/env python3
"""Supply grid report"""

import argparse
import csv
import json
import math
import os
import re
import sys
import time
import traceback
import zlib

import numpy as np
import scipy.sparse
import scipy.sparse.csgraph
import scipy.sparse.linalg

BUCKET = 20000
MACRO_LOAD_STEP_UM = 5.0
JOINT_OHMS = 1e-4
SNAP_REACH_UM = 1.0


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Technology LEF

def read_tech_lef(paths):
    """Routing and cut layers in stack order, with the DC current limit of each."""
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
    return {layer: index for index, layer in enumerate(stack)}, kinds, limits


def read_macro_lefs(folders):
    """Size and supply pin rectangles of every block macro in the folders, the first folder first."""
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
                elif macro and fields[0] == "CLASS" and fields[1] != "BLOCK":
                    del macros[macro]
                    macro = None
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


# DEF geometry of the supply nets, in DEF units

def read_def(path, nets, macros):
    if not os.path.isfile(path):
        raise InputError(f"no DEF at {path}")
    layout = {"units": 1000, "die": None, "vias": {},
              "nets": {net: {"pads": [], "wires": [], "placed": [], "corners": [], "pins": [], "macro_pins": {}}
                       for net in nets}}
    components = []
    section = None
    statement = ""
    pin = None
    special = None
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    corners = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    layout["die"] = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
                elif stripped.startswith(("VIAS ", "PINS ", "COMPONENTS ", "SPECIALNETS ")):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if match and match.group(2) in macros:
                    components.append((unescape(match.group(1)), match.group(2), int(match.group(3)),
                                       int(match.group(4)), match.group(5)))
            elif section == "VIAS":
                statement += " " + stripped
                if stripped.endswith(";"):
                    name, via = parse_via(statement)
                    layout["vias"][name] = via
                    statement = ""
            elif section == "PINS":
                if stripped.startswith("- "):
                    match = re.search(r"\+ NET (\S+)", stripped)
                    pin = {"net": match.group(1) if match else None, "layer": None, "box": None}
                if pin and pin["net"] in layout["nets"]:
                    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                    if shape:
                        pin["layer"] = shape.group(1)
                        pin["box"] = [int(value) for value in shape.groups()[1:]]
                    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                    if place and pin["box"]:
                        if place.group(3) != "N":
                            raise InputError(f"{path}: supply pin turned {place.group(3)} is not read")
                        x, y = int(place.group(1)), int(place.group(2))
                        x1, y1, x2, y2 = pin["box"]
                        layout["nets"][pin["net"]]["pads"].append((pin["layer"], (x + x1, y + y1, x + x2, y + y2)))
            elif section == "SPECIALNETS":
                if stripped.startswith("- "):
                    special = stripped.split()[1]
                    if special in layout["nets"]:
                        layout["nets"][special]["pins"] = re.findall(r"\( \* (\S+) \)", stripped)
                if special in layout["nets"]:
                    parse_special(stripped, layout["nets"][special], path)
    if layout["die"] is None:
        raise InputError(f"{path}: no DIEAREA")
    units = layout["units"]
    for net, geometry in layout["nets"].items():
        if not geometry["pads"]:
            raise InputError(f"{path}: net {net} has no supply pin")
        if not geometry["wires"] and not geometry["placed"]:
            raise InputError(f"{path}: net {net} has no wiring")

    # Place the supply pins of the macros
    for instance, master, x, y, orient in components:
        width, height, pins = macros[master]
        width, height = round(width * units), round(height * units)
        for net, geometry in layout["nets"].items():
            for name in geometry["pins"]:
                for layer, box in pins.get(name, []):
                    x1, y1, x2, y2 = (round(value * units) for value in box)
                    if orient == "N":
                        placed = (x + x1, y + y1, x + x2, y + y2)
                    elif orient == "FS":
                        placed = (x + x1, y + height - y2, x + x2, y + height - y1)
                    elif orient == "S":
                        placed = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
                    elif orient == "FN":
                        placed = (x + width - x2, y + y1, x + width - x1, y + y2)
                    else:
                        raise InputError(f"{path}: macro {master} turned {orient} is not read")
                    geometry["macro_pins"].setdefault((instance, name), []).append((layer, placed))
    return layout


def parse_via(statement):
    """Layers, cut count and metal boxes of one via definition, relative to its origin."""
    name = statement.split()[1]
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
    if layers:
        bottom, cut, top = layers.groups()
        numbers = {}
        for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE"):
            found = re.search(r"\+ " + key + r"((?: -?\d+)+)", statement)
            if not found:
                raise InputError(f"via {name} has no {key}")
            numbers[key] = [int(value) for value in found.group(1).split()]
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = cols * numbers["CUTSIZE"][0] + (cols - 1) * numbers["CUTSPACING"][0]
        height = rows * numbers["CUTSIZE"][1] + (rows - 1) * numbers["CUTSPACING"][1]
        if "+ PATTERN" in statement:
            raise InputError(f"via {name} has a cut pattern, which is not read")
        origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", statement)
        ox, oy = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
        offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        bdx, bdy, tdx, tdy = (int(value) for value in offset.groups()) if offset else (0, 0, 0, 0)
        bx, by, tx, ty = numbers["ENCLOSURE"]
        left, bottom_edge = ox - width // 2, oy - height // 2
        right, top_edge = left + width, bottom_edge + height
        pitch_x = numbers["CUTSIZE"][0] + numbers["CUTSPACING"][0]
        pitch_y = numbers["CUTSIZE"][1] + numbers["CUTSPACING"][1]
        if cols >= rows:
            groups = [(left + numbers["CUTSIZE"][0] // 2 + column * pitch_x, oy, rows) for column in range(cols)]
        else:
            groups = [(ox, bottom_edge + numbers["CUTSIZE"][1] // 2 + row * pitch_y, cols) for row in range(rows)]
        return name, {
            "bottom": bottom, "cut": cut, "top": top, "cuts": rows * cols, "groups": groups,
            "cut_box": (left, bottom_edge, right, top_edge),
            "bottom_box": (left - bx + bdx, bottom_edge - by + bdy, right + bx + bdx, top_edge + by + bdy),
            "top_box": (left - tx + tdx, bottom_edge - ty + tdy, right + tx + tdx, top_edge + ty + tdy),
        }
    boxes = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    if not boxes:
        raise InputError(f"cannot read via {name}")
    by_layer = {}
    for layer, *corners in boxes:
        by_layer.setdefault(layer, []).append([int(value) for value in corners])
    names = list(by_layer)
    if len(names) != 3:
        raise InputError(f"via {name} does not have three layers")

    def extent(items):
        return (min(box[0] for box in items), min(box[1] for box in items),
                max(box[2] for box in items), max(box[3] for box in items))
    groups = [((box[0] + box[2]) // 2, (box[1] + box[3]) // 2, 1) for box in by_layer[names[1]]]
    return name, {"bottom": names[0], "cut": names[1], "top": names[2], "cuts": len(by_layer[names[1]]),
                  "groups": groups, "cut_box": extent(by_layer[names[1]]), "bottom_box": extent(by_layer[names[0]]),
                  "top_box": extent(by_layer[names[2]])}


def parse_special(text, geometry, path):
    """One routing statement of a supply net: a path with a width, a via at a point, or both."""
    if not re.match(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD)|NEW) ", text):
        if re.search(r"\+ (?:RECT|POLYGON) ", text):
            raise InputError(f"{path}: supply shape not read: '{text}'")
        return
    match = re.match(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) (\S+) (\d+)(.*)", text)
    if not match:
        raise InputError(f"{path}: cannot read the supply wire '{text}'")
    layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
    shape = re.search(r"\+ SHAPE (\S+)", rest)
    label = shape.group(1).lower() if shape else "wire"
    points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
    via = re.search(r"\)\s+([A-Za-z_]\S*)\s*;?\s*$", rest)
    coordinates = []
    for x, y in points:
        previous = coordinates[-1] if coordinates else (None, None)
        coordinates.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
    if not coordinates:
        raise InputError(f"{path}: cannot read the supply wire '{text}'")
    if via:
        geometry["placed"].append((via.group(1), coordinates[-1]))
    if len(coordinates) < 2:
        if not via:
            raise InputError(f"{path}: cannot read the supply wire '{text}'")
        return
    if width <= 0:
        raise InputError(f"{path}: supply wire without a width '{text}'")
    half = width // 2
    for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
        if y1 == y2:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        elif x1 == x2:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            raise InputError(f"{path}: diagonal supply wire '{text}'")
        geometry["wires"].append((layer, box, label))
    for x, y in coordinates[1:-1]:
        geometry["corners"].append((layer, x, y))


# Inputs of the sign-off ir run

def read_run_script(path):
    """Instance powers, supply voltage, layer resistances and sources of the solver's run."""
    if not os.path.isfile(path):
        raise InputError(f"no solver script at {path}")
    text = open(path).read()

    def listed(name):
        match = re.search(r"^set ::so::" + name + r" \[list (.*)\]$", text, re.M)
        if not match:
            raise InputError(f"{path}: no list '{name}'")
        return match.group(1)
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', listed("watts"))
    if not words or len(words) % 2:
        raise InputError(f"{path}: cannot read the instance powers")
    watts = {unescape(name): float(value) for name, value in zip(words[0::2], words[1::2])}
    words = re.findall(r'"([^"]*)"', listed("ohms"))
    ohms = {name: float(value) for name, value in zip(words[0::2], words[1::2])}
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.M)
    if not volts:
        raise InputError(f"{path}: no supply voltage")
    sources = [(layer, tuple(int(value) for value in box)) for layer, *box in re.findall(
        r'\[list "(\S+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', listed("sources"))]
    return watts, ohms, float(volts.group(1)), sources


def read_terminals(path):
    """Instance, terminal, layer, location and solved voltage of every supply terminal."""
    if not os.path.isfile(path):
        raise InputError(f"no voltage file at {path}")
    rows = []
    with open(path) as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if not header or len(header) != 6 or header[0] != "Instance" or "Voltage" not in header[5]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 6:
                    raise ValueError
                rows.append((unescape(row[0]), row[1], row[2], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{','.join(row)}'") from None
    if not rows:
        raise InputError(f"{path}: no terminals")
    return rows


def read_power_figures(signoff_path, own_path):
    """Peak workload power by the sign-off power check and by the own power script."""
    if not os.path.isfile(signoff_path):
        raise InputError(f"no sign-off report at {signoff_path}")
    try:
        check = json.load(open(signoff_path))["checks"]["power"]
        signoff_mw = float(check["figures"]["power_mw"]["value"])
        total = next((item["text"] for item in check["items"] if item["name"] == "total"), "no 'total' item")
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{signoff_path}: no checks.power.figures.power_mw ({error})") from None
    if check.get("status") != "pass":
        raise InputError(f"{signoff_path}: the power check did not pass ({check.get('status')})")
    if not os.path.isfile(own_path):
        raise InputError(f"no power summary at {own_path}")
    try:
        own = json.load(open(own_path))
        own_mw = float(own["peak_mw"])
        window = f"window {own['peak_window']}, corner {own.get('corner', 'not named')}"
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{own_path}: no peak_mw ({error})") from None
    return (signoff_mw, f"checks.power.figures.power_mw of {signoff_path}: {total}",
            own_mw, f"peak_mw of {own_path}: {window}")


# Extracted network of one net

class Network:
    def __init__(self, units):
        self.units = units
        self.shapes = []
        self.members = []
        self.buckets = {}
        self.index = {}
        self.layer = []
        self.x = []
        self.y = []
        self.branches = []

    def add_shape(self, layer, box, label):
        x1, y1, x2, y2 = box
        index = len(self.shapes)
        self.shapes.append((layer, x1, y1, x2, y2, label))
        self.members.append([])
        grid = self.buckets.setdefault(layer, {})
        for column in range(x1 // BUCKET, x2 // BUCKET + 1):
            for row in range(y1 // BUCKET, y2 // BUCKET + 1):
                grid.setdefault((column, row), []).append(index)

    def holding(self, layer, x, y):
        found = self.buckets.get(layer, {}).get((x // BUCKET, y // BUCKET), ())
        return [index for index in found if self.shapes[index][1] <= x <= self.shapes[index][3]
                and self.shapes[index][2] <= y <= self.shapes[index][4]]

    def near(self, layer, x, y, reach):
        """Nearest point within reach on any shape of the layer."""
        best = None
        grid = self.buckets.get(layer, {})
        for column in range((x - reach) // BUCKET, (x + reach) // BUCKET + 1):
            for row in range((y - reach) // BUCKET, (y + reach) // BUCKET + 1):
                for index in grid.get((column, row), ()):
                    _, x1, y1, x2, y2, _ = self.shapes[index]
                    px, py = min(max(x, x1), x2), min(max(y, y1), y2)
                    distance = math.hypot(px - x, py - y)
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, px, py)
        return best

    def node(self, layer, x, y):
        key = (layer, x, y)
        found = self.index.get(key)
        if found is not None:
            return found
        number = len(self.layer)
        self.index[key] = number
        self.layer.append(layer)
        self.x.append(x)
        self.y.append(y)
        for shape in self.holding(layer, x, y):
            self.members[shape].append(number)
        return number


def build_network(geometry, vias, units, ohms):
    """Nodes at every via, corner, overlap and pad edge, joined along each shape and through each via."""
    network = Network(units)

    # Add the wires, macro supply pins and pads
    for layer, box, label in geometry["wires"]:
        network.add_shape(layer, box, label)
    for (instance, pin), rects in geometry["macro_pins"].items():
        for layer, box in rects:
            network.add_shape(layer, box, f"pin {pin} of {instance}")
    for layer, box in geometry["pads"]:
        network.add_shape(layer, box, "pad")

    # Add via metal only where no shape holds every cut, as in a stack
    for name, (x, y) in geometry["placed"]:
        via = vias.get(name)
        if via is None:
            raise InputError(f"via {name} is not defined in the DEF")
        for role in ("bottom", "top"):
            if not all(network.holding(via[role], x + dx, y + dy) for dx, dy, _ in via["groups"]):
                box = via[role + "_box"]
                network.add_shape(via[role], (x + box[0], y + box[1], x + box[2], y + box[3]), "via metal")

    # Place nodes at each column of cuts along a via array, and at path corners
    for name, (x, y) in geometry["placed"]:
        via = vias[name]
        if via["cut"] not in ohms:
            raise InputError(f"no resistance for {via['cut']}")
        for dx, dy, cuts in via["groups"]:
            network.branches.append((network.node(via["bottom"], x + dx, y + dy),
                                     network.node(via["top"], x + dx, y + dy),
                                     ohms[via["cut"]] / cuts, via["cut"], cuts, name))
    for layer, x, y in geometry["corners"]:
        network.node(layer, x, y)

    # Place nodes where shapes of a layer overlap
    for layer, grid in network.buckets.items():
        seen = set()
        for members in grid.values():
            for position, first in enumerate(members):
                _, ax1, ay1, ax2, ay2, _ = network.shapes[first]
                for second in members[position + 1:]:
                    if (first, second) in seen:
                        continue
                    seen.add((first, second))
                    _, bx1, by1, bx2, by2, _ = network.shapes[second]
                    x1, y1, x2, y2 = max(ax1, bx1), max(ay1, by1), min(ax2, bx2), min(ay2, by2)
                    if x1 <= x2 and y1 <= y2:
                        network.node(layer, (x1 + x2) // 2, (y1 + y2) // 2)

    # Place nodes where a shape leaves a pad
    for layer, (px1, py1, px2, py2) in geometry["pads"]:
        candidates = set()
        for column in range(px1 // BUCKET, px2 // BUCKET + 1):
            for row in range(py1 // BUCKET, py2 // BUCKET + 1):
                candidates.update(network.buckets.get(layer, {}).get((column, row), ()))
        for index in candidates:
            _, x1, y1, x2, y2, _ = network.shapes[index]
            if x2 - x1 <= y2 - y1 and px1 <= (x1 + x2) // 2 <= px2 and y1 <= py2 and y2 >= py1:
                for edge in (py1, py2):
                    if y1 < edge < y2:
                        network.node(layer, (x1 + x2) // 2, edge)
            elif x2 - x1 > y2 - y1 and py1 <= (y1 + y2) // 2 <= py2 and x1 <= px2 and x2 >= px1:
                for edge in (px1, px2):
                    if x1 < edge < x2:
                        network.node(layer, edge, (y1 + y2) // 2)
    return network


def attach_loads(network, geometry, terminals, watts, scale, volts, macro_load):
    """Current of every instance at its terminals, with each macro terminal joined to its pin's ports."""
    loads = {}
    names = {}
    counts = {}
    for instance, *_ in terminals:
        counts[instance] = counts.get(instance, 0) + 1
    snapped = []
    off_grid = []
    compared = []
    reach = round(SNAP_REACH_UM * network.units)
    macro_instances = {instance for instance, _ in geometry["macro_pins"]}
    for instance, terminal, layer, x_um, y_um, voltage in terminals:
        power = watts.get(instance, 0.0)
        if power <= 0:
            continue
        current = power * scale / volts / counts[instance]
        rects = geometry["macro_pins"].get((instance, terminal))
        if rects and macro_load == "terminal":
            # The ports of a pin are joined inside the macro. A node at the terminal ties the middle of every
            # port through a negligible resistance, as the sign-off solver does, so current can cross the macro.
            hub = network.node("macro", round(x_um * network.units), round(y_um * network.units))
            for pin_layer, (x1, y1, x2, y2) in rects:
                joint = network.node(pin_layer, (x1 + x2) // 2, (y1 + y2) // 2)
                network.branches.append((hub, joint, JOINT_OHMS, "macro", 1.0, "joint"))
            loads[hub] = loads.get(hub, 0.0) + current
            names.setdefault(hub, f"{instance} {terminal}")
            continue
        if rects:
            total = sum(max(x2 - x1, y2 - y1) for _, (x1, y1, x2, y2) in rects)
            for pin_layer, (x1, y1, x2, y2) in rects:
                length = max(x2 - x1, y2 - y1)
                pieces = max(1, round(length / network.units / MACRO_LOAD_STEP_UM))
                for piece in range(pieces):
                    share = (piece + 0.5) / pieces
                    if x2 - x1 >= y2 - y1:
                        point = (round(x1 + share * (x2 - x1)), (y1 + y2) // 2)
                    else:
                        point = ((x1 + x2) // 2, round(y1 + share * (y2 - y1)))
                    number = network.node(pin_layer, *point)
                    loads[number] = loads.get(number, 0.0) + current * length / total / pieces
                    names.setdefault(number, f"{instance} {terminal}")
            continue
        if instance in macro_instances:
            raise InputError(f"macro {instance} has no pin {terminal} in its LEF")
        x, y = round(x_um * network.units), round(y_um * network.units)
        if not network.holding(layer, x, y):
            found = network.near(layer, x, y, reach)
            if not found:
                off_grid.append((instance, terminal, x_um, y_um))
                continue
            snapped.append(found[0] / network.units)
            x, y = found[1], found[2]
        number = network.node(layer, x, y)
        loads[number] = loads.get(number, 0.0) + current
        names.setdefault(number, f"{instance} {terminal}")
        compared.append((number, voltage))
    return loads, names, snapped, off_grid, compared


def chain_shapes(network, ohms):
    """Join the nodes along each shape, in order of their place on its long axis."""
    units = network.units
    for index, (layer, x1, y1, x2, y2, label) in enumerate(network.shapes):
        members = network.members[index]
        if len(members) < 2:
            continue
        if layer not in ohms:
            raise InputError(f"no resistance for {layer}")
        width = min(x2 - x1, y2 - y1) / units
        if width <= 0:
            raise InputError(f"{label} on {layer} at ({x1 / units:.3f}, {y1 / units:.3f}) has no width")
        if x2 - x1 >= y2 - y1:
            along, across, middle = network.x, network.y, (y1 + y2) / 2
        else:
            along, across, middle = network.y, network.x, (x1 + x2) / 2

        # Group the nodes at one place along the shape, as a row of cuts across a strap, so that current
        # along the shape does not zigzag through the row. Each joins the one nearest the middle line.
        stations = {}
        for number in members:
            stations.setdefault(along[number], []).append(number)
        previous = None
        for place in sorted(stations):
            row = sorted(stations[place], key=lambda number: abs(across[number] - middle))
            for number in row[1:]:
                length = abs(across[number] - across[row[0]]) / units
                network.branches.append((row[0], number, ohms[layer] * length / width, layer, width, label))
            if previous is not None:
                length = math.hypot(place - along[previous], across[row[0]] - across[previous]) / units
                network.branches.append((previous, row[0], ohms[layer] * length / width, layer, width, label))
            previous = row[0]


def solve(network, loads, fixed_pad):
    """Drop of every node fed from a pad, by a direct sparse LU solve."""
    count = len(network.layer)
    first = np.array([branch[0] for branch in network.branches], dtype=np.int64)
    second = np.array([branch[1] for branch in network.branches], dtype=np.int64)
    resistance = np.array([branch[2] for branch in network.branches])
    if np.any(resistance <= 0):
        raise InputError(f"{int(np.sum(resistance <= 0))} branches have no resistance")
    conductance = 1.0 / resistance
    load = np.zeros(count)
    for number, current in loads.items():
        load[number] += current
    fixed = fixed_pad >= 0

    # Leave out the nodes that no pad feeds
    graph = scipy.sparse.coo_matrix((np.ones(len(first)), (first, second)), shape=(count, count))
    _, labels = scipy.sparse.csgraph.connected_components(graph, directed=False)
    fed = np.isin(labels, np.unique(labels[fixed]))
    unknown = fed & ~fixed
    position = np.full(count, -1)
    position[unknown] = np.arange(int(unknown.sum()))

    # Build the conductance matrix of the unknown nodes
    rows, columns, values = [], [], []
    for a, b in ((first, second), (second, first)):
        keep = unknown[a]
        rows.append(position[a[keep]])
        columns.append(position[a[keep]])
        values.append(conductance[keep])
        both = keep & unknown[b]
        rows.append(position[a[both]])
        columns.append(position[b[both]])
        values.append(-conductance[both])
    size = int(unknown.sum())
    if size == 0 or not np.any(load[unknown] > 0):
        raise InputError("no load is fed from a pad")
    matrix = scipy.sparse.csc_matrix((np.concatenate(values), (np.concatenate(rows), np.concatenate(columns))),
                                     shape=(size, size))
    factor = scipy.sparse.linalg.splu(matrix)
    drop = np.zeros(count)
    drop[unknown] = factor.solve(load[unknown])
    drop[~fed] = np.nan

    # Find the branch currents, from the lower drop to the higher
    current = np.where(fed[first], (drop[second] - drop[first]) / resistance, 0.0)
    inflow = np.zeros(count)
    np.add.at(inflow, second, current)
    np.add.at(inflow, first, -current)
    residual = np.where(unknown, inflow - load, 0.0)
    return {"first": first, "second": second, "current": current, "drop": drop, "load": load, "fed": fed,
            "unknown": unknown, "residual": residual, "size": size}


# Pictures

COLOURS = np.array([[48, 18, 59], [40, 110, 230], [30, 190, 140], [230, 220, 40], [240, 110, 20], [180, 10, 10]],
                   dtype=float)
OVER = (255, 0, 255)
EMPTY = (215, 215, 215)
INK = (0, 0, 0)
PAPER = (255, 255, 255)

# 5 x 7 glyphs, one hex byte a row from the top, the leftmost column as bit 4
GLYPHS = {
    " ": "00000000000000", "!": "04040404040004", "%": "18190204081303", "(": "02040808080402",
    ")": "08040202020408", "*": "0004150e150400", "+": "0004041f040400", ",": "000000000c0408",
    "-": "0000001f000000", ".": "00000000000c0c", "/": "00010204081000", ":": "000c0c000c0c00",
    "=": "00001f001f0000", "<": "02040810080402", ">": "08040201020408", "?": "0e110102040004",
    "[": "0e08080808080e", "]": "0e02020202020e", "_": "0000000000001f",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c",
    "A": "0e1111111f1111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "1111110a040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "000f11110f010e", "h": "10101619111111",
    "i": "04000c0404040e", "j": "0200060202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e", "p": "00001e111e1010",
    "q": "00000d130f0101", "r": "00001619101010", "s": "00000e100e011e", "t": "08081c08080906",
    "u": "0000111111130d", "v": "00001111110a04", "w": "0000111115150a", "x": "0000110a040a11",
    "y": "000011110f010e", "z": "00001f0204081f",
}
GLYPHS = {char: bytes.fromhex(code) for char, code in GLYPHS.items()}


def text_width(text, scale=2):
    return len(text) * 6 * scale - scale


def draw_text(canvas, x, y, text, colour=INK, scale=2):
    """Draw text with its top-left corner at (x, y)."""
    for char in text:
        rows = GLYPHS.get(char, GLYPHS["?"])
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    top, left = y + row * scale, x + column * scale
                    if 0 <= top and top + scale <= canvas.shape[0] and 0 <= left and left + scale <= canvas.shape[1]:
                        canvas[top:top + scale, left:left + scale] = colour
        x += 6 * scale


def label(canvas, x, y, text, scale=2):
    """Text in a framed white box, kept inside the canvas."""
    width, height = text_width(text, scale) + 8, 7 * scale + 8
    x = int(min(max(x, 0), canvas.shape[1] - width))
    y = int(min(max(y, 0), canvas.shape[0] - height))
    canvas[y:y + height, x:x + width] = INK
    canvas[y + 1:y + height - 1, x + 1:x + width - 1] = PAPER
    draw_text(canvas, x + 4, y + 4, text, INK, scale)


def colour(values):
    """Map 0..1 to a dark-blue to red scale, over 1 to magenta, and no value to grey."""
    scaled = np.nan_to_num(np.clip(values, 0.0, 1.0)) * (len(COLOURS) - 1)
    low = np.floor(scaled).astype(int)
    high = np.minimum(low + 1, len(COLOURS) - 1)
    share = (scaled - low)[..., None]
    rgb = (COLOURS[low] * (1 - share) + COLOURS[high] * share).astype(np.uint8)
    rgb[np.nan_to_num(values) > 1.0] = OVER
    rgb[np.isnan(values)] = EMPTY
    return rgb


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


def picture(path, title, values, frame, taps, worst, scale_text, ticks):
    """A map with north up, a title, the taps and the worst spot marked, and a colour bar on the right."""
    rows, columns = values.shape
    left, top, bar_gap, bar_width, right, bottom = 12, 44, 16, 22, 96, 40
    canvas = np.full((top + rows + bottom, left + columns + bar_gap + bar_width + right, 3), 255, np.uint8)
    draw_text(canvas, left, 14, title)

    # Draw the map and its frame
    canvas[top:top + rows, left:left + columns] = colour(values)[::-1]
    canvas[top - 1, left - 1:left + columns + 1] = INK
    canvas[top + rows, left - 1:left + columns + 1] = INK
    canvas[top - 1:top + rows + 1, left - 1] = INK
    canvas[top - 1:top + rows + 1, left + columns] = INK

    def place(x, y):
        return left + (x - frame[0]) / frame[2], top + rows - 1 - (y - frame[1]) / frame[2]

    # Outline the taps and label them with their current
    for tap in taps:
        x1, y1 = place(tap["box"][0], tap["box"][1])
        x2, y2 = place(tap["box"][2], tap["box"][3])
        x1, x2, y1, y2 = int(x1), int(math.ceil(x2)), int(y2), int(math.ceil(y1))
        for inset, ink in ((0, INK), (1, PAPER), (2, INK)):
            canvas[y1 + inset, x1 + inset:x2 - inset + 1] = ink
            canvas[y2 - inset, x1 + inset:x2 - inset + 1] = ink
            canvas[y1 + inset:y2 - inset + 1, x1 + inset] = ink
            canvas[y1 + inset:y2 - inset + 1, x2 - inset] = ink
        text = f"{tap['short']} {tap['sizing_ma']:.1f} mA"
        below = tap["side"] == "north"
        label(canvas, (x1 + x2) / 2 - text_width(text) / 2 - 4, y2 + 4 if below else y1 - 26, text)

    # Ring the worst spot
    if worst:
        cx, cy = place(worst[0], worst[1])
        yy, xx = np.ogrid[:canvas.shape[0], :canvas.shape[1]]
        distance = np.hypot(xx - cx, yy - cy)
        canvas[(distance >= 9) & (distance < 12)] = INK
        canvas[(distance >= 12) & (distance < 14)] = PAPER
        text = worst[2]
        offset_x = 16 if cx < left + columns - text_width(text) - 40 else -text_width(text) - 24
        label(canvas, cx + offset_x, cy - 11, text)

    # Draw the colour bar and its scale
    bar_left = left + columns + bar_gap
    share = np.linspace(1.0, 0.0, rows - 16)[:, None].repeat(bar_width, axis=1)
    canvas[top + 16:top + rows, bar_left:bar_left + bar_width] = colour(share)
    canvas[top:top + 14, bar_left:bar_left + bar_width] = OVER
    draw_text(canvas, bar_left + bar_width + 4, top + 1, "over")
    for fraction, text in ticks:
        y = int(top + 16 + (rows - 17) * (1 - fraction))
        canvas[y, bar_left + bar_width:bar_left + bar_width + 3] = INK
        draw_text(canvas, bar_left + bar_width + 5, min(max(y - 7, top + 18), top + rows - 14), text)
    draw_text(canvas, canvas.shape[1] - text_width(scale_text) - 6, 14, scale_text)
    draw_text(canvas, left, top + rows + 8, "North up. Grey: no metal or load. Taps labelled with their current.")
    write_png(path, canvas)


def paint_segments(grid, pitch, frame, segments):
    """Worst value on each pixel that a segment or a via crosses."""
    for x1, y1, x2, y2, value in segments:
        c1 = int((min(x1, x2) - frame[0]) / pitch)
        c2 = int((max(x1, x2) - frame[0]) / pitch)
        r1 = int((min(y1, y2) - frame[1]) / pitch)
        r2 = int((max(y1, y2) - frame[1]) / pitch)
        r1, r2 = max(r1, 0), min(r2, grid.shape[0] - 1)
        c1, c2 = max(c1, 0), min(c2, grid.shape[1] - 1)
        window = grid[r1:r2 + 1, c1:c2 + 1]
        grid[r1:r2 + 1, c1:c2 + 1] = np.fmax(window, value)


def widen(grid):
    """Give every pixel the worst value around it, so that a hot spot of one pixel shows."""
    padded = np.pad(grid, 1, constant_values=np.nan)
    return np.fmax.reduce([padded[1 + dy:padded.shape[0] - 1 + dy, 1 + dx:padded.shape[1] - 1 + dx]
                           for dy in (-1, 0, 1) for dx in (-1, 0, 1)])


def fill_gaps(grid, passes=2):
    """Give empty pixels the worst value of their neighbours, to close the gaps between rows."""
    for _ in range(passes):
        padded = np.pad(grid, 1, constant_values=np.nan)
        neighbours = np.stack([padded[1 + dy:padded.shape[0] - 1 + dy, 1 + dx:padded.shape[1] - 1 + dx]
                               for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        grid = np.where(np.isnan(grid), np.fmax.reduce(neighbours, axis=0), grid)
    return grid


# Report

def tap_names(pads, die):
    """Side, place and short name of each pad, west to east on each side."""
    middle_y = (die[1] + die[3]) / 2
    taps = []
    for layer, box in pads:
        side = "north" if (box[1] + box[3]) / 2 > middle_y else "south"
        taps.append({"layer": layer, "box": box, "side": side, "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2})
    for side in ("north", "south"):
        same = sorted((tap for tap in taps if tap["side"] == side), key=lambda tap: tap["x"])
        places = {1: ["middle"], 2: ["west", "east"], 3: ["west", "middle", "east"]}.get(
            len(same), [str(number + 1) for number in range(len(same))])
        for tap, place in zip(same, places):
            tap["name"] = f"{side} {place}"
            tap["short"] = side[0].upper() + (place[0].upper() if place.isalpha() and place != "middle" else
                                              "M" if place == "middle" else place)
    return taps


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
    kit_lef = os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_tech.lef")
    platform_lef = os.path.join(platform, "lef/sg13g2_tech.lef")
    parser = argparse.ArgumentParser(description="Tap currents, current density and static drop of the supply grid "
                                                 "at the sizing load, by a direct solve of the extracted grid")
    parser.add_argument("ir", help="folder with NET.voltage.csv and NET.tcl of the sign-off ir check")
    parser.add_argument("--def", dest="def_file", default="build/layout/10_final.def")
    parser.add_argument("--lef", action="append", help="technology LEF with the current limits (repeatable)")
    parser.add_argument("--macro-lefs", action="append", help="folder of macro LEFs (repeatable, first wins)")
    parser.add_argument("--signoff-report", help="report.json of the sign-off run (default: beside the ir folder)")
    parser.add_argument("--power", default="build/verif2/power/power.json", help="own workload power summary")
    parser.add_argument("--factor", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=0.7, help="share of the LEF limit allowed")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--drop-limit-mv", type=float, default=24.0)
    parser.add_argument("--macro-load", choices=("terminal", "spread"), default="terminal",
                        help="macro current at a terminal node joined to every port, or spread along the ports")
    parser.add_argument("--kcl-limit", type=float, default=1e-6, help="worst node residual over the net's load")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--map-width", type=int, default=960, help="map width in pixels")
    parser.add_argument("--out", default="build/verif2/grid")
    args = parser.parse_args()
    lefs = args.lef or [kit_lef] + ([platform_lef] if os.path.isfile(platform_lef) else [])
    macro_folders = args.macro_lefs or [os.path.join(platform, "lef"), os.path.join(kit, "sg13g2_sram/lef")]
    signoff_report = args.signoff_report or os.path.join(os.path.dirname(os.path.abspath(args.ir)), "report.json")
    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    failures = []

    try:
        # Find the sizing load
        signoff_mw, signoff_from, own_mw, own_from = read_power_figures(signoff_report, args.power)
        print(f"grid: sign-off power {signoff_mw:.2f} mW ({signoff_from})")
        print(f"grid: own power {own_mw:.2f} mW ({own_from})")
        peak_mw = max(signoff_mw, own_mw)
        peak_source = "sign-off" if signoff_mw >= own_mw else "own"
        sizing_mw = args.factor * peak_mw
        print(f"grid: peak {peak_mw:.2f} mW (the higher, {peak_source}); sizing load {args.factor} x peak = "
              f"{sizing_mw:.2f} mW, {sizing_mw / args.supply:.2f} mA a net at {args.supply} V")

        # Read the limits
        stack, kinds, lef_limits = read_tech_lef(lefs)
        limits = {layer: value * args.share for layer, value in lef_limits.items()}
        for layer in sorted(limits, key=lambda name: stack.get(name, 0)):
            unit = "mA a cut" if kinds.get(layer) == "CUT" else "mA/um"
            print(f"grid: {layer} limit {lef_limits[layer]:g} {unit}, allowed {limits[layer]:.3f}")

        # Read the layout
        macros = read_macro_lefs(macro_folders)
        layout = read_def(args.def_file, args.nets, macros)
        units = layout["units"]
        die = layout["die"]
        print(f"grid: {args.def_file}: " + ", ".join(
            f"{net} {len(geometry['pads'])} pads, {len(geometry['wires'])} wires, {len(geometry['placed'])} vias, "
            f"{len(geometry['macro_pins'])} macro pins" for net, geometry in layout["nets"].items()))

        results = {"generator": "power/grid_report.py", "def": args.def_file, "ir": args.ir,
                   "macro_load": args.macro_load,
                   "signoff_mw": signoff_mw, "signoff_from": signoff_from, "own_mw": own_mw, "own_from": own_from,
                   "peak_mw": peak_mw, "factor": args.factor, "sizing_mw": sizing_mw, "share": args.share,
                   "limits": limits, "drop_limit_mv": args.drop_limit_mv, "kcl_limit": args.kcl_limit, "nets": {}}
        for net in args.nets:
            net_started = time.time()
            geometry = layout["nets"][net]
            watts, ohms, volts, sources = read_run_script(os.path.join(args.ir, f"{net}.tcl"))
            terminals = read_terminals(os.path.join(args.ir, f"{net}.voltage.csv"))
            terminal_points = {(row[0], row[1]): (round(row[3] * units), round(row[4] * units)) for row in terminals}
            if abs(volts - args.supply) > 1e-9:
                raise InputError(f"{net}: the solver ran at {volts} V, not {args.supply} V")
            if sorted(sources) != sorted(geometry["pads"]):
                failures.append(f"{net} the solver's sources differ from the DEF's supply pins")
            instance_mw = sum(watts.values()) * 1e3
            if instance_mw <= 0:
                raise InputError(f"{net}: the instance powers add up to nothing")
            scale = sizing_mw / instance_mw
            print(f"grid: {net} instance powers add up to {instance_mw:.2f} mW ({len(watts)} instances), "
                  f"scaled by {scale:.4f} to the sizing load")

            # Extract the network
            network = build_network(geometry, layout["vias"], units, ohms)
            loads, names, snapped, off_grid, compared = attach_loads(network, geometry, terminals, watts, scale,
                                                                     volts, args.macro_load)
            chain_shapes(network, ohms)
            if snapped:
                print(f"grid: {net} {len(snapped)} cell terminals lie up to {max(snapped):.3f} um outside their rail "
                      f"and are joined at its nearest point")
            if off_grid:
                failures.append(f"{net} {len(off_grid)} terminals are more than {SNAP_REACH_UM} um from any "
                                f"supply shape, first {off_grid[0][0]} at ({off_grid[0][2]}, {off_grid[0][3]})")

            # Hold the pads at the supply
            taps = tap_names(geometry["pads"], die)
            layer_of = np.array(network.layer)
            xs, ys = np.array(network.x), np.array(network.y)
            fixed_pad = np.full(len(xs), -1)
            for number, tap in enumerate(taps):
                x1, y1, x2, y2 = tap["box"]
                inside = (layer_of == tap["layer"]) & (xs >= x1) & (xs <= x2) & (ys >= y1) & (ys <= y2)
                fixed_pad[inside & (fixed_pad < 0)] = number
            print(f"grid: {net} network {len(xs)} nodes, {len(network.branches)} branches, "
                  f"{int(np.sum(fixed_pad >= 0))} nodes on the pads, {len(loads)} load nodes")

            # Solve and check the taps and KCL
            try:
                solution = solve(network, loads, fixed_pad)
            except InputError as error:
                raise InputError(f"{net}: {error}") from None
            current = solution["current"]
            drop = solution["drop"]
            first, second = solution["first"], solution["second"]
            load_total = float(solution["load"].sum())
            cut_off = float(solution["load"][~solution["fed"]].sum())
            if cut_off > 0:
                failures.append(f"{net} {cut_off * 1e3:.3f} mA of load is cut off from every pad")
            for number, tap in enumerate(taps):
                out_of = (fixed_pad[first] == number) & solution["unknown"][second]
                into = (fixed_pad[second] == number) & solution["unknown"][first]
                tap["sizing_ma"] = float(current[out_of].sum() - current[into].sum()) * 1e3
                tap["peak_ma"] = tap["sizing_ma"] / args.factor
                tap["branches"] = int(out_of.sum() + into.sum())
                if tap["branches"] == 0:
                    failures.append(f"{net} tap {tap['name']} at x {tap['x'] / units:.1f} um is connected to nothing")
                elif tap["sizing_ma"] <= 0:
                    failures.append(f"{net} tap {tap['name']} at x {tap['x'] / units:.1f} um delivers no current")
            tap_total = sum(tap["sizing_ma"] for tap in taps) / 1e3
            residual = np.abs(solution["residual"])
            worst_node = int(np.argmax(residual))
            kcl = {"worst_a": float(residual[worst_node]), "relative": float(residual[worst_node] / load_total),
                   "balance": float((tap_total - (load_total - cut_off)) / load_total),
                   "at": [xs[worst_node] / units, ys[worst_node] / units, network.layer[worst_node]]}
            print(f"grid: {net} solved {solution['size']} unknowns in {time.time() - net_started:.1f} s; "
                  f"worst KCL residual {kcl['worst_a']:.3e} A ({kcl['relative']:.2e} of the load) on "
                  f"{kcl['at'][2]} at ({kcl['at'][0]:.2f}, {kcl['at'][1]:.2f}); taps less loads "
                  f"{kcl['balance']:.2e} of the load")
            if not kcl["relative"] <= args.kcl_limit or not abs(kcl["balance"]) <= args.kcl_limit:
                failures.append(f"{net} KCL residual {kcl['relative']:.2e} (balance {kcl['balance']:.2e}) "
                                f"over {args.kcl_limit:g} of the load")
            for tap in sorted(taps, key=lambda item: (item["side"], item["x"])):
                print(f"grid: {net} tap {tap['name']:<13} x {tap['x'] / units:7.1f} um  "
                      f"{tap['peak_ma']:6.2f} mA at the peak, {tap['sizing_ma']:6.2f} mA at {args.factor} x peak")
            print(f"grid: {net} taps deliver {tap_total * 1e3:.2f} mA at {args.factor} x peak for "
                  f"{load_total * 1e3:.2f} mA of load")

            # Judge the density of every wire and via
            kind = np.array([branch[5] for branch in network.branches], dtype=object)
            layer_names = np.array([branch[3] for branch in network.branches], dtype=object)
            size = np.array([branch[4] for branch in network.branches], dtype=float)
            density = np.abs(current) * 1e3 / size
            is_via = np.array([kinds.get(layer) == "CUT" for layer in layer_names])
            is_pin = np.array([str(item).startswith("pin ") for item in kind])
            group = np.where(is_pin, layer_names + " macro pins", layer_names)
            allowed = np.array([limits.get(layer, np.nan) for layer in layer_names])
            ratio = density / allowed
            middle_x = (xs[first] + xs[second]) / 2 / units
            middle_y = (ys[first] + ys[second]) / 2 / units
            layers = {}
            wanted = [layer for layer in sorted(stack, key=stack.get)
                      if stack[layer] >= stack.get("Metal1", 0) and stack[layer] <= stack.get(taps[0]["layer"], 0)]
            for name in wanted + sorted(set(group[is_pin])):
                chosen = group == name
                layer = name.split()[0]
                unit = "mA a cut" if kinds.get(layer) == "CUT" else "mA/um"
                if layer not in limits:
                    failures.append(f"{net} {layer} has no current limit in the LEF")
                    continue
                if not chosen.any():
                    layers[name] = {"count": 0, "unit": unit}
                    print(f"grid: {net} {name:<9} no {'via' if unit == 'mA a cut' else 'wire'} of the grid")
                    continue
                index = np.flatnonzero(chosen)[int(np.argmax(density[chosen]))]
                over = int(np.sum(ratio[chosen] > 1.0))
                what = str(kind[index])
                cuts = (f", a column of {int(size[index])} cuts" if size[index] > 1 else ", one cut") if is_via[index] \
                    else f", {size[index]:.2f} um wide"
                layers[name] = {"count": int(chosen.sum()), "worst": float(density[index]), "unit": unit,
                                "ratio": float(ratio[index]), "over": over, "what": what + cuts,
                                "at": [float(middle_x[index]), float(middle_y[index])]}
                print(f"grid: {net} {name:<9} {int(chosen.sum()):7d} items, worst {density[index]:.4f} {unit} "
                      f"({ratio[index]:6.1%} of the allowed) at ({middle_x[index]:.2f}, {middle_y[index]:.2f}), "
                      f"{what}{cuts}; {over} over")
                if over:
                    failures.append(f"{net} {name}: {over} items over {limits[layer]:.3f} {unit}")

            # Judge the static drop at the loads
            load_nodes = np.array(sorted(loads))
            load_drop = drop[load_nodes] * 1e3
            fed_loads = ~np.isnan(load_drop)
            worst_load = load_nodes[fed_loads][int(np.argmax(load_drop[fed_loads]))]
            worst_drop = float(drop[worst_load] * 1e3)
            print(f"grid: {net} worst static drop {worst_drop:.2f} mV ({worst_drop / args.supply / 10:.2f}%) at "
                  f"({xs[worst_load] / units:.2f}, {ys[worst_load] / units:.2f}), {names[worst_load]}; limit "
                  f"{args.drop_limit_mv:g} mV; mean {np.mean(load_drop[fed_loads]):.2f} mV")
            if worst_drop > args.drop_limit_mv:
                failures.append(f"{net} static drop {worst_drop:.2f} mV over {args.drop_limit_mv:g} mV")

            # Compare with the sign-off solver at the same terminals
            solver_voltage = np.array([voltage for _, voltage in compared])
            supplied = np.median([row[5] for row in terminals]) > volts / 2
            solver_drop = (volts - solver_voltage if supplied else solver_voltage) * 1e3
            cell_nodes = np.array([number for number, _ in compared], dtype=np.int64)
            own_drop = drop[cell_nodes] * 1e3 * instance_mw / sizing_mw
            print(f"grid: {net} at the sign-off load ({instance_mw:.2f} mW) the worst cell drop is "
                  f"{np.nanmax(own_drop):.2f} mV by this solve and {np.max(solver_drop):.2f} mV by the sign-off "
                  f"solver")

            # Draw the maps
            pitch = (die[2] - die[0]) / args.map_width
            frame = (die[0], die[1], pitch)
            shape = (int(math.ceil((die[3] - die[1]) / pitch)), args.map_width)
            load_text = f"at {args.factor} x peak, {sizing_mw:.1f} mW"
            ir_grid = np.full(shape, np.nan)
            columns = np.clip(((xs[load_nodes] - die[0]) / pitch).astype(int), 0, shape[1] - 1)
            rows = np.clip(((ys[load_nodes] - die[1]) / pitch).astype(int), 0, shape[0] - 1)
            np.fmax.at(ir_grid, (rows, columns), load_drop / args.drop_limit_mv)
            ports = []
            for (instance, pin), rects in geometry["macro_pins"].items():
                number = network.index.get(("macro", *terminal_points.get((instance, pin), (None, None))))
                if number is not None:
                    ports += [box + (drop[number] * 1e3 / args.drop_limit_mv,) for _, box in rects]
            paint_segments(ir_grid, pitch, frame, ports)
            step = 4 if args.drop_limit_mv >= 16 else 2
            ticks = [(value / args.drop_limit_mv, f"{value:g}") for value in
                     np.arange(0, args.drop_limit_mv + 1e-9, step)]
            picture(os.path.join(args.out, f"ir_{net}.png"), f"{net} static drop {load_text}", fill_gaps(ir_grid),
                    frame, taps, (xs[worst_load], ys[worst_load], f"worst {worst_drop:.2f} mV"), "mV", ticks)
            percent_ticks = [(value / 100, f"{value}%") for value in range(0, 101, 20)]
            worst_item = int(np.nanargmax(ratio))
            for suffix, chosen, what in (("", np.ones(len(ratio), bool), "all layers"),
                                         ("_Metal5", (layer_names == "Metal5") & ~is_pin, "Metal5")):
                em_grid = np.full(shape, np.nan)
                segments = zip(xs[first[chosen]], ys[first[chosen]], xs[second[chosen]], ys[second[chosen]],
                               ratio[chosen])
                paint_segments(em_grid, pitch, frame, segments)
                em_grid = widen(em_grid)
                index = np.flatnonzero(chosen)[int(np.nanargmax(ratio[chosen]))] if chosen.any() else worst_item
                mark = (middle_x[index] * units, middle_y[index] * units,
                        f"worst {ratio[index]:.1%} {layer_names[index]}")
                picture(os.path.join(args.out, f"em_{net}{suffix}.png"),
                        f"{net} current density, {what}, {load_text}", em_grid, frame, taps, mark,
                        "% of allowed", percent_ticks)
            print(f"grid: {net} maps ir_{net}.png, em_{net}.png and em_{net}_Metal5.png in {args.out}")

            results["nets"][net] = {
                "instance_mw": instance_mw, "load_ma": load_total * 1e3, "cut_off_ma": cut_off * 1e3,
                "nodes": len(xs), "branches": len(network.branches), "unknowns": solution["size"],
                "taps": [{key: (list(value) if isinstance(value, tuple) else value) for key, value in tap.items()}
                         for tap in taps],
                "kcl": kcl, "layers": layers, "worst_drop_mv": worst_drop,
                "worst_drop_at": [xs[worst_load] / units, ys[worst_load] / units],
                "worst_drop_load": names[worst_load], "signoff_solver_drop_mv": float(np.max(solver_drop)),
                "own_drop_at_signoff_mv": float(np.nanmax(own_drop)),
                "seconds": time.time() - net_started,
            }
            for tap in results["nets"][net]["taps"]:
                tap["x_um"], tap["y_um"] = tap.pop("x") / units, tap.pop("y") / units
                tap["box_um"] = [value / units for value in tap.pop("box")]
            print(f"grid: {net} done in {time.time() - net_started:.1f} s")
    except InputError as error:
        for failure in failures:
            print(f"grid: {failure}")
        print(f"grid: {error}")
        print("GRID FAIL")
        return 1
    except Exception as error:
        traceback.print_exc()
        print(f"grid: the report crashed: {error!r}")
        print("GRID FAIL")
        return 1

    results["failures"] = failures
    json.dump(results, open(os.path.join(args.out, "grid.json"), "w"), indent=2)
    write_tables(os.path.join(args.out, "grid.rst"), results, stack)
    print(f"grid: grid.json and grid.rst in {args.out}, {time.time() - started:.0f} s in all")
    for failure in failures:
        print(f"grid: {failure}")
    print("GRID FAIL" if failures else "GRID PASS")
    return 1 if failures else 0


def write_tables(path, results, stack):
    """Taps, worst density by layer, worst drop and the KCL check as reStructuredText tables."""
    nets = list(results["nets"])
    factor = results["factor"]
    lines = [f".. Generated by {results['generator']} from {results['def']} and {results['ir']}", ""]
    lines += [f"Sizing load {factor} x {results['peak_mw']:.2f} mW = {results['sizing_mw']:.2f} mW. Sign-off power "
              f"{results['signoff_mw']:.2f} mW, own power {results['own_mw']:.2f} mW.", ""]
    for net in nets:
        lines += [f".. list-table:: {net} tap currents (mA)", "   :header-rows: 1", "",
                  "   * - Tap", "     - x (um)", "     - Peak", f"     - {factor} x peak"]
        for tap in sorted(results["nets"][net]["taps"], key=lambda item: (item["side"], item["x_um"])):
            lines += [f"   * - {tap['name'].capitalize()}", f"     - {tap['x_um']:.1f}",
                      f"     - {tap['peak_ma']:.2f}", f"     - {tap['sizing_ma']:.2f}"]
        lines.append("")
    lines += [f".. list-table:: Worst current density at {factor} x peak, in % of {results['share']:.0%} of the "
              "LEF limit", "   :header-rows: 1", "", "   * - Layer"] + [f"     - {net}" for net in nets]
    names = sorted({name for net in nets for name in results["nets"][net]["layers"]},
                   key=lambda name: (stack.get(name.split()[0], 0), name))
    for name in names:
        lines.append(f"   * - {name}")
        for net in nets:
            entry = results["nets"][net]["layers"].get(name)
            if not entry or not entry["count"]:
                lines.append("     - none")
            else:
                lines.append(f"     - {entry['ratio']:.1%} at ({entry['at'][0]:.1f}, {entry['at'][1]:.1f}), "
                             f"{entry['over']} over")
    lines += ["", f".. list-table:: Static drop at {factor} x peak and the KCL check", "   :header-rows: 1", "",
              "   * - Net", "     - Worst drop (mV)", "     - At (um)", "     - Worst KCL residual (A)",
              "     - Of the load"]
    for net in nets:
        entry = results["nets"][net]
        lines += [f"   * - {net}", f"     - {entry['worst_drop_mv']:.2f}",
                  f"     - ({entry['worst_drop_at'][0]:.1f}, {entry['worst_drop_at'][1]:.1f})",
                  f"     - {entry['kcl']['worst_a']:.2e}", f"     - {entry['kcl']['relative']:.1e}"]
    open(path, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
