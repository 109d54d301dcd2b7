#!/usr/bin/env python3
"""Cell count, area, flops and threshold mix of a synthesized netlist.

Reads the cell usage table of synthesis (count, area, cell on each row) and
fails when SLVT cells exceed their share of the level's cells.
"""
import re
import sys

SLVT_LIMIT = 0.35


def main(path):
    counts = {}
    area = {}
    for line in open(path):
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match:
            count, cell_area, cell = int(match[1]), float(match[2]), match[3]
            if cell == "cells":
                continue
            counts[cell] = counts.get(cell, 0) + count
            area[cell] = area.get(cell, 0.0) + cell_area
    if not counts:
        sys.exit(f"{path}: no cells found")

    total = sum(counts.values())
    flavour = {"L": 0, "SL": 0, "R": 0, "macro": 0}
    macro_area = 0.0
    flops = 0
    for cell, count in counts.items():
        match = re.search(r"_ASAP7_75t_(L|SL|R)$", cell)
        flavour[match[1] if match else "macro"] += count
        if not match:
            macro_area += area[cell]
        if cell.startswith(("DFF", "SDF")):
            flops += count
    logic = total - flavour["macro"]
    share = flavour["SL"] / logic if logic else 0.0
    print(f"{path}: {logic} standard cells ({flops} flops) in "
          f"{sum(area.values()) - macro_area:.1f} um2, {flavour['macro']} macros in {macro_area:.1f} um2, "
          f"SLVT {100 * share:.1f}% of standard cells")
    if share > SLVT_LIMIT:
        sys.exit(f"{path}: SLVT share {100 * share:.1f}% is over {100 * SLVT_LIMIT:.0f}%")


if __name__ == "__main__":
    main(sys.argv[1])
