#!/usr/bin/env python3
# GDS merge

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True, help="cell and SRAM layouts")
parser.add_argument("--map", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--sram", default=r"RM_IHPSG13_")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the kit's layouts in place of the LEF views
# Every path is made absolute, since the reader takes relative ones from the DEF's folder and then
# loses the vias with no more than a warning.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(args.map)
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
config.macro_resolution_mode = 0
config.produce_via_geometry = True
config.produce_pins = True
config.produce_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_cell_outlines = False
config.produce_regions = False
layout = db.Layout()
print(f"gds: reading {args.def_file}", flush=True)
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# Check that every placed cell brings its drawn layout
# A master that the GDS files lack would come in with its LEF shapes alone, which lie on the
# layers of the map. A drawn cell has shapes on the device layers too.
mapped = set()
for line in open(args.map):
    fields = line.split()
    if len(fields) == 4 and not line.startswith("#"):
        mapped.add((int(fields[2]), int(fields[3])))
drawn = [index for index in layout.layer_indexes()
         if (layout.get_info(index).layer, layout.get_info(index).datatype) not in mapped]
failures = []
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(config.via_cellname_prefix):
        continue
    placed[name] = placed.get(name, 0) + 1
for name, count in sorted(placed.items()):
    cell = layout.cell(name)
    if all(cell.dbbox_per_layer(index).empty() for index in drawn):
        failures.append(f"{name} ({count} placed) has no drawn layout")
srams = {name: count for name, count in placed.items() if re.match(args.sram, name)}
cells = sum(count for name, count in placed.items() if name not in srams)
print(f"gds: {sum(srams.values())} SRAMs of {len(srams)} kinds, {cells} cells of {len(placed) - len(srams)} kinds")
if sum(srams.values()) == 0:
    failures.append("no SRAM is placed")
if cells == 0:
    failures.append("no standard cell is placed")

# Check the pins of the block
pin_layers = [layout.layer(info) for info in layout.layer_infos() if info.datatype == 2]
label_layers = [layout.layer(info) for info in layout.layer_infos() if info.datatype == 25]
labels = set()
for index in label_layers:
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.add(shape.text_string)
pin_shapes = sum(top.shapes(index).size() for index in pin_layers)
print(f"gds: {pin_shapes} pin shapes and {len(labels)} pin labels in {args.top}")
if not labels or pin_shapes < len(labels):
    failures.append("the block's pins lack shapes or labels")

if failures:
    for failure in failures:
        print(f"gds: FAIL {failure}")
    sys.exit(1)

# Write the merged layout
layout.write(args.out)
print(f"gds: wrote {args.out}")
