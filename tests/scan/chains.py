#!/usr/bin/env python3
"""Scan chains of a netlist"""

import argparse
import re
import sys

SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "Z"}
BUFFERS = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Instances with their pin nets, the driver of each net and the net aliases."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        name = net_name(name)
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins) if net}
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or (cell.startswith("RM_IHPSG13") and pin.startswith("A_DOUT")):
                drivers[net] = (name, pin)
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(body)}
    return instances, drivers, aliases


def trace(instances, drivers, aliases, chain):
    """Flops of one chain from scan_in to scan_out, with the inversions behind each."""
    net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    reverse = []
    inverted = 0
    seen = set()
    while net != f"scan_in[{chain}]":
        net = aliases.get(net, net)
        if net == f"scan_in[{chain}]":
            break
        if net not in drivers:
            raise NetlistError(f"chain {chain}: net {net} has no driver")
        name, pin = drivers[net]
        cell, connections = instances[name]
        if name in seen:
            raise NetlistError(f"chain {chain}: loop at {name}")
        seen.add(name)
        if cell in SCAN_FLOPS and pin == "Q":
            reverse.append((name, inverted))
            inverted = 0
            net = connections.get("SCD", "")
        elif BUFFERS.match(cell):
            net = connections["A"]
        elif INVERTERS.match(cell):
            inverted ^= 1
            net = connections["A"]
        else:
            raise NetlistError(f"chain {chain}: {cell} {name} stands on the scan path")
    return [name for name, _ in reversed(reverse)], (sum(behind for _, behind in reverse) + inverted) % 2


def read_chain_file(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            raise NetlistError(f"{path}:{number}: cannot read '{line.rstrip()}'")
        chains.setdefault(int(fields[0]), []).append(fields[1].strip().replace("\\", ""))
    return chains


def connection_text(text, instance, pin):
    """The netlist text of an instance and of the net on one of its pins."""
    escaped = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance + " "
    found = re.search(r"^\s*\w+\s+" + re.escape(escaped), text, re.M)
    if not found:
        raise NetlistError(f"no instance {instance}")
    start = found.start()
    end = text.index(");", start) + 2
    for found_pin, net in CONNECTION.findall(text[start:end]):
        if found_pin == pin:
            return start, end, net.strip()
    raise NetlistError(f"{instance} has no pin {pin}")


def break_chain(netlist, output, flops):
    """Copy the netlist with the middle flop of a chain fed from the flop two places back."""
    middle = len(flops) // 2
    victim = flops[middle]
    text = open(netlist).read()
    bypass = connection_text(text, flops[middle - 2], "Q")[2]
    start, end, old = connection_text(text, victim, "SCD")
    cell_text = text[start:end]
    old_text = re.search(r"\.SCD\(\s*" + re.escape(old) + r"\s*\)", cell_text).group(0)
    cell_text = cell_text.replace(old_text, f".SCD({bypass} )")
    open(output, "w").write(text[:start] + cell_text + text[end:])
    return victim, flops[middle - 1]


def main():
    parser = argparse.ArgumentParser(description="Trace, compare and break scan chains")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--chain-file", help="chain order to compare with the netlist")
    parser.add_argument("--write-chain-file", help="write the traced order in the same format")
    parser.add_argument("--header", help="SystemVerilog include with the lengths and inversions")
    parser.add_argument("--break-chain", type=int, help="chain to break in a copy of the netlist")
    parser.add_argument("--broken-netlist", help="where the copy goes")
    args = parser.parse_args()

    try:
        instances, drivers, aliases = read_netlist(args.netlist)
        flops_total = sum(1 for cell, _ in instances.values() if cell in SCAN_FLOPS)
        print(f"chains: {len(instances)} instances, {flops_total} scan flops in {args.netlist}")

        # Trace every chain
        traced = {}
        inversions = {}
        for chain in range(args.chains):
            traced[chain], inversions[chain] = trace(instances, drivers, aliases, chain)
            print(f"chains: chain {chain} traced, {len(traced[chain])} flops, "
                  f"{'inverting' if inversions[chain] else 'not inverting'}")
        in_chains = sum(len(flops) for flops in traced.values())
        if len(set().union(*traced.values())) != in_chains:
            raise NetlistError("a flop stands in two chains")
        if in_chains != flops_total:
            print(f"chains: {flops_total - in_chains} scan flops are in no chain")

        # Compare with the chain file
        expected = traced
        if args.chain_file:
            listed = read_chain_file(args.chain_file)
            differ = [chain for chain in range(args.chains) if listed.get(chain) != traced[chain]]
            for chain in differ:
                print(f"chains: chain {chain} has {len(listed.get(chain, []))} flops in {args.chain_file}"
                      f" and {len(traced[chain])} in the netlist, or another order")
            if differ:
                print(f"chains: {len(differ)} chains differ from {args.chain_file}")
                return 1
            print(f"chains: {args.chain_file} matches the netlist")
            expected = listed

        if args.write_chain_file:
            with open(args.write_chain_file, "w") as out:
                for chain in range(args.chains):
                    for flop in expected[chain]:
                        out.write(f"{chain} {flop}\n")

        if args.header:
            lengths = ", ".join(str(len(expected[chain])) for chain in range(args.chains))
            inverted = "".join(str(inversions[chain]) for chain in reversed(range(args.chains)))
            with open(args.header, "w") as out:
                out.write(f"localparam int CHAINS = {args.chains};\n")
                out.write(f"localparam int CHAIN_LENGTH [0:CHAINS-1] = '{{{lengths}}};\n")
                out.write(f"localparam bit [CHAINS-1:0] CHAIN_INVERTS = {args.chains}'b{inverted};\n")

        if args.break_chain is not None:
            victim, skipped = break_chain(args.netlist, args.broken_netlist, traced[args.break_chain])
            print(f"chains: chain {args.break_chain} broken in {args.broken_netlist}: "
                  f"{victim} now shifts from the flop before {skipped}")
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"chains: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
