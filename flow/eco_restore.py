#!/usr/bin/env python3
"""Find the nets that an ECO's detailed routing moved beside its changed nets.

Reads the start DEF of the ECO and the DEF of its database after routing, and takes every net that is
in both, is not among the changed nets (those whose pins changed), and whose NETS entry differs. For
those it writes their entries of the start DEF (the wires to give back), their entries after routing
(the wires to fall back on where the old ones no longer fit), and their names, one a line, as the DEF
writes them. With --count alone it prints how many nets of the start DEF have other wires now, which
is the figure that the ECO's nets_rerouted target bounds.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_splice import net_entries  # noqa: E402


def plain(name):
    return name.replace("\\", "")


def normal(entry):
    return re.sub(r"\s+", " ", entry).strip()


def write_entries(path, header, names, entries):
    with open(path, "w") as out:
        for line in header:
            if line.startswith(("COMPONENTS", "PINS", "SPECIALNETS")):
                break
            out.write(line + "\n")
        out.write(f"NETS {len(names)} ;\n")
        for name in names:
            out.write(entries[name] + "\n")
        out.write("END NETS\nEND DESIGN\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True, help="DEF the ECO started from")
    parser.add_argument("--now", required=True, help="DEF of the ECO's database now")
    parser.add_argument("--touched", help="nets whose pins changed, one a line")
    parser.add_argument("--original", help="DEF to write with the start entries of the moved nets")
    parser.add_argument("--current", help="DEF to write with their entries now")
    parser.add_argument("--list", help="file to write the moved nets' names to")
    parser.add_argument("--count", action="store_true", help="only count the nets whose entry differs")
    args = parser.parse_args()

    header, start, _ = net_entries(args.start)
    _, now, order = net_entries(args.now)
    differ = [name for name in start if name in now and normal(start[name]) != normal(now[name])]
    gone = [name for name in start if name not in now]
    if args.count:
        print(f"eco_restore: {len(differ)} nets of the start DEF have other wires now, "
              f"{len(gone)} are gone, {len([n for n in now if n not in start])} are new")
        return
    if not (args.touched and args.original and args.current and args.list):
        sys.exit("eco_restore: --touched, --original, --current and --list are needed without --count")
    with open(args.touched) as handle:
        touched = {plain(line.strip()) for line in handle if line.strip()}
    moved = [name for name in order if name in start and plain(name) not in touched
             and normal(start[name]) != normal(now[name])]
    write_entries(args.original, header, moved, start)
    write_entries(args.current, header, moved, now)
    with open(args.list, "w") as out:
        out.write("".join(name + "\n" for name in moved))
    print(f"eco_restore: {len(moved)} nets moved beside the {len(touched)} changed ones")


if __name__ == "__main__":
    main()
