#!/usr/bin/env python3
# Metal fill of the block

import argparse
import multiprocessing
import os
import subprocess
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the block's merged GDS")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True, help="filled GDS")
parser.add_argument("--shapes", required=True, help="fill shapes for the layout database")
parser.add_argument("--method", choices=["rules", "kit"], default="rules")
parser.add_argument("--work", help="folder of the scratch copies for the kit's script")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
parser.add_argument("--sram", default="RM_IHPSG13_")
args = parser.parse_args()

FILLER = 22
NOFILL = 23

# Fill rules by layer
# Metal1 to Metal5 take squares of 1 to 5 um, 0.42 um from drawn metal and from each other (MFil.a1,
# a2, b, c), and TopMetal1 and TopMetal2 shapes of 5 to 10 um, 3 um from drawn metal and from each
# other (TM1Fil.a, a1, b, c). Each pass fills what the larger squares left. The first pass spaces its
# 3 um squares by 1.2 um, so that open areas come to about half metal, under the maxima of 60% global
# and 75% in any 800 um window. The top metals keep 3.05 um, as the kit's script does, because an
# exact 3 um gives stray spacing markers there.
metal_rule = {"keepout": 0.42, "space": 0.42, "sizes": (1.0, 5.0), "passes": [(3.0, 3.0, 1.2), (1.0, 1.0, 0.42)]}
top_rule = {"keepout": 3.0, "space": 3.0, "sizes": (5.0, 10.0), "passes": [(10.0, 10.0, 3.05), (5.0, 5.0, 3.05)]}
layers = {
    "Metal1": dict(metal_rule, gds=8),
    "Metal2": dict(metal_rule, gds=10),
    "Metal3": dict(metal_rule, gds=30),
    "Metal4": dict(metal_rule, gds=50),
    "Metal5": dict(metal_rule, gds=67),
    "TopMetal1": dict(top_rule, gds=126),
    "TopMetal2": dict(top_rule, gds=134),
}

# The SRAMs are the kit's hard macros, and their abstracts obstruct Metal1 to Metal4 over the whole
# outline, so no fill goes inside their outlines on those layers.
sram_layers = {"Metal1", "Metal2", "Metal3", "Metal4"}

# Read the block
started = time.time()
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"fill: no cell {args.top} in {args.gds}")
die = top.bbox()
dbu = layout.dbu
srams = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith(args.sram):
        srams.insert(instance.bbox())
print(f"fill: {args.top} of {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um with {srams.count()} SRAMs, "
      f"method {args.method}", flush=True)
for name, rule in layers.items():
    if layout.find_layer(rule["gds"], FILLER) is not None:
        sys.exit(f"fill: the block already has fill on {name}")


def units(microns):
    return int(round(microns / dbu))


# Fill one tile of one layer
# The tile's edges are inset by half the widest spacing, so that squares of neighbouring tiles keep
# their spacing too. Returns the fill boxes in database units.
def fill_tile(task):
    name, box = task
    rule = layers[name]
    keepout = units(rule["keepout"])
    inset = units(max(space for width, height, space in rule["passes"])) // 2
    window = box.enlarged(keepout + 10, keepout + 10)
    blocked = db.Region()
    for datatype in (0, 2):
        index = layout.find_layer(rule["gds"], datatype)
        if index is not None:
            blocked.insert(top.begin_shapes_rec_touching(index, window))
    blocked = blocked.sized(keepout)
    if name in sram_layers:
        blocked += srams & db.Region(window)
    region = db.Region(box.enlarged(-inset, -inset)) - blocked
    scratch = db.Layout()
    scratch.dbu = dbu
    cell = scratch.create_cell("tile")
    target = scratch.layer(rule["gds"], FILLER)
    for width, height, space in rule["passes"]:
        if region.is_empty():
            break
        pattern = scratch.create_cell(f"fill_{width}")
        shape = db.Box(0, 0, units(width), units(height))
        pattern.shapes(target).insert(shape)
        left = db.Region()
        cell.fill_region(region, pattern.cell_index(), shape, db.Vector(units(width + space), 0),
                         db.Vector(0, units(height + space)), None, left, db.Vector(units(space), units(space)), None)
        region = left
    # Drop the squares that come too close to others
    # Each polygon of the free region gets a grid of its own, so squares on either side of a corner
    # where two polygons touch can end up nearer than the spacing, or overlap.
    sizes = {(units(width), units(height)) for width, height, space in rule["passes"]}
    fill = db.Region(cell.begin_shapes_rec(target)).merged()
    fill = db.Region([polygon.bbox() for polygon in fill.each()
                      if polygon.is_box() and (polygon.bbox().width(), polygon.bbox().height()) in sizes])
    fill -= fill.interacting(fill.space_check(units(rule["space"])).polygons())
    return name, [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in fill.each())]


# Fill the die tile by tile
def fill_rules():
    step = units(args.tile)
    tasks = []
    for name in layers:
        for x in range(die.left, die.right, step):
            for y in range(die.bottom, die.top, step):
                tasks.append((name, db.Box(x, y, min(x + step, die.right), min(y + step, die.top))))
    found = {name: [] for name in layers}
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        for done, (name, boxes) in enumerate(pool.imap_unordered(fill_tile, tasks, chunksize=4), 1):
            found[name].extend(boxes)
            if done % 100 == 0 or done == len(tasks):
                print(f"fill: {done} of {len(tasks)} tiles, {time.time() - started:.0f} s", flush=True)
    cell = layout.create_cell(f"{args.top}_fill")
    for name, boxes in found.items():
        shapes = cell.shapes(layout.layer(layers[name]["gds"], FILLER))
        for box in boxes:
            shapes.insert(db.Box(*box))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    return layout, top


# Run the kit's script on a marked copy
# The script fills only inside a seal ring, which the chip adds, so a ring on EdgeSeal stands just
# outside the die while it runs. The kit's exclusion layers keep its fill off the SRAM outlines on
# Metal1 to Metal4. Its Activ and GatPoly step is left out, as the extraction has no layer below
# Metal1. The marks are taken off the result.
def fill_kit():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    marks = [(39, 0)] + [(layers[name]["gds"], NOFILL) for name in sorted(sram_layers)]
    for mark in marks[1:]:
        if layout.find_layer(*mark) is not None:
            sys.exit(f"fill: the block already has shapes on {mark[0]}/{mark[1]}")
    top.shapes(layout.layer(*marks[0])).insert(db.Region(die.enlarged(20000, 20000)) - db.Region(die))
    for mark in marks[1:]:
        top.shapes(layout.layer(*mark)).insert(srams)
    os.makedirs(args.work, exist_ok=True)
    marked = os.path.join(args.work, f"{args.top}_marked.gds")
    filled = os.path.join(args.work, f"{args.top}_kit_fill.gds")
    layout.write(marked)
    script = os.path.join(kit, "libs.tech/klayout/tech/scripts/filler.py")
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script, "-rd", f"output_file={filled}", "-rd", "no_activ", marked]
    print("fill: " + " ".join(command), flush=True)
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech/klayout"))
    subprocess.run(command, env=environment, check=True)
    result = db.Layout()
    result.read(filled)
    result_top = result.cell(args.top)
    for mark in marks:
        result_top.shapes(result.layer(*mark)).clear()
    return result, result_top


result, result_top = fill_rules() if args.method == "rules" else fill_kit()

# List the fill for the layout database and give its share of the die
# The spacing between fill shapes and their sizes are checked here, because the kit's deck checks
# only their width and their spacing to drawn metal.
die_area = die.area() * dbu ** 2
count = 0
faults = 0
for path in (args.shapes, args.out):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
with open(args.shapes, "w") as out:
    for name, rule in layers.items():
        index = result.find_layer(rule["gds"], FILLER)
        fill = db.Region()
        if index is not None:
            for item in result_top.begin_shapes_rec(index).each():
                box = item.shape().bbox().transformed(item.trans())
                out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                fill.insert(box)
        smallest, largest = (units(size) for size in rule["sizes"])
        spacing = fill.space_check(units(rule["space"])).count() + fill.count() - fill.merged().count()
        sizes = fill.width_check(smallest).count() + fill.with_bbox_max(largest + 1, None).count()
        faults += spacing + sizes
        count += fill.count()
        area = fill.area() * dbu ** 2
        print(f"fill: {name:9} {fill.count():8} shapes {area:12,.0f} um2, {100 * area / die_area:5.1f}% of the die, "
              f"{spacing} spacing and {sizes} size faults")
result.write(args.out)
print(f"fill: {count} shapes written to {args.out} and {args.shapes} in {time.time() - started:.0f} s")
if faults:
    sys.exit(f"fill: {faults} faults between fill shapes")
