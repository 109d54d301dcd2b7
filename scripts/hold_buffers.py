#!/usr/bin/env python3
"""Counts the hold buffers of a routed netlist by the kind of pin that they delay."""

import argparse
import re
import sys
from collections import Counter

from scan_shift import parse_netlist

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def read_netlist(path, top):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    match = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL hold buffers: no module {top} in {path}")
    body = match.group(1)
    ports = set()
    for declaration in re.finditer(r"^\s*output\s+(?:\[[^]]+\]\s*)?(\S+);", body, re.M):
        ports.add(declaration.group(1))
    instances, connected = parse_netlist(body)
    cells = {name: (master, pins) for name, (master, pins, _) in instances.items()}
    loads = {net: [(name, pin) for name, pin in pins if pin not in OUTPUTS]
             for net, pins in connected.items()}
    return cells, loads, ports


def kind(master, pin):
    if pin == "SI":
        return "scan input"
    if master.startswith("fakeram"):
        return "SRAM pin"
    if master.startswith("ICG"):
        return "clock gate enable"
    if master.startswith("SDF") or master.startswith("DFF"):
        return "register data"
    if master == "rpu_lane":
        return "lane pin"
    return "logic"


def classify(cells, loads, ports, name):
    """Kinds of the first pins past the buffers that the hold buffer drives."""
    found = set()
    pending = [cells[name][1]["Y"]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        base = re.sub(r"\[\d+\]$", "", net).strip("\\ ")
        if net in ports or base in ports:
            found.add("output port")
        for load, pin in loads.get(net, []):
            master, connections = cells[load]
            if master.startswith(("BUF", "HB")) and "Y" in connections:
                pending.append(connections["Y"])
            else:
                found.add(kind(master, pin))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells, loads, ports = read_netlist(args.netlist, args.top)
    holds = [name for name, (master, connections) in cells.items()
             if re.fullmatch(r"hold\d+", name) and "Y" in connections]
    if not holds:
        print(f"FAIL hold buffers: no hold buffer in {args.netlist}")
        return 1
    # A chain of hold buffers counts once, at its first buffer
    driven = {cells[name][1]["Y"] for name in holds}
    starts = [name for name in holds if cells[name][1]["A"] not in driven]
    counts = Counter()
    unclassified = []
    for name in starts:
        found = classify(cells, loads, ports, name)
        if not found:
            unclassified.append(name)
        for each in found:
            counts[each] += 1
    print(f"{args.top}: {len(holds)} hold buffers, {len(starts)} chains")
    for found, count in counts.most_common():
        print(f"  {found:<18} {count}")
    if unclassified:
        print(f"FAIL hold buffers: {len(unclassified)} chains drive no pin that was found, "
              f"for example {unclassified[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
