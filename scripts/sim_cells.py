#!/usr/bin/env python3
"""Cell models of the kit for gate netlists in the simulator, in one file.

    python3 scripts/sim_cells.py --kit DIR --out FILE NETLIST ...

The kit's RVT models are copied once for each threshold that the netlists
use, and fill, decap and tap cells get empty modules. Any other cell without
a model is an error.
"""
import argparse
import glob
import os
import re
import sys

from slvt_share import PHYSICAL

# Flop outputs change 10 ps after the edge. With zero delay, a flop whose
# clock passes more gates could take its neighbour's new value on that edge.
CLOCK_TO_Q_NS = "0.01"
KIT_SUFFIX = "_ASAP7_75t_R"
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", re.M)
MODULE = re.compile(r"^module\s+(\w+)", re.M)
# Flops end in a buffer from the state table to the output pin
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def used_cells(netlists):
    cells = set()
    for path in netlists:
        with open(path) as netlist:
            cells.update(CELL.findall(netlist.read()))
    return cells


def kit_text(kit):
    files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v")))
    if not files:
        sys.exit(f"no cell models in {kit}")
    return "\n".join(open(path).read() for path in files)


def delay_flops(text):
    # A flop's module holds altos_dff; its output buffer gets the delay
    parts = re.split(r"(^module\s.*?^endmodule)", text, flags=re.M | re.S)
    delayed = 0
    for index, part in enumerate(parts):
        if part.startswith("module") and "altos_dff (" in part:
            part, count = FLOP_OUTPUT.subn(rf"\1buf #({CLOCK_TO_Q_NS}) (\2, \3);", part)
            if count != 1:
                name = MODULE.search(part)
                sys.exit(f"flop model {name[1] if name else '?'}: {count} output buffers")
            parts[index] = part
            delayed += 1
    return "".join(parts), delayed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    cells = used_cells(args.netlists)
    if not cells:
        sys.exit("no kit cells in the netlists")
    text, delayed = delay_flops(kit_text(args.kit))
    models = set(MODULE.findall(text))

    suffixes = sorted({cell.rsplit("_", 1)[1] for cell in cells})
    copies = []
    for suffix in suffixes:
        target = f"_ASAP7_75t_{suffix}"
        copies.append(text if target == KIT_SUFFIX else text.replace(KIT_SUFFIX, target))
    modeled = {name.replace(KIT_SUFFIX, f"_ASAP7_75t_{suffix}") for name in models for suffix in suffixes}

    stubs = []
    missing = []
    for cell in sorted(cells - modeled):
        if cell.startswith(PHYSICAL):
            stubs.append(f"module {cell};\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        sys.exit(f"cells without a model: {' '.join(missing)}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(copies))
        out.write("\n`timescale 1ns/10ps\n")
        out.write("".join(stubs))
    print(f"{args.out}: {len(cells)} cells in use, thresholds {' '.join(suffixes)}, "
          f"{delayed} flop models delayed by {CLOCK_TO_Q_NS} ns, {len(stubs)} empty physical cells")


if __name__ == "__main__":
    main()
