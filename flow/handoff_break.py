#!/usr/bin/env python3
# Broken copy of the abstract

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--fault", choices=["pin", "size"], required=True)
parser.add_argument("--step", type=float, default=0.48, help="microns, one routing track")
parser.add_argument("lef")
parser.add_argument("out")
args = parser.parse_args()

lines = open(args.lef).read().split("\n")
changed = None

# Move the first rectangle of the first signal pin along x, or widen the block
pin = None
for number, line in enumerate(lines):
    if args.fault == "size":
        match = re.match(r"(\s*SIZE )([\d.]+)( BY .*)", line)
        if match:
            lines[number] = f"{match.group(1)}{float(match.group(2)) + args.step:.3f}{match.group(3)}"
            changed = f"SIZE {match.group(2)} becomes {float(match.group(2)) + args.step:.3f}"
            break
        continue
    match = re.match(r"\s*PIN (\S+)", line)
    if match:
        pin = match.group(1)
    match = re.match(r"(\s*RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)(.*)", line)
    if pin and pin not in ("VDD", "VSS") and match:
        x0, y0, x1, y1 = (float(match.group(index)) for index in range(2, 6))
        lines[number] = f"{match.group(1)}{x0 + args.step:.3f} {y0:.3f} {x1 + args.step:.3f} {y1:.3f}{match.group(6)}"
        changed = f"pin {pin} moves {args.step} um along x"
        break

if changed is None:
    sys.exit(f"break: nothing to change for the fault '{args.fault}' in {args.lef}")
open(args.out, "w").write("\n".join(lines))
print(f"break: {args.out}: {changed}")
