#!/usr/bin/env python3
# Floorplan picture by unit

import argparse
import os
import re
import sys
import textwrap
import time
from collections import Counter

# Keep the linear algebra libraries to one thread, since the picture needs none of them.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "power"))
from grid_report import INK, draw_text, label, text_width, write_png  # noqa: E402

# Unit colours, given to the units in order of cell count
PALETTE = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189), (140, 86, 75),
           (227, 119, 194), (188, 189, 34), (23, 190, 207), (0, 60, 120), (240, 200, 0), (110, 0, 70),
           (0, 120, 90)]
OTHER_COLOUR = (0, 0, 0)
FLOW_GREY = (180, 180, 180)
LOOSE_GREY = (120, 120, 120)
MACRO_FILL = (222, 226, 236)
TIER_INK = (60, 60, 60)
REGION_INK = (200, 0, 160)
SUPPLY_INK = {"VDD": (220, 30, 30), "VSS": (30, 60, 220)}

# Pins that carry a clock or the scan chain, which say nothing about a gate's unit
IGNORED_PINS = {"CLK", "A_CLK", "SCD", "SCE"}
NOT_DRAWN = re.compile(r"^sg13g2_(fill|decap|antenna)")
CLOCK_TREE = re.compile(r"^clk")
GENERATED = re.compile(r"^_\d+_$")
SUBSAMPLE = 5
SMOOTHING = 1
MIN_COVER = 0.15

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEFs")
parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl"))
parser.add_argument("--region", default="apb")
parser.add_argument("--tap-layer", default="TopMetal1")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--out", required=True)
args = parser.parse_args()
start = time.time()


def fail(message):
    sys.exit(f"floorplan-picture: FAIL {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Read the LEF sizes and output pins
masters = {}
sites = {}
for path in args.lef:
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read LEF {path}: {error.strerror}")
    macro = pin = site = None
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO" and len(fields) == 2:
            macro = fields[1]
            masters[macro] = {"size": None, "outputs": set(), "block": False}
        elif fields[0] == "CLASS" and macro and len(fields) > 1:
            masters[macro]["block"] = fields[1].rstrip(";") == "BLOCK"
        elif fields[0] == "SITE" and len(fields) > 1 and macro is None:
            site = fields[1]
        elif fields[0] == "SIZE" and len(fields) >= 4:
            size = (float(fields[1]), float(fields[3]))
            if macro:
                masters[macro]["size"] = size
            elif site:
                sites[site] = size
        elif fields[0] == "PIN" and macro and len(fields) > 1:
            pin = fields[1]
        elif fields[0] == "DIRECTION" and macro and pin and fields[1].startswith("OUTPUT"):
            masters[macro]["outputs"].add(pin)
        elif fields[0] == "END" and len(fields) > 1:
            if fields[1] == macro:
                macro = pin = None
            elif fields[1] == pin:
                pin = None
            elif fields[1] == site:
                site = None
print(f"floorplan-picture: {len(masters)} masters from {len(args.lef)} LEFs", flush=True)

# Read the tiers from the settings
try:
    settings = open(args.settings).read()
except OSError as error:
    fail(f"cannot read the settings {args.settings}: {error.strerror}")
tiers = {}
for name in ("north_tier", "south_tier"):
    found = re.search(rf"^set\s+{name}\s+([0-9.]+)", settings, re.MULTILINE)
    if not found:
        fail(f"no {name} in {args.settings}")
    tiers[name] = float(found.group(1))

# Split the DEF into sections
try:
    text = open(args.def_file).read()
except (OSError, UnicodeDecodeError) as error:
    fail(f"cannot read DEF {args.def_file}: {getattr(error, 'strerror', None) or error}")


def section(name, required=True):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.MULTILINE | re.DOTALL)
    if not found:
        if required:
            fail(f"no {name} section in {args.def_file}")
        return ""
    return found.group(1)


design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
units_line = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
die_line = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.MULTILINE)
if not (design and units_line and die_line):
    fail(f"{args.def_file} lacks DESIGN, UNITS or a rectangular DIEAREA")
dbu = float(units_line.group(1))
die = [int(value) / dbu for value in die_line.groups()]
components = section("COMPONENTS")
pins = section("PINS")
nets = section("NETS")
regions = section("REGIONS", required=False)

# Find the core from the rows
core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
row_pattern = r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
for found in re.finditer(row_pattern, text, re.MULTILINE):
    site, x, y, _, count, repeat, step_x, step_y = found.groups()
    if site not in sites:
        fail(f"row site {site} is in no LEF")
    x, y = int(x) / dbu, int(y) / dbu
    width = int(count) * int(step_x) / dbu if int(count) > 1 else sites[site][0]
    height = int(repeat) * int(step_y) / dbu if int(repeat) > 1 else sites[site][1]
    core = [min(core[0], x), min(core[1], y), max(core[2], x + width), max(core[3], y + height)]
if core[0] == float("inf"):
    fail(f"no ROW in {args.def_file}")

# Read the placed components
names, boxes, kinds, units = [], [], [], []
missing = Counter()
unplaced = 0
for statement in components.split(";"):
    fields = statement.split()
    if len(fields) < 3 or fields[0] != "-":
        continue
    name, master = unescape(fields[1]), fields[2]
    if master not in masters or masters[master]["size"] is None:
        missing[master] += 1
        continue
    placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
    if not placed:
        unplaced += 1
        continue
    width, height = masters[master]["size"]
    if placed.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(placed.group(1)) / dbu, int(placed.group(2)) / dbu
    if NOT_DRAWN.match(master):
        kind = "skip"
    elif masters[master]["block"]:
        kind = "macro"
    elif CLOCK_TREE.match(name):
        kind = "clock"
    elif GENERATED.match(name):
        kind = "generated"
    elif name.startswith("u_"):
        kind = "named"
    else:
        kind = "flow"
    names.append(name)
    boxes.append((x, y, x + width, y + height, master))
    kinds.append(kind)
    units.append(name.split(".")[0] if kind in ("named", "macro") else None)
if missing:
    listed = ", ".join(f"{master} ({count})" for master, count in missing.most_common(5))
    fail(f"{sum(missing.values())} components have a master in none of the LEFs: {listed}")
if not names:
    fail(f"no placed components in {args.def_file}")
index_of = {name: index for index, name in enumerate(names)}
print(f"floorplan-picture: {len(names)} components, {kinds.count('macro')} SRAMs, {unplaced} unplaced", flush=True)

# Connect the nets
# Only the connection list before the first option is read, since the wiring makes up most of the section.
loads_of = [[] for _ in names]
drivers_of = [[] for _ in names]
for statement in re.split(r"\n\s*-\s", nets)[1:]:
    head = statement.split("+", 1)[0].split(";", 1)[0]
    drivers, loads = [], []
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        if instance == "PIN":
            continue
        index = index_of.get(unescape(instance))
        if index is None:
            continue
        if pin in masters[boxes[index][4]]["outputs"]:
            drivers.append(index)
        elif pin not in IGNORED_PINS:
            loads.append(index)
    for driver in drivers:
        loads_of[driver].extend(loads)
        for load in loads:
            drivers_of[load].append(driver)

# Give each gate the unit that most of its loads belong to
# The units spread back from the registers and SRAMs one logic level at a time, through the
# buffers of the flow too, so that a gate behind a repair buffer still finds its register.
frontier = [index for index, unit in enumerate(units) if unit]
levels = 0
while frontier:
    candidates = sorted({driver for index in frontier for driver in drivers_of[index]
                         if units[driver] is None and kinds[driver] in ("generated", "flow")})
    found = {}
    for index in candidates:
        votes = Counter(units[load] for load in loads_of[index] if units[load])
        if votes:
            found[index] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
    for index, unit in found.items():
        units[index] = unit
    frontier = list(found)
    levels += bool(found)
generated = [index for index, kind in enumerate(kinds) if kind == "generated"]
loose = sum(1 for index in generated if units[index] is None)
print(f"floorplan-picture: {len(generated) - loose} of {len(generated)} generated gates given a unit "
      f"in {levels} levels, {loose} feed no register", flush=True)

# Order the units by size
# Units with under 0.1% of the cells (the reset and interrupt synchronizers) share one colour, since
# none of them would show on its own.
counts = Counter(units[index] for index, kind in enumerate(kinds) if kind in ("named", "generated") and units[index])
ranked = [unit for unit, _ in sorted(counts.items(), key=lambda item: (-item[1], item[0]))]
unit_names = [unit for unit in ranked if counts[unit] >= 0.001 * sum(counts.values())][:len(PALETTE)]
others = sorted(set(ranked) - set(unit_names))
flow_count = sum(1 for kind in kinds if kind in ("clock", "flow"))
paints = [(PALETTE[number], f"{unit} {counts[unit]:,}") for number, unit in enumerate(unit_names)]
if others:
    paints.append((OTHER_COLOUR, f"{len(others)} other units {sum(counts[unit] for unit in others):,}"))
paints += [(FLOW_GREY, f"clock tree and repair {flow_count:,}"), (LOOSE_GREY, f"feed no register {loose:,}")]
code_of = {unit: number + 1 for number, unit in enumerate(unit_names)}
code_of.update({unit: len(unit_names) + 1 for unit in others})
flow_code, loose_code = len(paints) - 1, len(paints)
entries = paints + [(MACRO_FILL, "SRAM"), (SUPPLY_INK["VDD"], "VDD tap"), (SUPPLY_INK["VSS"], "VSS tap")]

# Lay out the canvas
margin, title_height, edge_room = 14, 52, 26
notes = ("Gates named by synthesis take the unit of the registers and SRAMs that they feed. "
         "Clock tree, port buffer and repair cells show only where no unit cell is near, and fill is not drawn. ")
if others:
    notes += f"The other units are {', '.join(others)}. "
notes += "North is up. Drawn by flow/unit_picture.py."
note_lines = textwrap.wrap(notes, (args.width - 2 * margin) // 12)
scale = (args.width - 2 * margin) / (die[2] - die[0])
die_columns = args.width - 2 * margin
die_rows = int(round((die[3] - die[1]) * scale))
die_left, die_top = margin, title_height + edge_room
legend_top = die_top + die_rows + edge_room + 10
legend_rows = (len(entries) + 1) // 2
canvas_height = legend_top + 30 + legend_rows * 24 + len(note_lines) * 20 + 8
canvas = np.full((canvas_height, args.width, 3), 255, np.uint8)


def to_pixel(x, y):
    return die_left + (x - die[0]) * scale, die_top + (die[3] - y) * scale


def pixel_box(box):
    left, bottom = to_pixel(box[0], box[1])
    right, top = to_pixel(box[2], box[3])
    return int(round(left)), int(round(top)), int(round(right)), int(round(bottom))


# Paint the cells on a fine grid
fine = scale * SUBSAMPLE
grid = np.zeros((die_rows * SUBSAMPLE, die_columns * SUBSAMPLE), np.uint8)
for index, (x1, y1, x2, y2, _) in enumerate(boxes):
    kind = kinds[index]
    if kind in ("skip", "macro"):
        continue
    if kind in ("clock", "flow"):
        code = flow_code
    else:
        code = code_of.get(units[index], loose_code)
    left = int((x1 - die[0]) * fine)
    right = max(int((x2 - die[0]) * fine), left + 1)
    top = int((die[3] - y2) * fine)
    bottom = max(int((die[3] - y1) * fine), top + 1)
    grid[max(top, 0):bottom, max(left, 0):right] = code

# Colour each pixel by the unit that covers most of its neighbourhood
# Fill takes about two fifths of the rows and is not drawn, so single pixels would leave the units
# speckled, and the window of 3 x 3 pixels closes those gaps. The clock tree and repair cells lie
# among the units' own, so they show only where no unit cell is near.
blocks = grid.reshape(die_rows, SUBSAMPLE, die_columns, SUBSAMPLE).transpose(0, 2, 1, 3)
blocks = blocks.reshape(die_rows, die_columns, -1)
tally = np.stack([(blocks == code).sum(axis=2) for code in range(1, loose_code + 1)], axis=2)
padded = np.pad(tally, ((SMOOTHING, SMOOTHING), (SMOOTHING, SMOOTHING), (0, 0)))
window = sum(padded[row:row + die_rows, column:column + die_columns]
             for row in range(2 * SMOOTHING + 1) for column in range(2 * SMOOTHING + 1))
covered = window.sum(axis=2) >= MIN_COVER * (2 * SMOOTHING + 1) ** 2 * SUBSAMPLE ** 2
unit_window = window[:, :, :flow_code - 1]
best = np.where(unit_window.sum(axis=2) > 0, np.argmax(unit_window, axis=2),
                flow_code - 1 + np.argmax(window[:, :, flow_code - 1:], axis=2))
lookup = np.array([ink for ink, _ in paints], np.uint8)
picture = np.where(covered[:, :, None], lookup[best], np.uint8(255))
canvas[die_top:die_top + die_rows, die_left:die_left + die_columns] = picture


def frame(box, ink, thickness=1, dash=0):
    left, top, right, bottom = box
    left, right = max(left, 0), min(right, canvas.shape[1] - 1)
    for inset in range(thickness):
        for row in (top + inset, bottom - inset):
            line = np.arange(left, right + 1)
            if dash:
                line = line[((line - left) // dash) % 2 == 0]
            canvas[row, line] = ink
        for column in (left + inset, right - inset):
            line = np.arange(top, bottom + 1)
            if dash:
                line = line[((line - top) // dash) % 2 == 0]
            canvas[line, column] = ink


# Draw the SRAMs with their short names
for index, kind in enumerate(kinds):
    if kind != "macro":
        continue
    box = pixel_box(boxes[index])
    canvas[box[1]:box[3] + 1, box[0]:box[2] + 1] = MACRO_FILL
    frame(box, INK, 2)
    parts = names[index].split(".")
    short = re.sub(r"^u_", "", parts[-2] if len(parts) > 1 else parts[0])
    width = text_width(short)
    draw_text(canvas, (box[0] + box[2] - width) // 2, (box[1] + box[3]) // 2 - 7, short, INK)

# Outline the tiers
north_bottom = core[3] - tiers["north_tier"]
south_top = core[1] + tiers["south_tier"]
tier_boxes = [("north tier", (core[0], north_bottom, core[2], core[3])),
              ("lane band", (core[0], south_top, core[2], north_bottom)),
              ("south tier", (core[0], core[1], core[2], south_top))]
for text_label, box in tier_boxes:
    left, top, right, bottom = pixel_box(box)
    frame((left, top, right, bottom), TIER_INK, 2, dash=8)
    label(canvas, left + 4, top + 5, f"{text_label} {box[3] - box[1]:.0f} um")

# Outline the APB region
region = re.search(rf"^\s*-\s+{re.escape(args.region)}\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+)", regions, re.MULTILINE)
if not region:
    fail(f"no region {args.region} in {args.def_file}")
corners = [int(value) / dbu for value in re.findall(r"-?\d+", region.group(1))]
for number in range(0, len(corners) - 3, 4):
    box = pixel_box(corners[number:number + 4])
    frame(box, REGION_INK, 3)
    text_label = f"{args.region.upper()} region"
    label(canvas, box[2] - text_width(text_label) - 8, box[1] - 24, text_label)

# Mark the supply taps
def turn(x, y, orientation):
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x)}[orientation]


taps = []
for statement in pins.split(";"):
    head = re.match(r"\s*-\s+(\S+)\s+\+\s*NET\s+(\S+)", statement)
    if not head or not re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
        continue
    for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
        shape = re.search(rf"\+\s*LAYER\s+{re.escape(args.tap_layer)}\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
        if shape and place:
            x, y = int(place.group(1)), int(place.group(2))
            ends = [turn(int(shape.group(1)), int(shape.group(2)), place.group(3)),
                    turn(int(shape.group(3)), int(shape.group(4)), place.group(3))]
            xs, ys = [x + end[0] for end in ends], [y + end[1] for end in ends]
            taps.append((head.group(2), [min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu]))
if not taps:
    fail(f"no {args.tap_layer} supply pins in {args.def_file}")
middle = (die[1] + die[3]) / 2
for net, box in taps:
    left, top, right, bottom = pixel_box(box)
    canvas[top:bottom + 1, left:right + 1] = SUPPLY_INK.get(net, INK)
    frame((left, top, right, bottom), INK, 1)
    centre = (box[0] + box[2]) / 2
    north = (box[1] + box[3]) / 2 > middle
    same_side = [(other[0] + other[2]) / 2 for _, other in taps
                 if ((other[1] + other[3]) / 2 > middle) == north and other is not box]
    nearest = min(same_side, key=lambda other: abs(other - centre), default=centre)
    width = text_width(net)
    x = right - width if nearest > centre else left
    y = die_top - 20 if north else die_top + die_rows + 6
    draw_text(canvas, x, y, net, SUPPLY_INK.get(net, INK))

# Frame the die
frame((die_left - 1, die_top - 1, die_left + die_columns, die_top + die_rows), INK, 1)

# Write the title
draw_text(canvas, margin, 8, f"{design.group(1)}: SRAMs, tiers and standard cells by unit")
draw_text(canvas, margin, 28, f"from {args.def_file}")

# Write the legend
draw_text(canvas, margin, legend_top - 4, "Standard cells by unit, with their count")
column_width = (args.width - 2 * margin) // 2
for number, (ink, text_entry) in enumerate(entries):
    x = margin + (number // legend_rows) * column_width
    y = legend_top + 20 + (number % legend_rows) * 24
    canvas[y:y + 16, x:x + 16] = ink
    frame((x, y, x + 15, y + 15), INK, 1)
    draw_text(canvas, x + 22, y + 1, text_entry)
for number, line in enumerate(note_lines):
    draw_text(canvas, margin, legend_top + 30 + legend_rows * 24 + number * 20, line)

write_png(args.out, canvas)
print(f"floorplan-picture: wrote {args.out}, {canvas.shape[1]} x {canvas.shape[0]} px, "
      f"{os.path.getsize(args.out) / 1000:.0f} kB, {time.time() - start:.1f} s")
