#!/usr/bin/env python3
"""Inputs of the scan shift bench.

    python3 scripts/scan_shift.py lengths --lane-log LOG [--top-log LOG --lanes N] --out PKG
    python3 scripts/scan_shift.py break --netlist V --chain K --out V

lengths writes the package rpu_scan_chains with the length of each chain
from the stitch logs. break writes a copy of a netlist whose chain K skips
one flop in its middle, for the bench's failing case.
"""
import argparse
import re
import sys

CHAIN_LINE = re.compile(r"^scan chain scan_in\[(\d+)\] -> scan_out\[(\d+)\]: (\d+) flops on (\w+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_chains(path):
    chains = {}
    with open(path) as log:
        for line in log:
            if not line.startswith("scan chain"):
                continue
            match = CHAIN_LINE.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"{path}: unparsed chain line: {line.strip()}")
            scan_in, scan_out, flops = int(match[1]), int(match[2]), int(match[3])
            if scan_in != scan_out:
                sys.exit(f"{path}: chain from scan_in[{scan_in}] ends on scan_out[{scan_out}]")
            if chains.get(scan_in, flops) != flops:
                sys.exit(f"{path}: two lengths for chain {scan_in}")
            chains[scan_in] = flops
    if not chains:
        sys.exit(f"{path}: no scan chain lines")
    return chains


def lengths(args):
    lane = read_chains(args.lane_log)
    if sorted(lane) != list(range(len(lane))):
        sys.exit(f"{args.lane_log}: lane chains {sorted(lane)} are not numbered from 0")
    if args.top_log:
        # Lane N's chain k is the top's chain k + N times the lane's chain count
        chains = {}
        for lane_index in range(args.lanes):
            for chain, flops in lane.items():
                chains[lane_index * len(lane) + chain] = flops
        for chain, flops in read_chains(args.top_log).items():
            if chain in chains:
                sys.exit(f"{args.top_log}: chain {chain} is also a lane chain")
            chains[chain] = flops
    else:
        chains = lane
    if sorted(chains) != list(range(len(chains))):
        missing = sorted(set(range(max(chains) + 1)) - set(chains))
        sys.exit(f"chains without a length: {missing}")

    values = ", ".join(str(chains[chain]) for chain in range(len(chains)))
    with open(args.out, "w") as out:
        out.write("package rpu_scan_chains;\n")
        out.write(f"  localparam int CHAINS = {len(chains)};\n")
        out.write(f"  localparam int LENGTHS [CHAINS] = '{{{values}}};\n")
        out.write("endpackage\n")
    print(f"{args.out}: {len(chains)} chains, {sum(chains.values())} flops")


def parse_netlist(text):
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name = match[1], match[2]
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(match[3]))
        instances[name] = (cell, pins, match)
        for pin, net in pins.items():
            # A bus pin joined to a concatenation, such as an SRAM's
            # address, connects each net inside the braces
            members = [part.strip() for part in net.strip("{}").split(",")] if net.startswith("{") else [net]
            for member in members:
                loads.setdefault(member, []).append((name, pin))
    return instances, loads


def next_stage(net, instances, loads, scan_out):
    # Follow buffers and inverters from a net to the next scan input or to
    # the chain's port
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == scan_out:
            found.append((None, net))
        for name, pin in loads.get(net, []):
            cell, pins, _ = instances[name]
            if cell.startswith("SDFH") and pin == "SI":
                found.append((name, net))
            elif cell.startswith(("BUF", "HB", "INV")) and pin == "A":
                pending.append(pins["Y"])
    if len(found) != 1:
        sys.exit(f"net {net}: {len(found)} next stages in the chain")
    return found[0]


def break_chain(args):
    text = open(args.netlist).read()
    instances, loads = parse_netlist(text)
    scan_out = f"scan_out[{args.chain}]"
    flops = []
    net = f"scan_in[{args.chain}]"
    while True:
        flop, _ = next_stage(net, instances, loads, scan_out)
        if flop is None:
            break
        flops.append(flop)
        net = instances[flop][1]["QN"]
    if len(flops) < 3:
        sys.exit(f"chain {args.chain}: only {len(flops)} flops")

    # The flop after the skipped one takes the skipped one's scan input
    middle = len(flops) // 2
    skipped, follower = flops[middle], flops[middle + 1]
    skipped_input = instances[skipped][1]["SI"]
    match = instances[follower][2]
    statement, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", f".SI({skipped_input} )", match[0])
    if count != 1:
        sys.exit(f"{follower}: {count} SI pins")
    text = text[:match.start()] + statement + text[match.end():]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"{args.out}: chain {args.chain} of {len(flops)} flops skips flop {middle + 1} "
          f"({skipped}); {follower} takes its scan input")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("lengths")
    command.add_argument("--lane-log", required=True)
    command.add_argument("--top-log")
    command.add_argument("--lanes", type=int, default=16)
    command.add_argument("--out", required=True)
    command = commands.add_parser("break")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chain", type=int, default=0)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "lengths":
        lengths(args)
    else:
        break_chain(args)


if __name__ == "__main__":
    main()
