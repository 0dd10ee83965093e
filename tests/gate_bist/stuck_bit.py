#!/usr/bin/env python3
"""Stuck read bit in a netlist copy"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one SRAM read bit stuck at 1")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", default="u_pursuit_ctrl.g_slice[0].u_slice.g_banks.u_ca0.u_mem")
    parser.add_argument("--bit", type=int, default=16)
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Find the macro's read data bus
    found = re.search(r"^\s*RM_IHPSG13\w+\s+" + re.escape("\\" + args.instance + " "), text, re.M)
    if not found:
        print(f"stuck_bit: no SRAM {args.instance} in {args.netlist}")
        return 1
    end = text.index(");", found.start())
    bus = re.search(r"\.A_DOUT\(\{(.*?)\}\)", text[found.start():end], re.S)
    nets = [net.strip() for net in bus.group(1).split(",")]
    net = nets[len(nets) - 1 - args.bit]

    # Leave the pin open and tie its old net high
    start = found.start() + bus.start(1)
    nets[len(nets) - 1 - args.bit] = "stuck_bit_open"
    patched = text[:start] + ",\n    ".join(nets) + text[found.start() + bus.end(1):]
    tail = patched.rindex("endmodule")
    patched = patched[:tail] + f" wire stuck_bit_open;\n assign {net} = 1'b1;\n" + patched[tail:]
    open(args.output, "w").write(patched)
    print(f"stuck_bit: A_DOUT[{args.bit}] of {args.instance} ({net}) stuck at 1 in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
