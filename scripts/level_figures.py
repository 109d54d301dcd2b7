"""Outline, utilization and SLVT share of each routed level.

    python3 scripts/level_figures.py LEVEL=DEF ... -- LEF ...

LEVEL is rpu_lane or rpu_top. Utilization counts the standard cells that
hold logic (fill, decap and tap cells left out) over the core less the
macros. Exits with 1 on a missed target or a DEF that can't be read.
"""

import re
import sys

from slvt_share import LIMIT_PCT, PHYSICAL

# Targets of the specification (Floorplan and clocking)
LANE_ASPECT = 2.0
LANE_ASPECT_TOLERANCE = 0.04
# The specification reads "about 2:1" for the top as 1.9 to 2.1 times as wide as tall
TOP_ASPECT = (1.9, 2.1)
ROW_HEIGHT = 0.27

MACRO = re.compile(r"^MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def master_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as lines:
            for line in lines:
                match = MACRO.match(line)
                if match:
                    name = match.group(1)
                    continue
                match = SIZE.match(line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, sizes):
    units = None
    die = None
    rows = []
    cell_area = 0.0
    cells = 0
    slvt = 0
    macros = []
    missing = set()
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((float(fields[3]), float(fields[4]), int(fields[7]), float(fields[11])))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = COMPONENT.match(line)
                if not match:
                    continue
                master = match.group(2)
                if master not in sizes:
                    missing.add(master)
                    continue
                width, height = sizes[master]
                if "_ASAP7_75t_" in master:
                    if not master.startswith(PHYSICAL):
                        cell_area += width * height
                        cells += 1
                        slvt += master.endswith("_SL")
                else:
                    placed = PLACED.search(line)
                    if not placed:
                        raise ValueError(f"{path}: macro {match.group(1)} is not placed")
                    if placed.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((float(placed.group(1)), float(placed.group(2)), width, height))
    if units is None or die is None or not rows:
        raise ValueError(f"{path}: no units, die area or rows")
    die = (die[0] / units, die[1] / units)
    xs = [x for x, _, _, _ in rows] + [x + count * step for x, _, count, step in rows]
    ys = [y for _, y, _, _ in rows]
    left, bottom = min(xs) / units, min(ys) / units
    right, top = max(xs) / units, max(ys) / units + ROW_HEIGHT
    core = (right - left, top - bottom)

    # Macro area over the rows
    blocked = 0.0
    for x, y, width, height in macros:
        x, y = x / units, y / units
        overlap_x = min(right, x + width) - max(left, x)
        overlap_y = min(top, y + height) - max(bottom, y)
        if overlap_x > 0 and overlap_y > 0:
            blocked += overlap_x * overlap_y
    return die, core, cell_area, blocked, missing, cells, slvt


def main():
    if "--" not in sys.argv:
        print("FAIL: usage: level_figures.py LEVEL=DEF ... -- LEF ...")
        sys.exit(1)
    split = sys.argv.index("--")
    levels = [argument.split("=", 1) for argument in sys.argv[1:split]]
    sizes = master_sizes(sys.argv[split + 1:])
    failed = not levels

    print(f"{'level':10} {'outline (um)':>20} {'aspect':>7} {'core (um2)':>11} "
          f"{'macros in core (um2)':>20} {'cells (um2)':>11} {'util':>6} {'SLVT':>6}")
    for level, path in levels:
        try:
            die, core, cell_area, macro_area, missing, count, slvt = read_def(path, sizes)
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: {error}")
            failed = True
            continue
        if missing:
            print(f"FAIL {level}: no LEF size for {', '.join(sorted(missing))}")
            failed = True
        slvt_pct = 100.0 * slvt / count if count else 100.0
        free = core[0] * core[1] - macro_area
        utilization = 100.0 * cell_area / free
        aspect = die[1] / die[0] if level == "rpu_lane" else die[0] / die[1]
        print(f"{level:10} {die[0]:9.3f} x {die[1]:8.3f} {aspect:7.3f} {core[0] * core[1]:11.1f} "
              f"{macro_area:20.1f} {cell_area:11.1f} {utilization:5.1f}% {slvt_pct:5.1f}%")

        if slvt_pct > LIMIT_PCT:
            print(f"FAIL {level}: SLVT share {slvt_pct:.1f}% over {LIMIT_PCT:.0f}%")
            failed = True
        if level == "rpu_lane" and abs(aspect - LANE_ASPECT) > LANE_ASPECT_TOLERANCE:
            print(f"FAIL {level}: outline {die[0]:.3f} x {die[1]:.3f} um is not 1:2")
            failed = True
        if level == "rpu_top" and not TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1]:
            print(f"FAIL {level}: outline {die[0]:.3f} x {die[1]:.3f} um is {aspect:.2f}:1, not about 2:1")
            failed = True

    print("FAIL level figures" if failed else "PASS level figures")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
