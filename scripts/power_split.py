#!/usr/bin/env python3
"""Splits the power reports of the routed lane and top into one table."""

import argparse
import math
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
COLUMNS = ("internal", "switching", "leakage", "total")
SECTIONS = ("Groups", "SRAMs", "Lanes")
FREE_LINES = ("Power of ", "Netlist ", "Input activity ", "Held: ", "Ring inputs ", "Macro outputs ", "Run time ")
HEADINGS = (
    re.compile(r"(Group\s+)?Internal\s+Switching\s+Leakage\s+Total"),
    re.compile(r"Power\s+Power\s+Power\s+Power \(Watts\)"),
    re.compile(r"-+"),
)
GROUP_ROW = re.compile(r"(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%")
SHARE_ROW = re.compile(r"(\S+%\s+){2}\S+%")
INSTANCE_ROW = re.compile(r"(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


class Bad(Exception):
    pass


def values(fields, where):
    found = []
    for text in fields:
        try:
            value = float(text)
        except ValueError:
            raise Bad(f"{where}: '{text}' is not a number") from None
        if not math.isfinite(value):
            raise Bad(f"{where}: '{text}' is not a number")
        found.append(value * 1e3)
    return dict(zip(COLUMNS, found))


def read_report(path, level):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Bad(f"{path} not read: {error.strerror}") from None
    report = {"groups": {}, "SRAMs": {}, "Lanes": {}, "activity": None, "verdict": None}
    section = None
    for number, line in enumerate(lines, 1):
        where = f"{path} line {number}"
        text = line.strip()
        if not text:
            section = None
        elif text in SECTIONS:
            section = text
        elif section is None:
            if text.startswith("FAIL "):
                raise Bad(f"{where}: {text}")
            if text.startswith("PASS "):
                report["verdict"] = text
            elif not text.startswith(FREE_LINES):
                raise Bad(f"{where} unparsed: {text}")
            if text.startswith("Input activity "):
                report["activity"] = text
        elif any(heading.fullmatch(text) for heading in HEADINGS):
            continue
        elif section == "Groups" and SHARE_ROW.fullmatch(text):
            continue
        elif section == "Groups" and (match := GROUP_ROW.fullmatch(text)):
            if match.group(1) in report["groups"]:
                raise Bad(f"{where}: group {match.group(1)} given twice")
            report["groups"][match.group(1)] = values(match.groups()[1:], where)
        elif section != "Groups" and (match := INSTANCE_ROW.fullmatch(text)):
            if match.group(5) in report[section]:
                raise Bad(f"{where}: {match.group(5)} given twice")
            report[section][match.group(5)] = values(match.groups()[:4], where)
        else:
            raise Bad(f"{where} unparsed: {text}")

    if report["verdict"] != f"PASS power {level} TT func":
        raise Bad(f"{path} holds no PASS line of {level}: {report['verdict'] or 'no verdict'}")
    if report["activity"] is None:
        raise Bad(f"{path} states no input activity")
    for group in GROUPS:
        if group not in report["groups"]:
            raise Bad(f"{path} has no {group} row")
    for group in report["groups"]:
        if group not in GROUPS:
            raise Bad(f"{path} has an unknown group {group}")
    groups = report["groups"]
    parts = [groups[group] for group in GROUPS[:-1]]
    check_sum(f"{path} groups", parts, groups["Total"])
    return report


# The tool prints five significant digits, so sums agree to 0.1% or 1 nW
def check_sum(what, parts, total):
    for column in COLUMNS:
        summed = sum(part[column] for part in parts)
        if abs(summed - total[column]) > 1e-3 * abs(total[column]) + 1e-6:
            raise Bad(f"{what}: {column} adds up to {summed:.4f} mW, not {total[column]:.4f}")


def add(*rows, scale=1.0):
    return {column: scale * sum(row[column] for row in rows) for column in COLUMNS}


def line(name, row, note=""):
    cells = "".join(f"{row[column]:>11.3f}" for column in COLUMNS)
    return f"{name:<30}{cells}{note}"


def split(lane, top, lane_count, sram_count):
    lanes = top["Lanes"]
    srams = top["SRAMs"]
    if len(lanes) != lane_count:
        raise Bad(f"top report lists {len(lanes)} lanes, not {lane_count}")
    if len(srams) != sram_count:
        raise Bad(f"top report lists {len(srams)} SRAMs, not {sram_count}")
    # A lane's row at the top holds only the switching of the top's wires
    # that the lane drives
    for name, row in lanes.items():
        if row["internal"] or row["leakage"]:
            raise Bad(f"lane {name} carries power in its view, which the lane level would count again")
    if lane["activity"] != top["activity"]:
        raise Bad(f"the levels were run with other activities: '{lane['activity']}' and '{top['activity']}'")
    groups = top["groups"]
    check_sum("macro group against SRAMs and lanes", list(srams.values()) + list(lanes.values()), groups["Macro"])

    own = add(*(groups[group] for group in ("Sequential", "Combinational", "Clock", "Pad")))
    sram_power = add(*srams.values())
    lane_wires = add(*lanes.values())
    lane_power = add(lane["groups"]["Total"], scale=lane_count)
    whole = add(own, sram_power, lane_wires, lane_power)
    share = 100 * groups["Clock"]["total"] / own["total"]

    heading = f"{'':<30}" + "".join(f"{column:>11}" for column in COLUMNS)
    text = ["Power of the routed levels at TT in func mode, in mW", top["activity"], ""]
    for level, report in (("rpu_lane", lane), ("rpu_top", top)):
        text += [f"{level} by group", heading]
        text += [line(group.lower(), report["groups"][group]) for group in GROUPS]
        text.append("")
    text += [
        "rpu_top split",
        heading,
        line("own cells", own),
        line("  of which clock network", groups["Clock"], f"  {share:.1f}% of own cells"),
        line(f"{sram_count} SRAMs", sram_power),
        line("wires from the lanes' outputs", lane_wires),
        line(f"{lane_count} lanes ({lane_count} x rpu_lane)", lane_power),
        line("rpu_top with its lanes", whole),
        "",
        "The lanes' Liberty views carry no power, so each lane is counted as the lane level's own total.",
        "The SRAMs and the lanes make up the top's macro group, with the switching of the top's wires that they drive.",
        "",
        f"PASS power split: rpu_top {whole['total']:.2f} mW (own cells {own['total']:.2f}, "
        f"{lane_count} lanes {lane_power['total']:.2f}, {sram_count} SRAMs {sram_power['total']:.2f}), "
        f"rpu_lane {lane['groups']['Total']['total']:.3f} mW",
    ]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="power report of rpu_lane")
    parser.add_argument("--top", required=True, help="power report of rpu_top")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--srams", type=int, required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        text = split(read_report(args.lane, "rpu_lane"), read_report(args.top, "rpu_top"), args.lanes, args.srams)
        status = 0
    except Bad as error:
        text = f"FAIL power split: {error}"
        status = 1
    print(text)
    if args.out:
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
