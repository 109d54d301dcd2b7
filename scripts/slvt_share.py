"""SLVT share of the standard cells in each routed DEF, against 35%.

    python3 scripts/slvt_share.py NAME=DEF ...

Fill, decap and tap cells are left out, and so are macros. Exits with 1 if
any share is over the limit or a DEF holds no standard cell.
"""

import re
import sys

LIMIT_PCT = 35.0
CELL = re.compile(r"^\s*-\s+\S+\s+(\S+_ASAP7_75t_(\w+))\b")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def share(path):
    cells = 0
    slvt = 0
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = CELL.match(line)
                if not match or match.group(1).startswith(PHYSICAL):
                    continue
                cells += 1
                if match.group(2) == "SL":
                    slvt += 1
    return cells, slvt


def main():
    failed = False
    for argument in sys.argv[1:]:
        name, path = argument.split("=", 1)
        cells, slvt = share(path)
        if not cells:
            print(f"FAIL {name}: no standard cells in {path}")
            failed = True
            continue
        percent = 100.0 * slvt / cells
        verdict = "FAIL" if percent > LIMIT_PCT else "PASS"
        failed |= verdict == "FAIL"
        print(f"{verdict} {name}: {slvt} of {cells} standard cells are SLVT, "
              f"{percent:.1f}% against {LIMIT_PCT:.0f}%")
    if len(sys.argv) < 2:
        print("FAIL: no layout given")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
