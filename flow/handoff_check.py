#!/usr/bin/env python3
# Hand-off read-back summary

import argparse
import filecmp
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, help="hand-off folder")
parser.add_argument("--lef", required=True, help="abstract that the layout tool read")
parser.add_argument("--check", required=True, help="folder of the layout tool's read-back sessions")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
parser.add_argument("--chains", required=True, help="chain order written at scan stitching")
parser.add_argument("--gds", required=True, help="GDS of the layout that sign-off reads")
parser.add_argument("--signoff", required=True, help="report.json of a sign-off run with timing on the same DEF")
parser.add_argument("--map", default="flow/gds_layers.map")
parser.add_argument("--top", required=True)
parser.add_argument("--sessions", nargs="+", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "mbist"]
ABSTRACT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE_LAYER = "TopMetal2"
SUPPLY_PAD_UM = 30.0
SUPPLY_PADS = {"north": 3, "south": 2}
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SETUP_TOLERANCE = 0.020
HOLD_TOLERANCE = 0.010

report = open(args.report, "w")
failures = []


def say(text):
    print(text, flush=True)
    report.write(text + "\n")


def fail(text):
    failures.append(text)
    say(f"FAIL {text}")


def nm(value):
    return int(round(float(value) * 1000))


# Files of the hand-off
def check_files():
    top = args.top
    names = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_scan_chains.txt"]
    names += [f"{top}_{corner}.lib" for corner in CORNERS]
    names += [f"{top}_{corner}.spef" for corner in CORNERS]
    names += [f"{top}_{mode}.sdc" for mode in MODES]
    say("files: hand-off views")
    for name in names:
        path = os.path.join(args.handoff, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"files: {path} is missing or empty")
            continue
        say(f"  {name:28s} {os.path.getsize(path):>12,d} bytes")


# Sessions of the layout tool
def session_logs():
    logs = {}
    for session in args.sessions:
        log = os.path.join(args.check, f"{session}.log")
        status = os.path.join(args.check, f"{session}.status")
        if not os.path.isfile(log) or not os.path.isfile(status):
            fail(f"session {session}: no log or exit status in {args.check}")
            continue
        code = open(status).read().strip()
        text = open(log).read()
        if code != "0":
            fail(f"session {session}: the layout tool ended with exit status {code}, see {log}")
        for line in text.splitlines():
            if re.search(r"^Error|\[ERROR|not found", line):
                fail(f"session {session}: {line.strip()}")
        logs[session] = text
    say(f"sessions: {len(logs)} of {len(args.sessions)} read ({', '.join(args.sessions)})")
    return logs


# Abstract as the layout tool read it
def read_abstract():
    path = os.path.join(args.check, "lef_shapes.txt")
    size = None
    pins = defaultdict(list)
    kinds = {}
    obstructions = []
    for line in open(path):
        fields = line.split()
        if fields[0] == "size":
            size = (nm(fields[1]), nm(fields[2]))
        elif fields[0] == "pin":
            name, direction, use, layer = fields[1:5]
            pins[name].append((layer, *[nm(value) for value in fields[5:9]]))
            kinds[name] = (direction, use)
        elif fields[0] == "obs":
            obstructions.append((fields[1], *[nm(value) for value in fields[2:6]]))
        else:
            raise ValueError(f"unread line in {path}: {line.strip()}")
    if size is None:
        raise ValueError(f"no size in {path}")
    return size, pins, kinds, obstructions


# Die and pins of the final DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def read_def():
    units = None
    die = None
    pins = defaultdict(list)
    directions = {}
    text = []
    inside = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    if units is None or die is None or not text:
        raise ValueError(f"{args.def_file} has no units, die area or pins")
    scale = 1000 / units
    for entry in " ".join(text).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        directions[name] = direction.group(1) if direction else ""
        ports = re.split(r"\+ PORT", entry)
        for port in ports[1:] if len(ports) > 1 else ports:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ValueError(f"pin {name} of {args.def_file} is not placed")
            x0, y0, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, ax, ay, bx, by in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                turn = ORIENTATIONS[orientation]
                corners = [turn(int(ax), int(ay)), turn(int(bx), int(by))]
                xs = [x0 + corner[0] for corner in corners]
                ys = [y0 + corner[1] for corner in corners]
                pins[name].append((layer, round(min(xs) * scale), round(min(ys) * scale),
                                   round(max(xs) * scale), round(max(ys) * scale)))
    width = round((die[2] - die[0]) * scale)
    height = round((die[3] - die[1]) * scale)
    return (width, height), pins, directions


def side_of(shape, size):
    layer, x0, y0, x1, y1 = shape
    width, height = size
    if y1 == height:
        return "north"
    if y0 == 0:
        return "south"
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    return "inside"


# Abstract against the final DEF
def check_abstract():
    size, pins, kinds, obstructions = read_abstract()
    die, def_pins, def_directions = read_def()
    say(f"lef: {args.lef}")
    say(f"  SIZE {size[0] / 1000:.3f} BY {size[1] / 1000:.3f} um, DEF die {die[0] / 1000:.3f} x {die[1] / 1000:.3f} um")
    if size != die:
        fail(f"lef: SIZE {size[0] / 1000:.3f} x {size[1] / 1000:.3f} differs from the DEF die {die[0] / 1000:.3f} x {die[1] / 1000:.3f}")

    # Compare every pin shape by name, layer and rectangle
    mismatched = []
    for name in sorted(set(pins) | set(def_pins)):
        if name not in pins:
            mismatched.append(f"{name} is in the DEF only")
        elif name not in def_pins:
            mismatched.append(f"{name} is in the LEF only")
        elif Counter(pins[name]) != Counter(def_pins[name]):
            lef_shape = sorted(set(pins[name]) - set(def_pins[name]))
            def_shape = sorted(set(def_pins[name]) - set(pins[name]))
            mismatched.append(f"{name} LEF {describe(lef_shape)} against DEF {describe(def_shape)}")
        elif kinds[name][0] != def_directions[name]:
            mismatched.append(f"{name} is {kinds[name][0]} in the LEF and {def_directions[name]} in the DEF")
    for text in mismatched[:20]:
        fail(f"lef: pin {text}")
    if len(mismatched) > 20:
        fail(f"lef: {len(mismatched) - 20} more pins differ")
    shapes = sum(len(shape) for shape in pins.values())
    say(f"  {len(pins)} pins with {shapes} shapes read; {len(pins) - len(mismatched)} agree with the DEF in name, layer and rectangle")

    # Sum up the signal pins by side and layer
    signals = {name: shape for name, shape in pins.items() if kinds[name][1] == "SIGNAL"}
    by_side = Counter()
    for name, shape in signals.items():
        for item in shape:
            by_side[(side_of(item, size), item[0])] += 1
    for (side, layer), count in sorted(by_side.items()):
        spots = [item for shape in signals.values() for item in shape if side_of(item, size) == side and item[0] == layer]
        along = [(item[1] + item[3]) / 2000 if side in ("north", "south") else (item[2] + item[4]) / 2000 for item in spots]
        say(f"  signal pins {side:5s} {layer:9s} {count:4d}, from {min(along):8.2f} to {max(along):8.2f} um along the edge")
        if side == "inside":
            fail(f"lef: {count} signal pin shapes on {layer} touch no edge")
    for name, shape in signals.items():
        if any(item[0] == FREE_LAYER for item in shape):
            fail(f"lef: signal pin {name} is on {FREE_LAYER}")

    # Check the supply pads
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shape = pins.get(rail, [])
        if rail not in kinds or kinds[rail][1] != use:
            fail(f"lef: no {use} pin {rail}")
            continue
        sides = Counter(side_of(item, size) for item in shape)
        pads = [item for item in shape if item[0] == "TopMetal1"
                and item[3] - item[1] == nm(SUPPLY_PAD_UM) and item[4] - item[2] == nm(SUPPLY_PAD_UM)]
        places = ", ".join(f"{side_of(item, size)} {(item[1] + item[3]) / 2000:.2f}" for item in sorted(shape, key=lambda item: (-item[2], item[1])))
        say(f"  {rail}: {len(pads)} TopMetal1 pads of {SUPPLY_PAD_UM:.0f} x {SUPPLY_PAD_UM:.0f} um, centres at x = {places} um")
        if len(pads) != len(shape) or {side: sides[side] for side in SUPPLY_PADS} != SUPPLY_PADS or sum(sides.values()) != sum(SUPPLY_PADS.values()):
            fail(f"lef: {rail} has {dict(sides)} shapes, {len(pads)} of them TopMetal1 pads of {SUPPLY_PAD_UM:.0f} um, "
                 f"where {SUPPLY_PADS} pads are expected")

    # Check the obstructions
    layers = Counter(item[0] for item in obstructions)
    say(f"  obstructions on {', '.join(sorted(layers))}")
    for layer in ABSTRACT_LAYERS:
        covering = [item for item in obstructions if item[0] == layer and item[1:] == (0, 0, size[0], size[1])]
        if not covering:
            fail(f"lef: no obstruction over the whole block on {layer}")
    extra = sorted(set(layers) - set(ABSTRACT_LAYERS))
    if extra:
        fail(f"lef: obstructions on {', '.join(extra)}, which must stay free")
    return size, pins, kinds


def describe(shapes):
    return "; ".join(f"{layer} ({x0 / 1000:.3f} {y0 / 1000:.3f}) ({x1 / 1000:.3f} {y1 / 1000:.3f})"
                     for layer, x0, y0, x1, y1 in shapes) or "nothing"


# Ports of the netlist
def read_netlist_ports():
    path = os.path.join(args.handoff, f"{args.top}.v")
    text = open(path).read()
    module = re.search(rf"module {re.escape(args.top)}\b.*?;(.*?)endmodule", text, re.S)
    if not module:
        raise ValueError(f"no module {args.top} in {path}")
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                  module.group(1), re.M):
        for name in (item.strip() for item in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", module.group(1), re.M)
    return ports, instances


def check_netlist(kinds):
    ports, instances = read_netlist_ports()
    masters = Counter(master for master, name in instances)
    macros = {master: count for master, count in masters.items() if not master.startswith("sg13g2_")}
    say(f"netlist: {len(ports)} ports, {len(instances)} instances, macros {macros}")
    signals = {name: kind[0] for name, kind in kinds.items() if kind[1] == "SIGNAL"}
    if ports != signals:
        differ = sorted(set(ports.items()) ^ set(signals.items()))
        fail(f"netlist: ports differ from the LEF's signal pins: {differ[:10]}")
    return set(name.lstrip("\\") for master, name in instances), macros


# Liberty views
def read_liberty_arcs(path):
    arcs = defaultdict(dict)
    tree = defaultdict(dict)
    pin = related = kind = None
    early = False
    table = None
    for line in open(path):
        line = line.strip()
        match = re.match(r'pin\("(.+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        if line.startswith("timing()"):
            related, kind, early, table = None, None, False, None
            continue
        match = re.match(r'related_pin : "(.+)";', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"timing_type : (\w+);", line)
        if match:
            kind = match.group(1)
            continue
        if line.startswith("sdf_cond"):
            early = True
            continue
        match = re.match(r"(cell_rise|cell_fall)\(", line)
        if match:
            table = match.group(1)
            continue
        match = re.match(r'values\("([-\d.e]+)', line)
        if match and table and not early:
            value = float(match.group(1))
            if kind == "rising_edge":
                arcs[pin][related] = max(arcs[pin].get(related, 0.0), value)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                tree[pin][(kind, table)] = value
            table = None
    return arcs, tree


def check_liberty(kinds):
    signals = {name: kind[0].lower() for name, kind in kinds.items() if kind[1] == "SIGNAL"}
    clock_out = {}
    for corner in CORNERS:
        path = os.path.join(args.check, f"liberty_{corner}.txt")
        ports = {}
        for line in open(path):
            fields = line.split()
            if fields[0] != "port" or len(fields) != 3:
                raise ValueError(f"unread line in {path}: {line.strip()}")
            ports[fields[1].split("/")[-1]] = fields[2]
        if ports != signals:
            differ = sorted(set(ports.items()) ^ set(signals.items()))
            fail(f"liberty: {corner} ports differ from the LEF's signal pins: {differ[:10]}")
        arcs, tree = read_liberty_arcs(os.path.join(args.handoff, f"{args.top}_{corner}.lib"))
        clock_out[corner] = {(pin, clock): value for pin, related in arcs.items() for clock, value in related.items()}
        insertion = ", ".join(f"{clock} {min(tables.values()):.3f} to {max(tables.values()):.3f}"
                              for clock, tables in sorted(tree.items()))
        say(f"liberty: {corner}, {len(ports)} ports as read by the layout tool, {len(clock_out[corner])} clock-to-output arcs, "
            f"clock insertion {insertion} ns")
        if not clock_out[corner] or not tree:
            fail(f"liberty: {corner} has no clock-to-output arc or no clock insertion")

    # The fast view must carry fast delays
    arcs = sorted(set.intersection(*(set(clock_out[corner]) for corner in CORNERS)))
    slower = [arc for arc in arcs if not clock_out["fast"][arc] < clock_out["typ"][arc] < clock_out["slow"][arc]]
    for corner in CORNERS:
        values = [clock_out[corner][arc] for arc in arcs]
        say(f"  clock-to-output at {corner:4s} (least load and clock slew): {min(values):.3f} to {max(values):.3f} ns")
    example = ("sd_out[0]", "clk")
    if example in clock_out["fast"]:
        say(f"  sanity: sd_out[0] from clk, slow {clock_out['slow'][example]:.3f}, typ {clock_out['typ'][example]:.3f}, "
            f"fast {clock_out['fast'][example]:.3f} ns")
    if not arcs or slower:
        fail(f"liberty: {len(slower)} of {len(arcs)} clock-to-output arcs are not fast < typ < slow, first {slower[:3]}")
    else:
        say(f"  fast < typ < slow on all {len(arcs)} clock-to-output arcs")


# Scan chain description
def check_chains(instances):
    path = os.path.join(args.handoff, f"{args.top}_scan_chains.txt")
    heads = {}
    links = defaultdict(list)
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            heads[int(fields[1])] = fields[2:]
        else:
            links[int(fields[0])].append((int(fields[1]), fields[2], fields[3]))
    stitched = defaultdict(list)
    for line in open(args.chains):
        chain, name = line.split(None, 1)
        stitched[int(chain)].append(name.strip().replace("\\", ""))
    total = 0
    for chain in sorted(set(heads) | set(links) | set(stitched)):
        if chain not in heads:
            fail(f"chains: chain {chain} has no header in {path}")
            continue
        scan_in, scan_out, clock, length, inverted = heads[chain]
        order = [name for position, name, polarity in links[chain]]
        registers = order[:-1]
        total += len(registers)
        if (scan_in, scan_out) != (f"scan_in[{chain}]", f"scan_out[{chain}]") or order[-1:] != [scan_out]:
            fail(f"chains: chain {chain} runs from {scan_in} to {scan_out}, ending on {order[-1:]}")
        if [position for position, name, polarity in links[chain]] != list(range(1, len(order) + 1)):
            fail(f"chains: chain {chain} positions are not 1 to {len(order)}")
        if int(length) != len(registers):
            fail(f"chains: chain {chain} header gives {length} flops, the list {len(registers)}")
        if registers != stitched[chain]:
            fail(f"chains: chain {chain} order differs from the stitching's ({len(registers)} against {len(stitched[chain])} flops)")
        missing = [name for name in registers if name not in instances]
        if missing:
            fail(f"chains: chain {chain} names {len(missing)} registers that the netlist lacks, first {missing[0]}")
    say(f"chains: {len(heads)} chains, {total} flops; lengths "
        + ", ".join(f"{chain}:{heads[chain][3]}" for chain in sorted(heads))
        + f"; clocks {dict(Counter(head[2] for head in heads.values()))}")
    if len(heads) != 16:
        fail(f"chains: {len(heads)} chains, not 16")


# Sign-off's worst slacks, from a run on the same DEF
def read_signoff():
    try:
        report = json.load(open(args.signoff))
    except (OSError, ValueError) as error:
        fail(f"timing: no sign-off figures to compare with: {error}")
        return {}
    digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
    inputs = report.get("inputs", {})
    if digest not in inputs.values():
        fail(f"timing: {args.signoff} comes from a run on another layout than {args.def_file}")
    figures = report.get("figures", {})
    slacks = {}
    for mode in MODES:
        for corner, name in SIGNOFF_CORNERS.items():
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{name}_ns"
                if key in figures:
                    slacks[(mode, corner, side)] = float(figures[key])
                else:
                    fail(f"timing: {args.signoff} has no figure {key}")
    return slacks


# Timing of the netlist with each corner's SPEF and each mode's SDC, against sign-off
def check_timing(logs):
    signoff = read_signoff()
    say(f"timing: netlist with each corner's SPEF and each mode's SDC in the layout tool, against {args.signoff}")
    say(f"  setup within {SETUP_TOLERANCE * 1000:.0f} ps and hold within {HOLD_TOLERANCE * 1000:.0f} ps of sign-off (ns)")
    say(f"  {'mode':6s} {'corner':6s} {'setup':>8s} {'sign-off':>8s} {'diff':>7s}  {'hold':>8s} {'sign-off':>8s} {'diff':>7s}")
    unloaded = {}
    for corner in CORNERS:
        text = logs.get(corner, "")
        match = re.search(rf"^check: parasitics {corner} unannotated (\d+) partial (-?\d+) unloaded \d+(.*)$", text, re.M)
        if not match:
            fail(f"timing: no parasitic annotation count in the {corner} session")
        else:
            unannotated, partial = int(match.group(1)), int(match.group(2))
            if unannotated or partial:
                fail(f"timing: {corner} SPEF leaves {unannotated} drivers without parasitics and {partial} in part")
            unloaded[corner] = match.group(3).split()
        for mode in MODES:
            match = re.search(rf"^check: timing {mode} {corner} setup (\S+) tns (\S+) hold (\S+) tns (\S+)$", text, re.M)
            if not match:
                fail(f"timing: no result for {mode} at {corner}")
                continue
            views = {"setup": float(match.group(1)), "hold": float(match.group(3))}
            cells = []
            for side, tolerance in (("setup", SETUP_TOLERANCE), ("hold", HOLD_TOLERANCE)):
                reference = signoff.get((mode, corner, side))
                if reference is None:
                    cells.append(f"{views[side]:+8.3f} {'-':>8s} {'-':>7s}")
                    continue
                difference = views[side] - reference
                cells.append(f"{views[side]:+8.3f} {reference:+8.3f} {difference * 1000:+5.1f}ps")
                if abs(difference) > tolerance:
                    fail(f"timing: {side} of {mode} at {corner} reads {views[side]:+.4f} ns with the views and "
                         f"{reference:+.4f} ns at sign-off, {difference * 1000:+.1f} ps apart (limit {tolerance * 1000:.0f} ps)")
            say(f"  {mode:6s} {corner:6s} {cells[0]}  {cells[1]}")
    for names in sorted(set(" ".join(names) for names in unloaded.values() if names)):
        corners = ", ".join(corner for corner in CORNERS if " ".join(unloaded.get(corner, [])) == names)
        say(f"  ports that drive no pin and have no parasitics ({corners}): {names}")


# GDS in KLayout
def check_gds(size, pins, netlist_macros):
    import klayout.db as db
    path = os.path.join(args.handoff, f"{args.top}.gds")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    say(f"gds: {path}")
    if not filecmp.cmp(path, args.gds, shallow=False):
        fail(f"gds: {path} differs from {args.gds}")
    else:
        say(f"  equal to {args.gds}")
    say(f"  top cells {tops}, {layout.cells()} cells, database unit {layout.dbu} um")
    if tops != [args.top]:
        fail(f"gds: top cells are {tops}, not [{args.top}]")
        return
    top = layout.cell(args.top)
    placed = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
    kinds = Counter("cell" if name.startswith("sg13g2_") else "via" if name.startswith("VIA_") else "macro"
                    for name in placed.elements())
    macros = {name: count for name, count in placed.items() if not name.startswith(("sg13g2_", "VIA_"))}
    say(f"  {args.top} places {kinds['cell']} standard cells of "
        f"{len([name for name in placed if name.startswith('sg13g2_')])} kinds, {kinds['via']} via cells and the macros {macros}")
    report.write("  placed masters: " + ", ".join(f"{name} {count}" for name, count in sorted(placed.items())) + "\n")
    if macros != netlist_macros:
        fail(f"gds: macros {macros} differ from the netlist's {netlist_macros}")
    empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
    if empty:
        fail(f"gds: placed cells without layout: {empty[:10]}")

    # List the layers by the names of the map where it has them
    names = {}
    for line in open(args.map):
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#"):
            names.setdefault((int(fields[2]), int(fields[3])), fields[1] if fields[0] == "NAME" else fields[0])
    layers = sorted((info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes()))
    say(f"  {len(layers)} layers: " + " ".join(f"{layer}/{datatype}" + (f" ({names[(layer, datatype)]})" if (layer, datatype) in names else "")
                                             for layer, datatype in layers))

    # Compare the outline with the LEF's size
    box = top.dbbox()
    say(f"  bounding box ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um")
    if (nm(box.left), nm(box.bottom), nm(box.right), nm(box.top)) != (0, 0, *size):
        fail(f"gds: bounding box {box} differs from the LEF size {size[0] / 1000:.3f} x {size[1] / 1000:.3f}")

    # Nothing may be drawn on the layer left to the chip
    free = set()
    for line in open(args.map):
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") \
                and (fields[0] == FREE_LAYER or fields[1].startswith(FREE_LAYER + "/")):
            free.add((int(fields[2]), int(fields[3])))
    if not free:
        fail(f"gds: {args.map} names no GDS layer for {FREE_LAYER}")
    for layer, datatype in sorted(free):
        index = layout.find_layer(layer, datatype)
        count = 0 if index is None else sum(1 for shape in top.begin_shapes_rec(index))
        say(f"  {FREE_LAYER} {layer}/{datatype}: {count} shapes")
        if count:
            fail(f"gds: {count} shapes on {FREE_LAYER} ({layer}/{datatype})")

    # Every pin of the abstract has its label
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    unlabelled = sorted(set(pins) - labels)
    say(f"  {len(labels)} labels in {args.top}; {len(set(pins)) - len(unlabelled)} of {len(pins)} LEF pins labelled")
    if unlabelled:
        fail(f"gds: {len(unlabelled)} LEF pins have no label, first {unlabelled[:5]}")


def main():
    check_files()
    logs = session_logs()
    size, pins, kinds = check_abstract()
    instances, macros = check_netlist(kinds)
    check_liberty(kinds)
    check_chains(instances)
    check_timing(logs)
    check_gds(size, pins, macros)


try:
    main()
except Exception as error:
    fail(f"read-back stopped: {type(error).__name__}: {error}")
say("HANDOFF FAIL" if failures else "HANDOFF PASS")
report.close()
sys.exit(1 if failures else 0)
