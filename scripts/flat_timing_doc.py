#!/usr/bin/env python3
"""Writes the flat timing document from the eight flat timing reports."""

import argparse
import re
import sys
import textwrap

LANES = 16
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
BOUND_NOTE = "This is a bound on the delay that crosstalk adds or takes away, not a sign-off crosstalk analysis."
NUMBER = r"[+-]?\d+\.\d"

TITLE = re.compile(r"^Flat timing of (\S+) at (SS|FF) in (func|shift) mode$")
COUPLING = re.compile(r"^Coupling capacitance (?:as extracted|times (\S+) in one scene and times (\S+) in the other, each check judged over both)$")
VERDICT = re.compile(r"^(PASS|FAIL) flat timing (SS|FF) (func|shift)(, crosstalk bound)?(?:: .*)?$")

WHOLE_HEADER = re.compile(r"^\s+check\s+WNS \(ps\)\s+TNS \(ps\)\s+failing endpoints\s+launched at ports$")
WHOLE_ROW = re.compile(rf"^\s+(setup|hold)\s+({NUMBER})\s+({NUMBER})\s+(\d+)\s+(\d+)$")
STALL_HEADER = re.compile(r"^\s+lane\s+gates\s+reached\s+setup \(ps\)\s+hold \(ps\)$")
STALL_ROW = re.compile(rf"^\s+g_lane\[(\d+)\]\.u_lane\s+(\d+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})$")
PLANE_HEADER = re.compile(r"^\s+lane\s+data setup\s+data hold\s+load setup\s+load hold$")
PLANE_ROW = re.compile(rf"^\s+g_lane\[(\d+)\]\.u_lane\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$")

SECTIONS = {
    "whole": "Whole design",
    "stall": "Stall into each lane's clock gates (ENA)",
    "plane": "  P1 to P2, through each lane's plane pins",
}
LISTINGS = {
    ("stall", "setup"): "Worst setup stall path into a clock gate",
    ("stall", "hold"): "Worst hold stall path into a clock gate",
    ("plane", "setup"): "Worst setup plane bus path into a lane",
    ("plane", "hold"): "Worst hold plane bus path into a lane",
}
PATHS = {"stall": "stall", "plane": "plane bus"}
LISTING_END = re.compile(r"^(Worst |Run time |FAIL |PASS )")

# Lines of a full path report
PATH_LINES = [
    ("start", re.compile(r"^Startpoint: (\S+)$")),
    ("end", re.compile(r"^Endpoint: (\S+)$")),
    ("note", re.compile(r"^\s+\(.+\)$")),
    ("group", re.compile(r"^Path Group: \S+$")),
    ("type", re.compile(r"^Path Type: (max|min)$")),
    ("corner", re.compile(r"^Corner: (high|low)$")),
    ("blank", re.compile(r"^$")),
    ("header", re.compile(r"^\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")),
    ("rule", re.compile(r"^-+$")),
    ("slack", re.compile(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)$")),
    ("row", re.compile(rf"^((?:\s+{NUMBER}){{1,4}})\s+(?:[\^v] )?(\S.*)$")),
]


# A report that lacks a section, or a line of it that does not parse, stops
# the script before it writes anything.
class ReportError(Exception):
    pass


def figure(text):
    """Slack in ps, with the sign as printed, so that -0.0 counts as negative."""
    return (float(text), text.startswith("-"))


def parse_listing(name, lines):
    while lines and lines[-1] == "":
        lines.pop()
    listing = {"lines": lines, "rows": []}
    for number, line in enumerate(lines, 1):
        for kind, pattern in PATH_LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReportError(f"{name}: unparsed line {number} of the path: '{line}'")
        if kind in ("start", "end", "slack", "type"):
            if kind in listing:
                raise ReportError(f"{name}: two '{kind}' lines in one path")
            listing[kind] = match.group(1)
        elif kind == "row":
            values = match.group(1).split()
            listing["rows"].append((float(values[-1]), values, match.group(2)))
    for kind in ("start", "end", "slack", "type"):
        if kind not in listing:
            raise ReportError(f"{name}: the path has no '{kind}' line")
    listing["slack"] = figure(listing["slack"])
    return listing


def lane_table(name, lines, header, row):
    if not lines or not header.match(lines[0]):
        raise ReportError(f"{name}: no column header")
    lanes = {}
    for line in lines[1:]:
        match = row.match(line)
        if not match:
            raise ReportError(f"{name}: unparsed line '{line}'")
        lane = int(match.group(1))
        if lane in lanes:
            raise ReportError(f"{name}: lane {lane} twice")
        lanes[lane] = match.groups()[1:]
    missing = sorted(set(range(LANES)) - set(lanes))
    if missing:
        raise ReportError(f"{name}: lanes {missing} missing")
    extra = sorted(set(lanes) - set(range(LANES)))
    if extra:
        raise ReportError(f"{name}: lanes {extra} unknown")
    return lanes


def section(name, lines, heading):
    """Lines under a heading, up to the first blank line."""
    places = [index for index, line in enumerate(lines) if line == heading]
    if len(places) != 1:
        raise ReportError(f"{name}: section '{heading.strip()}' found {len(places)} times")
    body = []
    for line in lines[places[0] + 1:]:
        if line == "":
            break
        body.append(line)
    return body


def parse_report(path):
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().split("\n")
    name = path
    report = {"path": path}

    match = TITLE.match(lines[0]) if lines else None
    if not match:
        raise ReportError(f"{name}: no title line")
    report["design"], report["corner"], report["mode"] = match.groups()
    match = COUPLING.match(lines[1]) if len(lines) > 1 else None
    if not match:
        raise ReportError(f"{name}: no coupling line")
    report["bound"] = match.group(1) is not None
    if report["bound"]:
        report["factors"] = (match.group(1), match.group(2))
        if len(lines) < 3 or lines[2] != BOUND_NOTE:
            raise ReportError(f"{name}: the bound has no note that it is not a sign-off crosstalk analysis")

    whole = section(name, lines, SECTIONS["whole"])
    if not whole or not WHOLE_HEADER.match(whole[0]):
        raise ReportError(f"{name}: whole design table has no column header")
    report["whole"] = {}
    for line in whole[1:]:
        match = WHOLE_ROW.match(line)
        if not match:
            raise ReportError(f"{name}: unparsed line '{line}' in the whole design table")
        report["whole"][match.group(1)] = figure(match.group(2))
    if sorted(report["whole"]) != ["hold", "setup"]:
        raise ReportError(f"{name}: whole design table lacks setup or hold")

    stall = lane_table(name, section(name, lines, SECTIONS["stall"]), STALL_HEADER, STALL_ROW)
    plane = lane_table(name, section(name, lines, SECTIONS["plane"]), PLANE_HEADER, PLANE_ROW)
    report["lanes"] = {}
    for lane in range(LANES):
        gates, reached, setup, hold = stall[lane]
        if gates != reached:
            raise ReportError(f"{name}: the stall reaches {reached} of {gates} clock gates of lane {lane}")
        data_setup, data_hold, load_setup, load_hold = (figure(text) for text in plane[lane])
        report["lanes"][lane] = {
            ("stall", "setup"): figure(setup),
            ("stall", "hold"): figure(hold),
            ("plane", "setup"): min(data_setup, load_setup),
            ("plane", "hold"): min(data_hold, load_hold),
        }

    report["listings"] = {}
    for key, heading in LISTINGS.items():
        places = [index for index, line in enumerate(lines) if line == heading]
        if len(places) != 1:
            raise ReportError(f"{name}: path '{heading}' found {len(places)} times")
        body = []
        for line in lines[places[0] + 1:]:
            if LISTING_END.match(line):
                break
            body.append(line)
        listing = parse_listing(f"{name}: {heading}", body)
        worst = min(report["lanes"][lane][key] for lane in range(LANES))
        if abs(listing["slack"][0] - worst[0]) > 0.11:
            raise ReportError(f"{name}: '{heading}' has slack {listing['slack'][0]}, the lane table {worst[0]}")
        report["listings"][key] = listing

    ends = [line for line in lines if line.strip()]
    match = VERDICT.match(ends[-1]) if ends else None
    if not match:
        raise ReportError(f"{name}: the last line is no verdict")
    if (match.group(2), match.group(3), match.group(4) is not None) != (report["corner"], report["mode"], report["bound"]):
        raise ReportError(f"{name}: the verdict names another run than the title")
    report["verdict"] = match.group(1)
    return report


def clock_figures(listing, check):
    """Period of the capture edge and uncertainty, from a full path listing."""
    edges = [row for row in listing["rows"] if re.match(r"clock \S+ \(rise edge\)$", row[2])]
    uncertainty = [row for row in listing["rows"] if row[2] == "clock uncertainty"]
    if len(edges) != 2 or len(uncertainty) != 1:
        raise ReportError(f"no clock edges or uncertainty in the worst {check} path")
    return edges[1][0], abs(float(uncertainty[0][1][-2]))


def shown(value):
    return f"{value[0]:+.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def paragraph(text):
    return textwrap.wrap(text, 76) + [""]


def document(runs, commit, script):
    plain = {key: run for key, run in runs.items() if not key[2]}
    bound = {key: run for key, run in runs.items() if key[2]}
    factors = next(iter(bound.values()))["factors"]
    design = next(iter(runs.values()))["design"]

    period = {}
    for mode in MODES:
        period[mode] = {clock_figures(plain[(corner, mode, False)]["listings"][("stall", "setup")], "setup")[0] for corner in CORNERS}
    setup_margin = {clock_figures(run["listings"][("stall", "setup")], "setup")[1] for run in runs.values()}
    hold_margin = {clock_figures(run["listings"][("stall", "hold")], "hold")[1] for run in runs.values()}
    if any(len(values) != 1 for values in list(period.values()) + [setup_margin, hold_margin]):
        raise ReportError("the runs disagree on the clock period or uncertainty")
    func_period, shift_period = (period[mode].pop() for mode in MODES)
    setup_margin, hold_margin = setup_margin.pop(), hold_margin.pop()

    failed_runs = []
    failures = []
    for is_bound in (False, True):
        for mode in MODES:
            for corner in CORNERS:
                run = runs[(corner, mode, is_bound)]
                label = f"{corner} {mode}{' bound' if is_bound else ''}"
                if run["verdict"] != "PASS":
                    failed_runs.append(label)
                for check, value in run["whole"].items():
                    if value[0] < 0 or value[1]:
                        failures.append((label, f"whole design {check}", value))
                for lane, figures in run["lanes"].items():
                    for (path, check), value in figures.items():
                        if value[0] < 0 or value[1]:
                            failures.append((label, f"{PATHS[path]} into lane {lane} {check}", value))

    title = f"Flat timing of {design}"
    out = [title, "=" * len(title), ""]
    out += paragraph(
        f"This document is generated by ``{script}`` from the eight reports of "
        f"``make flat-timing``, on the routed lane and top of commit {commit}. "
        "Edit the script rather than the document.")
    out += paragraph(
        "The top is timed flat, with both final netlists, the top's wires and each lane's own "
        "wires under its instance, one corner and mode a session. Every slack is in ps against "
        f"the core clock of {func_period:.0f} ps in func mode and {shift_period:.0f} ps in shift "
        f"mode, with {setup_margin:.0f} ps of setup and {hold_margin:.0f} ps of hold uncertainty, "
        "and it passes at zero or above.")
    out += paragraph(
        "Every run is made twice. The plain run takes the coupling capacitance once, as "
        "extracted. The bound run times two scenes in one session, one with every coupling "
        f"capacitance multiplied by {factors[0]} and one with every coupling capacitance "
        f"multiplied by {factors[1]}, and takes the worst setup and the worst hold over both. "
        "A path's data and both its clocks see the same factor in a scene. This is a bound "
        "on the delay that crosstalk can add or take away, not a sign-off crosstalk analysis, "
        "which would weigh when each neighbour switches and would also look for glitches.")

    out += ["Whole design", "------------", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            first, second = runs[(corner, mode, False)], runs[(corner, mode, True)]
            rows.append([mode, corner, shown(first["whole"]["setup"]), shown(second["whole"]["setup"]),
                         shown(first["whole"]["hold"]), shown(second["whole"]["hold"]),
                         first["verdict"], second["verdict"]])
    out += table(["mode", "corner", "setup", "setup, bound", "hold", "hold, bound", "run", "run, bound"], rows)
    out.append("")
    out += paragraph(
        "A run also fails on a lane figure below zero and on missing parasitics, so a run "
        "column can fail where both slack columns pass.")

    out += ["Lanes", "-----", ""]
    out += paragraph(
        "Each table gives, for every lane, the worst slack of the stall into the lane's clock "
        "gate enables and of the plane bus into the lane, with the bound figure after each "
        "plain one. The plane bus figure is the worse of the data bits, which end at the "
        "lane's P2 registers, and the load bit, which ends at its plane clock gate.")
    keys = (("stall", "setup"), ("stall", "hold"), ("plane", "setup"), ("plane", "hold"))
    columns = ["lane", "stall setup", "bound", "stall hold", "bound", "plane setup", "bound", "plane hold", "bound"]
    for corner in CORNERS:
        first, second = runs[(corner, "func", False)], runs[(corner, "func", True)]
        out += [f"{corner}, func mode:", ""]
        rows = []
        for lane in range(LANES):
            row = [str(lane)]
            for key in keys:
                row += [shown(first["lanes"][lane][key]), shown(second["lanes"][lane][key])]
            rows.append(row)
        out += table(columns, rows)
        out.append("")
    out += paragraph(
        "In shift mode the same paths are timed against the slower shift clock. This table "
        "gives the worst lane of each column, with its number in parentheses.")
    rows = []
    for corner in CORNERS:
        first, second = runs[(corner, "shift", False)], runs[(corner, "shift", True)]
        row = [corner]
        for key in keys:
            for run in (first, second):
                lane = min(range(LANES), key=lambda lane: run["lanes"][lane][key][0])
                row.append(f"{shown(run['lanes'][lane][key])} ({lane})")
        rows.append(row)
    out += table(["corner"] + columns[1:], rows)
    out.append("")

    out += ["Worst paths", "-----------", ""]
    out += paragraph(
        "These are the worst stall path and the worst plane bus path of the plain func run at "
        "each corner, whichever of setup and hold has less slack.")
    for corner in CORNERS:
        run = runs[(corner, "func", False)]
        for path in ("stall", "plane"):
            check = min(("setup", "hold"), key=lambda check: run["listings"][(path, check)]["slack"][0])
            listing = run["listings"][(path, check)]
            out += [f"{PATHS[path].capitalize()} at {corner}, {check}:", "", ".. code-block:: text", ""]
            out += [f"   {line}".rstrip() for line in listing["lines"]]
            out.append("")

    out += ["Verdict", "-------", ""]
    if failed_runs:
        names = failed_runs[0] if len(failed_runs) == 1 else f"{', '.join(failed_runs[:-1])} and {failed_runs[-1]}"
        out += paragraph(f"These runs failed: {names}.")
    if failures:
        out += paragraph("These figures are below zero:")
        out += table(["run", "figure", "slack (ps)"], [[label, what, shown(value)] for label, what, value in failures])
        out.append("")
    problems = len(failed_runs) + len(failures)
    if problems:
        out.append(f"FAIL flat timing of {design}: {len(failed_runs)} runs failed, {len(failures)} figures below zero")
    else:
        out += paragraph("Every figure is zero or more, and every run passed.")
        out.append(f"PASS flat timing of {design}")
    messages = [f"the {label} run failed" for label in failed_runs]
    messages += [f"{label} {what} {shown(value)} ps" for label, what, value in failures]
    return out, messages


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--commit", required=True, help="commit of the layouts that the reports read")
    parser.add_argument("--out", required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        print(f"FAIL flat timing document: '{args.commit}' is not a commit")
        return 1
    runs = {}
    try:
        for path in args.reports:
            report = parse_report(path)
            key = (report["corner"], report["mode"], report["bound"])
            if key in runs:
                raise ReportError(f"{path} and {runs[key]['path']} are the same run")
            runs[key] = report
        wanted = {(corner, mode, bound) for corner in CORNERS for mode in MODES for bound in (False, True)}
        if set(runs) != wanted:
            missing = ", ".join(f"{c} {m}{' bound' if b else ''}" for c, m, b in sorted(wanted - set(runs)))
            raise ReportError(f"no report of {missing}")
        if len({report["factors"] for key, report in runs.items() if key[2]}) != 1:
            raise ReportError("the bound runs use different coupling factors")
        lines, failures = document(runs, args.commit, "scripts/flat_timing_doc.py")
    except (OSError, ReportError) as error:
        print(f"FAIL flat timing document: {error}")
        return 1

    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    print(lines[-1])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
