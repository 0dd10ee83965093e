#!/usr/bin/env python3
"""Splice the wires of an ECO's changed nets into its patched DEF.

The ECO stage routes its changed nets in a scratch session that holds every other net as special
metal (flow/eco1_route.tcl). This script takes the NETS entries of the changed nets from the scratch
session's DEF and writes a DEF that holds only those entries, under the patched DEF's header, for the
stage to read into its database. Every other net keeps the wires of the patched DEF, which are those
of the start database.

It stops when a changed net is missing from either file, when its pins differ between them, or when
the scratch session left it without wires although it has two pins or more.
"""
import argparse
import re
import sys


def net_entries(path):
    """Return the header lines before NETS and a dict of net name -> entry text from the NETS section."""
    header = []
    entries = {}
    order = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines) and not re.match(r"^NETS \d+ ;", lines[index]):
        header.append(lines[index])
        index += 1
    if index == len(lines):
        sys.exit(f"eco_splice: no NETS section in {path}")
    index += 1
    current = None
    while index < len(lines):
        line = lines[index]
        index += 1
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if current is None:
            if not stripped:
                continue
            match = re.match(r"^- (\S+)", stripped)
            if not match:
                sys.exit(f"eco_splice: unparsed line in the NETS section of {path}: {line!r}")
            current = [match.group(1), [line]]
        else:
            current[1].append(line)
        if stripped.endswith(";"):
            entries[current[0]] = "\n".join(current[1])
            order.append(current[0])
            current = None
    else:
        sys.exit(f"eco_splice: NETS section of {path} does not end")
    if current is not None:
        sys.exit(f"eco_splice: net {current[0]} of {path} does not end")
    return header, entries, order


def pins(entry):
    """The connections of a net entry, as a sorted list."""
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--patched", required=True, help="patched DEF of the ECO stage")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True, help="DEF with the changed nets' entries")
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    header, patched, _ = net_entries(args.patched)
    _, routed, _ = net_entries(args.routed)

    written = []
    unrouted = 0
    for name in names:
        if name not in patched:
            sys.exit(f"eco_splice: changed net {name} is not in {args.patched}")
        if name not in routed:
            sys.exit(f"eco_splice: changed net {name} is not in {args.routed}")
        if pins(patched[name]) != pins(routed[name]):
            sys.exit(f"eco_splice: the pins of {name} differ between the two files")
        entry = routed[name]
        if "ROUTED" not in entry and len(pins(entry)) > 1:
            unrouted += 1
        written.append(entry)
    if unrouted:
        sys.exit(f"eco_splice: {unrouted} changed nets of two pins or more have no wires")

    with open(args.out, "w") as out:
        for line in header:
            if line.startswith(("COMPONENTS", "PINS", "SPECIALNETS")):
                break
            out.write(line + "\n")
        out.write(f"NETS {len(written)} ;\n")
        for entry in written:
            out.write(entry + "\n")
        out.write("END NETS\nEND DESIGN\n")
    print(f"eco_splice: {len(written)} changed nets written to {args.out}")


if __name__ == "__main__":
    main()
