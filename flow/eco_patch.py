#!/usr/bin/env python3
"""Functional patch between two synthesized netlists"""

import argparse
import fnmatch
import importlib.util
import os
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp|dfrbp|dllr|dllrq|dlhq|dlhr|dlhrq|dllrq|dlygate|slgcp|lgcp)_|^RM_")
DATA_PINS = {"D"}


def read_directions(lefs):
    directions = defaultdict(dict)
    for path in lefs:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for kind, body in re.findall(r"^\s*(input|output)\s+([^;]*);", text, flags=re.M):
            for item in body.split(","):
                item = item.strip()
                match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", item)
                if match:
                    high, low, base = int(match.group(1)), int(match.group(2)), match.group(3)
                    names = [f"{base}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    names = [unescape(item)]
                (self.inputs if kind == "input" else self.outputs).update(names)
        pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            name = unescape(name)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
                net = net.strip()
                if net.startswith("{"):
                    # a bus of a macro, most significant bit first
                    bits = [unescape(item) for item in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = unescape(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    sys.exit(f"eco_patch: no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_boundary(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def source(self, net):
        """The boundary behind a net: ('cell', name, pin), ('port', name) or ('const', value)."""
        if net in ("1'b0", "1'h0", "0"):
            return ("const", 0)
        if net in ("1'b1", "1'h1", "1"):
            return ("const", 1)
        if net in self.drivers:
            cell, pin = self.drivers[net]
            return ("cell", cell, pin) if self.is_boundary(cell) else None
        if net in self.inputs:
            return ("port", net)
        sys.exit(f"eco_patch: net {net} has no driver")

    def cone(self, register):
        """Combinational cells in front of a register's data pins, and the boundaries they read."""
        master, pins = self.cells[register]
        nets = [net for pin, net in pins.items() if pin in DATA_PINS]
        cells, support, seen = set(), set(), set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            boundary = self.source(net)
            if boundary is not None:
                support.add(boundary)
                continue
            cell = self.drivers[net][0]
            cells.add(cell)
            for pin, input_net in self.cells[cell][1].items():
                if input_net != net:
                    nets.append(input_net)
        return cells, support


def main():
    parser = argparse.ArgumentParser(description="Cones of the new and changed registers of a patched netlist.")
    parser.add_argument("--old", required=True, help="netlist of the frozen design")
    parser.add_argument("--new", required=True, help="netlist of the patched design")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
    parser.add_argument("--changed", action="append", default=[], help="register names to take in any case")
    parser.add_argument("--scope", action="append", default=[],
                        help="registers of the modules that the RTL patch changes; others are taken only where they read a new register")
    parser.add_argument("--merge", help="Python file whose merge() gives gates that widen the frozen cones of some changed "
                        "registers, in place of copying their new cones")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--out", required=True, help="patch file")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    print(f"eco_patch: reading {args.old}")
    old = Netlist(args.old, directions)
    print(f"eco_patch: reading {args.new}")
    new = Netlist(args.new, directions)
    flops = lambda netlist: {name for name, (master, pins) in netlist.cells.items()
                             if netlist.is_boundary(name) and "D" in pins}
    old_flops, new_flops = flops(old), flops(new)
    added = sorted(new_flops - old_flops)
    dropped = sorted(old_flops - new_flops)
    if dropped:
        sys.exit(f"eco_patch: registers of the frozen design are gone: {' '.join(dropped[:10])}")
    if set(old.inputs) != set(new.inputs) or set(old.outputs) != set(new.outputs):
        sys.exit("eco_patch: the ports differ")
    print(f"eco_patch: {len(added)} new registers")

    # Find the changed registers
    # A register is taken when its cone reads a new register, or is named, or lies in a module that the
    # patch changes and reads other boundaries than before. Synthesis of the whole design moves the
    # support of a few cones elsewhere without a change of function, so those stay as they are.
    # Equivalence of the result with the patched netlist shows whether that was enough.
    changed = []
    for name in sorted(old_flops):
        cells, support = new.cone(name)
        reads_new = any(item[0] == "cell" and item[1] in added for item in support)
        named = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed)
        in_scope = not args.scope or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.scope)
        if reads_new or named or (in_scope and support != old.cone(name)[1]):
            changed.append(name)
    print(f"eco_patch: {len(changed)} changed registers")

    # Take the merged registers out of the cones to copy
    # A merge keeps a changed register's frozen cone and adds gates behind it; equivalence of the
    # result with the patched netlist shows whether the merge is right.
    merge_gates, merge_rewires = [], {}
    if args.merge:
        spec = importlib.util.spec_from_file_location("merge", args.merge)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        merge_gates, merge_rewires = module.merge()
        unknown = sorted(set(merge_rewires) - set(changed))
        if unknown:
            sys.exit(f"eco_patch: the merge rewires registers that are not changed: {' '.join(unknown[:10])}")
        print(f"eco_patch: {len(merge_rewires)} changed registers merged with {len(merge_gates)} gates")
    copied_registers = [name for name in changed if name not in merge_rewires]

    # Collect the cones to copy
    copied = set()
    for name in added + copied_registers:
        copied |= new.cone(name)[0]
    print(f"eco_patch: {len(copied)} combinational cells to copy")

    # Estimate the gates left dead in the frozen netlist
    # These are the old cones of the changed registers that no other register, port or macro reads.
    old_cone = set()
    for name in copied_registers:
        old_cone |= old.cone(name)[0]
    live = set()
    nets = [net for name, (master, pins) in old.cells.items()
            if old.is_boundary(name) and name not in copied_registers
            for pin, net in pins.items() if directions[master][pin] != "OUTPUT"]
    nets += [net for net in old.outputs]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen or net not in old.drivers:
            continue
        seen.add(net)
        cell = old.drivers[net][0]
        if old.is_boundary(cell) or cell in live:
            continue
        live.add(cell)
        nets.extend(old.cells[cell][1][pin] for pin in old.cells[cell][1]
                    if directions[old.cells[cell][0]][pin] != "OUTPUT")
    print(f"eco_patch: {len(old_cone - live)} gates of the frozen netlist left dead")

    # Name the nets of the patch
    def net_ref(net):
        boundary = new.source(net)
        if boundary is None or (boundary[0] == "cell" and boundary[1] in added):
            return "new " + args.prefix + re.sub(r"[^\w]", "_", net)
        if boundary[0] == "cell":
            return f"pin {boundary[1]} {boundary[2]}"
        if boundary[0] == "port":
            return f"port {boundary[1]}"
        return f"const {boundary[1]}"

    with open(args.out, "w") as out:
        out.write(f"# Functional patch from {args.new} over {args.old}, written by flow/eco_patch.py\n")
        for name in added:
            master, pins = new.cells[name]
            out.write(f"register {{{name}}} {master}\n")
            for pin, net in sorted(pins.items()):
                if pin in DATA_PINS or directions[master][pin] == "OUTPUT":
                    out.write(f"  connect {{{name}}} {pin} {net_ref(net)}\n")
                else:
                    # clock and reset: the net of a register that shares them in the patched netlist
                    # registers of the same module first
                    common = lambda peer: len(os.path.commonprefix([peer, name]))
                    peers = sorted((cell for cell, peer_pin in new.loads[net] if peer_pin == pin and cell in old_flops),
                                   key=lambda peer: (-common(peer), peer))
                    if not peers:
                        sys.exit(f"eco_patch: no register of the frozen design shares {name}/{pin}")
                    out.write(f"  share {{{name}}} {pin} {' '.join('{' + peer + '}' for peer in peers[:64])}\n")
        for index, name in enumerate(sorted(copied)):
            master, pins = new.cells[name]
            cell = f"{args.prefix}{index}"
            out.write(f"cell {cell} {master}\n")
            for pin, net in sorted(pins.items()):
                out.write(f"  connect {cell} {pin} {net_ref(net)}\n")
        def merge_ref(ref):
            kind, name = ref
            if kind == "gate":
                # a net must not take the name of a cell: the netlist gives both one namespace
                return f"new {args.prefix}m_{name}_y"
            if kind == "q" and name in old.cells and old.is_boundary(name) and "Q" in old.cells[name][1]:
                return f"pin {name} Q"
            if kind == "old_d" and name in old_flops:
                return f"pin {name} D"
            if kind == "new_d" and name in added:
                return net_ref(new.cells[name][1]["D"])
            sys.exit(f"eco_patch: the merge names {kind} {name}, which the netlists do not have")
        # The merge reads the frozen data nets, so its gates are connected before any rewire
        for name, master, output, inputs in merge_gates:
            cell = f"{args.prefix}m_{name}"
            out.write(f"cell {cell} {master}\n")
            out.write(f"  connect {cell} {output} {merge_ref(('gate', name))}\n")
            for pin, ref in sorted(inputs.items()):
                out.write(f"  connect {cell} {pin} {merge_ref(ref)}\n")
        for name in changed:
            if name in merge_rewires:
                out.write(f"rewire {{{name}}} D {merge_ref(merge_rewires[name])}\n")
                continue
            master, pins = new.cells[name]
            for pin in sorted(DATA_PINS & pins.keys()):
                out.write(f"rewire {{{name}}} {pin} {net_ref(pins[pin])}\n")
    print(f"eco_patch: new {len(added)}, changed {len(changed)}, copied {len(copied)}, merged {len(merge_rewires)}; "
          f"written {args.out}")
    for name in changed:
        print(f"eco_patch: changed {name}")


if __name__ == "__main__":
    main()
