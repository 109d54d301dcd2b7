#!/usr/bin/env python3
"""Lane count from the synthesized cells of both levels.

L is the even value from 12 to 16 that brings L lanes plus the top nearest
to the planned 368,000 cells. The script prints both counts and the choice,
and fails when the LANES parameter of rpu_top differs from it.
"""
import re
import sys

PLANNED_CELLS = 368000
CHOICES = (12, 14, 16)


def cells(path):
    for line in open(path):
        match = re.match(r"\s*(\d+)\s+[\d.]+\s+cells\s*$", line)
        if match:
            return int(match[1])
    sys.exit(f"{path}: no cell total found")


def rtl_lanes(path):
    match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", open(path).read())
    if not match:
        sys.exit(f"{path}: no LANES parameter found")
    return int(match[1])


def main(lane_cells_file, top_cells_file, top_rtl):
    lane = cells(lane_cells_file)
    top = cells(top_cells_file)
    totals = {lanes: lanes * lane + top for lanes in CHOICES}
    chosen = min(CHOICES, key=lambda lanes: abs(totals[lanes] - PLANNED_CELLS))
    for lanes in CHOICES:
        print(f"L = {lanes}: {lanes} x {lane} + {top} = {totals[lanes]} cells")
    print(f"lane {lane} cells, top {top} cells, chosen L = {chosen}")
    built = rtl_lanes(top_rtl)
    if built != chosen:
        sys.exit(f"rpu_top has LANES = {built}, but the cell counts choose {chosen}")


if __name__ == "__main__":
    main(*sys.argv[1:4])
