#!/usr/bin/env python3
"""Writes the flat timing document from the flat and level timing reports."""

import argparse
import re
import sys
import textwrap

from working_tree import TreeError, changed_files, describe

LANES = 16
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
LEVELS = ("rpu_lane", "rpu_top")
READINGS = ("plain", "windowed", "strict", "bound")
JUDGED = ("plain", "windowed")
PENDING_KEY = "flat_timing_windowed"
REPORTED = ("strict", "bound")
# Path classes, in report order
CLASSES = ("plane bus", "stall", "scan hops", "scan enable", "input ports", "output ports", "into SRAMs", "out of SRAMs", "whole design")
CHECKS = ("setup", "hold")
NUMBER = r"[+-]?\d+\.\d"
FACTOR = r"(\d+(?:\.\d+)?)"
# A slack or delay beyond this is a unit or parse fault, not a figure in ps
LIMIT = 1e6

# Flat report
TITLE = re.compile(r"^Flat timing of (\S+) at (SS|FF) in (func|shift) mode$")
READING_LINES = {
    "plain": [re.compile(r"^Coupling capacitance as extracted$")],
    "bound": [
        re.compile(rf"^Coupling capacitance times {FACTOR} in one scene and times {FACTOR} in the other, each check judged over both$"),
        re.compile(r"^This is a bound on the delay that crosstalk adds or takes away, not a sign-off crosstalk analysis\.$"),
    ],
    "strict": [
        re.compile(rf"^Coupling capacitance times {FACTOR} on late wires and times {FACTOR} on early wires, common clock pessimism removed$"),
        re.compile(r"^Setup takes data and launch clock late and the capture clock early, hold the reverse\.$"),
    ],
    "windowed": [
        re.compile(r"^Crosstalk by timing windows: a neighbour delays or speeds an edge where its timing window meets the victim's$"),
        re.compile(r"^The delays are the tables' with crosstalk added, and no other term\.$"),
    ],
}
VERDICT = re.compile(r"^(PASS|FAIL) flat timing (SS|FF) (func|shift)(?:, (bound|strict|windowed))?(, context)?(?:: .*)?$")
CONTEXT_LINE = "Context: each level extracted with the other level's wires over or under it"

# Flat report tables
WHOLE_HEADER = re.compile(r"^\s+check\s+WNS \(ps\)\s+TNS \(ps\)\s+failing endpoints\s+launched at ports$")
WHOLE_ROW = re.compile(rf"^\s+(setup|hold)\s+({NUMBER})\s+({NUMBER})\s+(\d+)\s+(\d+)$")
STALL_HEADER = re.compile(r"^\s+lane\s+gates\s+reached\s+setup \(ps\)\s+hold \(ps\)$")
STALL_ROW = re.compile(rf"^\s+g_lane\[(\d+)\]\.u_lane\s+(\d+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})$")
PLANE_HEADER = re.compile(r"^\s+lane\s+data setup\s+data hold\s+load setup\s+load hold$")
PLANE_ROW = re.compile(rf"^\s+g_lane\[(\d+)\]\.u_lane\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$")
CLASS_HEADER = re.compile(r"^\s+class\s+check\s+slack\s+launch\s+data\s+capture\s+startpoint\s+endpoint$")
CLASS_ROW = re.compile(rf"^  (\S.*?)\s+(setup|hold)\s+(?:none|({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s+(\S+))$")
AGGRESSOR_PATH = re.compile(r"^  (\S.*) (setup|hold)$")
AGGRESSOR_NET = re.compile(r"^    (\S+) +(\d+\.\d\d)(?:  (.*))?$")
NEIGHBOUR = re.compile(r"^(\S+) (\d+\.\d\d)$")
LEVEL_HEADING = "By level: worst slack at each level's endpoints, flat and signed off alone (ps)"
LEVEL_HEADER = re.compile(r"^\s+level\s+check\s+flat\s+flat, register starts\s+alone$")
LEVEL_ROW = re.compile(rf"^\s+(lanes|top)\s+(setup|hold)\s+({NUMBER}|none)\s+(?:{NUMBER}|none)\s+{NUMBER} at (?:SS|FF)$")
BUDGET_CLOCKS = ("core_clk", "ring_clk")
BUDGET_LINE = re.compile(r"^Port budgets of ")
BUDGET = re.compile(r"^Port budgets of (\S+) count from (\S+), a register of (the top|g_lane\[\d+\]\.u_lane), for (\d+) ports$")

# Section headings. The plane heading keeps its indent from the report.
SECTIONS = {
    "whole": "Whole design",
    "stall": "Stall into each lane's clock gates (ENA)",
    "plane": "  P1 to P2, through each lane's plane pins",
    "classes": "Classes: worst path of each, in ps",
    "aggressors": "Aggressors of the worst paths: the three path nets with the most coupling (fF), each with its three largest neighbours",
}
BLANK = re.compile(r"^$")

# Path listings
LISTINGS = {
    ("stall", "setup"): "Worst setup stall path into a clock gate",
    ("stall", "hold"): "Worst hold stall path into a clock gate",
    ("plane", "setup"): "Worst setup plane bus path into a lane",
    ("plane", "hold"): "Worst hold plane bus path into a lane",
}
PATH_NAMES = {"stall": "stall", "plane": "plane bus"}
LISTING_END = re.compile(r"^(Worst |Run time |FAIL |PASS )")
PATH_LINES = [
    ("start", re.compile(r"^Startpoint: (\S+)$")),
    ("end", re.compile(r"^Endpoint: (\S+)$")),
    ("note", re.compile(r"^\s+\(.+\)$")),
    ("group", re.compile(r"^Path Group: \S+$")),
    ("type", re.compile(r"^Path Type: (max|min)$")),
    ("corner", re.compile(r"^Corner: (high|low)$")),
    ("blank", BLANK),
    ("header", re.compile(r"^\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")),
    ("rule", re.compile(r"^-+$")),
    ("slack", re.compile(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)$")),
    ("row", re.compile(rf"^((?:\s+{NUMBER}){{1,4}})\s+(?:[\^v] )?(\S.*)$")),
]
# The listing and the lane table each round to 0.1 ps, so allow one step between them
LISTING_TOLERANCE = 0.11

# Reports of the context extraction
EXTRACTION_TITLES = {
    "top": re.compile(r"^Context extraction of (\S+) with the wires of every (\S+) under it$"),
    "lanes": re.compile(r"^Context extraction of (\S+) under the top: each instance with the top's wires over it$"),
}
TOP_LAYERS = re.compile(r"^The top's wires over each instance, on (.+), go to its lane extraction$")
OVER_HEADER = re.compile(r"^\s+instance\s+orient\s+boxes((?:\s+M\d+)+)$")
OVER_ROW = re.compile(r"^\s+g_lane\[(\d+)\]\.u_lane\s+(R0|MX|MY|R180)\s+(\d+)((?:\s+\d+)+)$")
ADDED_HEADER = re.compile(r"^\s+(?:instance\s+orient|level)\s+boxes\s+nets\s+grown\s+shrunk\s+before \(fF\)\s+after \(fF\)\s+added \(fF\)\s+added \(%\)$")
ADDED_ROW = re.compile(r"^\s+(g_lane\[(\d+)\]\.u_lane\s+(?:R0|MX|MY|R180)|rpu_top)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+\.\d)\s+(\d+\.\d)\s+([+-]\d+\.\d)\s+([+-]\d+\.\d\d)$")
LARGEST = re.compile(r"^Largest gain: (\S+) net (\S+), (\d+\.\d+) fF without the (?:top's|lanes') wires and (\d+\.\d+) fF with them \(\+(\d+\.\d+) fF, \+(\d+\.\d)%\)$")
CROSSINGS = re.compile(r"^\s+(?:under|over) (\d+) crossings of the (?:top's|lanes') signal wires on the next layers?(?: up)?, most of (\S+) (M\d+) \((\d+)\)$")
EXTRACTION_VERDICT = re.compile(r"^(PASS|FAIL) context extraction (rpu_lane, extract|rpu_top)(?:,.*|: .*)?$")

# Report of one level alone
ALONE_TITLE = re.compile(r"^Timing of (rpu_lane|rpu_top) alone at (SS|FF) in (func|shift) mode, in ps$")
ALONE_HEADER = re.compile(r"^\s+reading\s+setup\s+hold\s+judged$")
ALONE_ROW = re.compile(rf"^\s+(plain|windowed|strict|bound)\s+({NUMBER})\s+({NUMBER})\s+(yes|no)$")
ALONE_FACTORS = re.compile(rf"^Strict reading with coupling times {FACTOR} on late wires and {FACTOR} on early ones; bound with one factor a scene, {FACTOR} and {FACTOR}$")
ALONE_SRAM_PART = rf"(plain|windowed|strict|bound) ({NUMBER}) / ({NUMBER})"
ALONE_SRAMS = re.compile(rf"^Into the SRAMs, setup / hold: {ALONE_SRAM_PART}, {ALONE_SRAM_PART}, {ALONE_SRAM_PART}, {ALONE_SRAM_PART}$")
ALONE_TAIL = re.compile(r"^(Run time \d+ s|FAIL .+|)$")
ALONE_VERDICT = re.compile(r"^(PASS|FAIL) level timing (rpu_lane|rpu_top) (SS|FF) (func|shift)(?:: .+)?$")


class ReportError(Exception):
    """A missing section or an unparsed line, which stops the script before it writes anything."""


def figure(name, text):
    """Slack in ps, with the sign as printed, so that -0.0 counts as negative."""
    value = float(text)
    if abs(value) > LIMIT:
        raise ReportError(f"{name}: {text} is out of range for a figure in ps")
    return (value, text.startswith("-"))


def fails(value):
    return value is not None and (value[0] < 0 or value[1])


def with_reading(name, reading):
    return name if reading == "plain" else f"{name} {reading}"


def run_name(corner, mode, reading):
    return with_reading(f"{corner} {mode}", reading)


def alone_name(level, corner, mode):
    return f"{level} alone {corner} {mode}"


def last_line(lines):
    filled = [line for line in lines if line.strip()]
    return filled[-1] if filled else ""


def section(name, lines, heading, what="section", end=BLANK):
    """Lines under a heading that occurs once, up to the first line that matches end."""
    places = [index for index, line in enumerate(lines) if line == heading]
    if len(places) != 1:
        raise ReportError(f"{name}: {what} '{heading.strip()}' found {len(places)} times")
    body = []
    for line in lines[places[0] + 1:]:
        if end.match(line):
            break
        body.append(line)
    return body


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
    listing["slack"] = figure(name, listing["slack"])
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


def parse_classes(name, lines):
    """Worst path of each class and check, or None where the class has no path."""
    if not lines or not CLASS_HEADER.match(lines[0]):
        raise ReportError(f"{name}: the classes table has no column header")
    classes = {}
    for line in lines[1:]:
        match = CLASS_ROW.match(line)
        if not match or match.group(1) not in CLASSES:
            raise ReportError(f"{name}: unparsed line '{line}' in the classes table")
        key = (match.group(1), match.group(2))
        if key in classes:
            raise ReportError(f"{name}: class {' '.join(key)} twice")
        if match.group(3) is None:
            classes[key] = None
        else:
            slack, launch, data, capture = (figure(name, text) for text in match.groups()[2:6])
            classes[key] = {"slack": slack, "launch": launch[0], "data": data[0], "capture": capture[0],
                            "start": match.group(7), "end": match.group(8)}
    missing = [f"{path_class} {check}" for path_class in CLASSES for check in CHECKS if (path_class, check) not in classes]
    if missing:
        raise ReportError(f"{name}: the classes table lacks {', '.join(missing)}")
    return classes


def parse_aggressors(name, lines, classes):
    """Nets of each class's worst path, as (net, coupling, [(neighbour, coupling)])."""
    aggressors = {}
    key = None
    for line in lines:
        match = AGGRESSOR_PATH.match(line)
        if match:
            key = (match.group(1), match.group(2))
            if key not in classes or classes[key] is None or key in aggressors:
                raise ReportError(f"{name}: aggressors of '{line.strip()}', which has no path in the classes table or comes twice")
            aggressors[key] = []
            continue
        match = AGGRESSOR_NET.match(line)
        if not match or key is None:
            raise ReportError(f"{name}: unparsed line '{line}' among the aggressors")
        neighbours = []
        for text in (match.group(3) or "").strip().split(", "):
            if text == "":
                continue
            pair = NEIGHBOUR.match(text)
            if not pair:
                raise ReportError(f"{name}: unparsed neighbour '{text}' of {match.group(1)}")
            neighbours.append((pair.group(1), pair.group(2)))
        if len(aggressors[key]) == 3 or len(neighbours) > 3:
            raise ReportError(f"{name}: more than three nets or neighbours under {' '.join(key)}")
        aggressors[key].append((match.group(1), match.group(2), neighbours))
    missing = [" ".join(key) for key, path in classes.items() if path is not None and key not in aggressors]
    if missing:
        raise ReportError(f"{name}: no aggressors of {', '.join(missing)}")
    return aggressors


def parse_flat(name, lines):
    report = {"path": name, "kind": "flat"}
    report["design"], report["corner"], report["mode"] = TITLE.match(lines[0]).groups()

    report["reading"] = None
    for reading, patterns in READING_LINES.items():
        matches = [pattern.match(line) for pattern, line in zip(patterns, lines[1:])]
        if len(matches) == len(patterns) and all(matches):
            report["reading"] = reading
            report["factors"] = matches[0].groups() or None
    if report["reading"] is None:
        raise ReportError(f"{name}: no reading of crosstalk after the title")

    # Whole design
    whole = section(name, lines, SECTIONS["whole"])
    if not whole or not WHOLE_HEADER.match(whole[0]):
        raise ReportError(f"{name}: whole design table has no column header")
    report["whole"] = {}
    for line in whole[1:]:
        match = WHOLE_ROW.match(line)
        if not match:
            raise ReportError(f"{name}: unparsed line '{line}' in the whole design table")
        report["whole"][match.group(1)] = figure(name, match.group(2))
    if sorted(report["whole"]) != ["hold", "setup"]:
        raise ReportError(f"{name}: whole design table lacks setup or hold")

    # Worst slack at the endpoints of each level
    by_level = section(name, lines, LEVEL_HEADING)
    if not by_level or not LEVEL_HEADER.match(by_level[0]):
        raise ReportError(f"{name}: the table by level has no column header")
    report["levels"] = {}
    for line in by_level[1:]:
        match = LEVEL_ROW.match(line)
        if not match:
            raise ReportError(f"{name}: unparsed line '{line}' in the table by level")
        report["levels"][match.group(1, 2)] = None if match.group(3) == "none" else figure(name, match.group(3))
    missing = [f"{level} {check}" for level in ("lanes", "top") for check in CHECKS if (level, check) not in report["levels"]]
    if missing:
        raise ReportError(f"{name}: the table by level lacks {', '.join(missing)}")

    # Register of each clock's port budgets
    report["budgets"] = {}
    for line in lines:
        if not BUDGET_LINE.match(line):
            continue
        match = BUDGET.match(line)
        if not match or match.group(1) not in BUDGET_CLOCKS:
            raise ReportError(f"{name}: unparsed line '{line}'")
        if match.group(1) in report["budgets"]:
            raise ReportError(f"{name}: the port budgets of {match.group(1)} count from two registers")
        report["budgets"][match.group(1)] = (match.group(2), "top" if match.group(3) == "the top" else match.group(3))
    missing = [clock for clock in BUDGET_CLOCKS if clock not in report["budgets"]]
    if missing:
        raise ReportError(f"{name}: no port budget register of {' or '.join(missing)}")

    # Stall and plane bus of each lane
    stall = lane_table(name, section(name, lines, SECTIONS["stall"]), STALL_HEADER, STALL_ROW)
    plane = lane_table(name, section(name, lines, SECTIONS["plane"]), PLANE_HEADER, PLANE_ROW)
    report["lanes"] = {}
    for lane in range(LANES):
        gates, reached, setup, hold = stall[lane]
        if gates != reached:
            raise ReportError(f"{name}: the stall reaches {reached} of {gates} clock gates of lane {lane}")
        data_setup, data_hold, load_setup, load_hold = (figure(name, text) for text in plane[lane])
        report["lanes"][lane] = {
            ("stall", "setup"): figure(name, setup),
            ("stall", "hold"): figure(name, hold),
            ("plane", "setup"): min(data_setup, load_setup),
            ("plane", "hold"): min(data_hold, load_hold),
        }

    # Classes and their aggressors
    report["classes"] = parse_classes(name, section(name, lines, SECTIONS["classes"]))
    report["aggressors"] = parse_aggressors(name, section(name, lines, SECTIONS["aggressors"]), report["classes"])

    # Worst paths
    report["listings"] = {}
    for key, heading in LISTINGS.items():
        listing = parse_listing(f"{name}: {heading}", section(name, lines, heading, "path", LISTING_END))
        worst = min(report["lanes"][lane][key] for lane in range(LANES))
        if abs(listing["slack"][0] - worst[0]) > LISTING_TOLERANCE:
            raise ReportError(f"{name}: '{heading}' has slack {listing['slack'][0]}, the lane table {worst[0]}")
        report["listings"][key] = listing

    report["context"] = CONTEXT_LINE in lines
    match = VERDICT.match(last_line(lines))
    if not match:
        raise ReportError(f"{name}: the last line is no verdict")
    if (match.group(2), match.group(3), match.group(4) or "plain", bool(match.group(5))) != \
            (report["corner"], report["mode"], report["reading"], report["context"]):
        raise ReportError(f"{name}: the verdict names another run than the title")
    report["verdict"] = match.group(1)
    return report


def parse_alone(name, lines):
    report = {"path": name, "kind": "alone", "readings": {}}
    report["level"], report["corner"], report["mode"] = ALONE_TITLE.match(lines[0]).groups()

    # Header, four readings and the factors
    if len(lines) < 7 or not ALONE_HEADER.match(lines[1]):
        raise ReportError(f"{name}: the table has no column header")
    for line in lines[2:6]:
        match = ALONE_ROW.match(line)
        if not match:
            raise ReportError(f"{name}: unparsed line '{line}' in the table")
        reading, setup, hold, judged = match.groups()
        if reading in report["readings"]:
            raise ReportError(f"{name}: reading {reading} twice")
        if judged != ("yes" if reading in JUDGED else "no"):
            raise ReportError(f"{name}: the {reading} reading is judged '{judged}', but this document judges only plain and windowed")
        report["readings"][reading] = {"setup": figure(name, setup), "hold": figure(name, hold)}
    match = ALONE_FACTORS.match(lines[6])
    if not match:
        raise ReportError(f"{name}: unparsed line '{lines[6]}' where the factors should be")
    if match.group(1, 2) != match.group(3, 4):
        raise ReportError(f"{name}: the strict reading and the bound use different factors")
    report["factors"] = match.group(1, 2)

    # Paths into the SRAMs, which only the top has
    rest = 7
    report["srams"] = None
    match = ALONE_SRAMS.match(lines[7]) if len(lines) > 7 else None
    if match:
        groups = match.groups()
        parts = [groups[index:index + 3] for index in range(0, len(groups), 3)]
        if [part[0] for part in parts] != list(READINGS):
            raise ReportError(f"{name}: the SRAM line gives the readings {[part[0] for part in parts]}")
        report["srams"] = {reading: {"setup": figure(name, setup), "hold": figure(name, hold)}
                           for reading, setup, hold in parts}
        rest = 8
    if (report["srams"] is not None) != (report["level"] == "rpu_top"):
        raise ReportError(f"{name}: the line of paths into the SRAMs is "
                          f"{'missing' if report['srams'] is None else 'there, but the lane has no SRAMs'}")

    # Verdict, after run time and failure lines
    verdict = last_line(lines[rest:])
    match = ALONE_VERDICT.match(verdict)
    if not match:
        raise ReportError(f"{name}: the last line is no verdict")
    if match.group(2, 3, 4) != (report["level"], report["corner"], report["mode"]):
        raise ReportError(f"{name}: the verdict names another run than the title")
    report["verdict"] = match.group(1)
    for line in lines[rest:]:
        if line != verdict and not ALONE_TAIL.match(line):
            raise ReportError(f"{name}: unparsed line '{line}'")
    return report


def parse_extraction(path, kind):
    """Capacitance that the context adds, by instance or for the top, and the net that gained most."""
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().split("\n")
    if not EXTRACTION_TITLES[kind].match(lines[0]):
        raise ReportError(f"{path}: not the {kind} report of the context extraction")
    report = {"path": path, "added": {}, "over": {}, "layers": None, "largest": None}
    header = None
    for line in lines[1:]:
        match = OVER_HEADER.match(line)
        if match:
            header = "over"
            report["layers"] = match.group(1).split()
            continue
        if ADDED_HEADER.match(line):
            header = "added"
            continue
        match = OVER_ROW.match(line)
        if match and header == "over":
            counts = [int(value) for value in match.group(4).split()]
            if len(counts) != len(report["layers"]):
                raise ReportError(f"{path}: unparsed line '{line}'")
            report["over"][int(match.group(1))] = {"orient": match.group(2), "boxes": int(match.group(3)),
                                                   "layers": dict(zip(report["layers"], counts))}
            continue
        match = ADDED_ROW.match(line)
        if match and header == "added":
            key = "top" if match.group(1) == "rpu_top" else int(match.group(2))
            report["added"][key] = {"boxes": int(match.group(3)), "nets": int(match.group(4)), "grown": int(match.group(5)),
                                    "shrunk": int(match.group(6)), "before": float(match.group(7)),
                                    "after": float(match.group(8)), "added": float(match.group(9)), "share": float(match.group(10))}
            continue
        match = LARGEST.match(line)
        if match:
            report["largest"] = {"where": match.group(1), "net": match.group(2), "before": float(match.group(3)),
                                 "after": float(match.group(4)), "added": float(match.group(5)), "share": float(match.group(6))}
            continue
        match = CROSSINGS.match(line)
        if match and report["largest"] is not None:
            report["largest"].update({"crossings": int(match.group(1)), "other": match.group(2),
                                      "layer": match.group(3), "other_crossings": int(match.group(4))})
    match = EXTRACTION_VERDICT.match(last_line(lines))
    if not match:
        raise ReportError(f"{path}: the last line is no verdict")
    report["verdict"] = match.group(1)
    if report["verdict"] == "PASS":
        if report["largest"] is None or "crossings" not in report["largest"]:
            raise ReportError(f"{path}: no net that gained most, or no wires crossing it")
        wanted = ["top"] if kind == "top" else list(range(LANES))
        missing = [key for key in wanted if key not in report["added"]]
        if kind == "top":
            missing += [lane for lane in range(LANES) if lane not in report["over"]]
        if missing:
            raise ReportError(f"{path}: {'lanes' if kind == 'lanes' else 'entries'} {missing} missing")
    return report


def parse_report(path):
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().split("\n")
    if TITLE.match(lines[0]):
        return parse_flat(path, lines)
    if ALONE_TITLE.match(lines[0]):
        return parse_alone(path, lines)
    raise ReportError(f"{path}: neither a flat nor a level timing report")


def clock_figures(listing, check):
    """Time of the capture edge and the clock uncertainty of a path listing."""
    edges = [row for row in listing["rows"] if re.match(r"clock \S+ \(rise edge\)$", row[2])]
    uncertainty = [row for row in listing["rows"] if row[2] == "clock uncertainty"]
    if len(edges) != 2 or len(uncertainty) != 1:
        raise ReportError(f"no clock edges or uncertainty in the worst {check} path")
    return edges[1][0], abs(float(uncertainty[0][1][-2]))


def shown(value):
    return "none" if value is None else f"{value[0]:+.1f}"


def signed(value):
    """A difference in ps, with no -0.0."""
    return f"{round(value, 1) + 0.0:+.1f}"


def change(before, after):
    return signed(after - before)


def names(items):
    return items[0] if len(items) == 1 else f"{', '.join(items[:-1])} and {items[-1]}"


def setup_hold(figures):
    return [shown(figures["setup"]), shown(figures["hold"])]


def reading_columns():
    return [f"{reading}\n{check}" for reading in READINGS for check in CHECKS]


def class_slack(run, key):
    path = run["classes"][key]
    return shown(path and path["slack"])


def table(header, rows):
    """Simple table whose header cells may take several lines ("plain\\nsetup").

    The first column's header must take one line, because a line with a
    blank first column continues the row above it.
    """
    header = [cell.split("\n") for cell in header]
    depth = max(len(cell) for cell in header)
    header = [cell + [""] * (depth - len(cell)) for cell in header]
    widths = [max([len(line) for line in cell] + [len(str(row[column])) for row in rows]) for column, cell in enumerate(header)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule]
    for line in range(depth):
        out.append("  ".join(cell[line].ljust(width) for cell, width in zip(header, widths)).rstrip())
    out.append(rule)
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out + [""]


def paragraph(text):
    return textwrap.wrap(text, 76, break_on_hyphens=False) + [""]


def heading(text):
    return [text, "-" * len(text), ""]


def code(lines):
    return [".. code-block:: text", ""] + [f"   {line}".rstrip() for line in lines] + [""]


def aggressor_block(run):
    """Failing worst paths, or at least the three worst, with their nets."""
    paths = {}
    for (path_class, check), path in run["classes"].items():
        if path is None:
            continue
        key = (check, path["start"], path["end"])
        paths.setdefault(key, {"classes": [], "path": path, "nets": run["aggressors"][(path_class, check)]})
        paths[key]["classes"].append(path_class)
    ranked = sorted(paths.items(), key=lambda item: item[1]["path"]["slack"][0])
    failing = [item for item in ranked if fails(item[1]["path"]["slack"])]
    lines = []
    for (check, start, end), entry in ranked[:max(3, len(failing))]:
        lines.append(f"{names(entry['classes'])} {check}, {shown(entry['path']['slack'])} ps: {start} to {end}")
        for net, coupling, neighbours in entry["nets"]:
            others = ", ".join(f"{other} {value}" for other, value in neighbours)
            lines.append(f"  {net:<40} {coupling:>6}  {others}".rstrip())
        lines.append("")
    return lines[:-1]


def clock_setting(runs):
    """Clock periods of both modes and the setup and hold uncertainty, which every run must share."""
    periods = {}
    for mode in MODES:
        periods[mode] = {clock_figures(runs[(corner, mode, "plain")]["listings"][("stall", "setup")], "setup")[0] for corner in CORNERS}
    setup_uncertainty = {clock_figures(run["listings"][("stall", "setup")], "setup")[1] for run in runs.values()}
    hold_uncertainty = {clock_figures(run["listings"][("stall", "hold")], "hold")[1] for run in runs.values()}
    if any(len(values) != 1 for values in list(periods.values()) + [setup_uncertainty, hold_uncertainty]):
        raise ReportError("the runs disagree on the clock period or uncertainty")
    func_period, shift_period = (periods[mode].pop() for mode in MODES)
    return func_period, shift_period, setup_uncertainty.pop(), hold_uncertainty.pop()


def judge(runs, alone, context):
    """Failed runs and figures below zero of the judged readings, and failed runs of the others.

    Each failed run and failing figure comes with the reading it fails under,
    and a level alone fails under the windowed reading only if none of its
    plain figures fails. A flat run whose port budgets count from a lane's
    register fails under no reading, so that it is never taken for a
    windowed miss. The runs on the wires of both levels are judged as the
    flat runs are."""
    failed_runs = []
    failures = []
    flat = [(run_name(corner, mode, reading), reading, runs[(corner, mode, reading)])
            for reading in JUDGED for mode in MODES for corner in CORNERS]
    flat += [(f"{run_name(corner, mode, reading)}, context", reading, context[(corner, mode, reading)])
             for reading in JUDGED for mode in MODES for corner in CORNERS]
    for label, reading, run in flat:
        if run["verdict"] != "PASS":
            failed_runs.append((label, reading))
        for check, value in run["whole"].items():
            if fails(value):
                failures.append((label, f"whole design {check}", value, reading))
        for lane, figures in run["lanes"].items():
            for (path, check), value in figures.items():
                if fails(value):
                    failures.append((label, f"{PATH_NAMES[path]} into lane {lane} {check}", value, reading))
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                report = alone[(level, corner, mode)]
                label = alone_name(level, corner, mode)
                failing = set()
                for reading in JUDGED:
                    for check in CHECKS:
                        value = report["readings"][reading][check]
                        if fails(value):
                            failures.append((with_reading(label, reading), check, value, reading))
                            failing.add(reading)
                if report["verdict"] != "PASS":
                    failed_runs.append((label, "plain" if "plain" in failing or not failing else "windowed"))
    reported = [(run_name(corner, mode, reading), reading, runs[(corner, mode, reading)])
                for reading in REPORTED for mode in MODES for corner in CORNERS]
    for label, reading, run in flat + reported:
        if any(level != "top" for register, level in run["budgets"].values()):
            failed_runs = [item for item in failed_runs if item[0] != label] + [(label, "budgets")]
    reported_failures = [label for label, reading, run in reported if run["verdict"] != "PASS"]
    return failed_runs, failures, reported_failures


def worst_into_lanes(run, check):
    """Worst slack of the stall and the plane bus into any lane, with the lane."""
    return min(((run["lanes"][lane][(path, check)], lane) for lane in range(LANES) for path in PATH_NAMES),
               key=lambda item: item[0][0])


def context_section(runs, context, extraction):
    """Timing on the wires of both levels, against each level's own wires."""
    top, lanes = extraction["top"], extraction["lanes"]
    # Each judged flat run on each level's own wires and on both levels' wires
    pairs = [((mode, corner, reading), runs[(corner, mode, reading)], context[(corner, mode, reading)])
             for mode in MODES for corner in CORNERS for reading in JUDGED]
    out = heading("Both levels' wires together")
    out += paragraph(
        "The runs above read each level's own extraction. The top's wires stop at the lane "
        "pins, and nothing lies over a lane when it is extracted. The lane leaves M6 to the "
        "top, though, and much of the top's east-west wiring runs on M6 straight over the "
        "lanes' M5 wires. To count the capacitance between them, each level is also extracted "
        "with the other level's wires as context, and the design is timed flat on those "
        "wires at both corners and in both modes, under the plain and windowed readings. "
        "These runs are judged like the others.")
    out += paragraph(
        "Each lane instance is extracted from a copy of the lane's final database that holds "
        f"the top's wires over its footprint on {names(top['layers'])}, clipped to the "
        "footprint and moved into the lane's coordinates with the instance's orientation. "
        "The top is extracted with the wires of every lane on the lane's two highest signal "
        "layers and its supply straps, placed as the instances are. Lane wires over the "
        "lane's signal pins are left out, because the top's wires end on those pins. The "
        "other level's signal wires go in as one special net without pins, and its supply "
        "wires join the level's own supply net of the same kind.")
    out += paragraph(
        "The extractor keeps only the coupling between wires on the same layer as coupling "
        "capacitance, and counts the capacitance to wires on other layers as capacitance to "
        "ground, within a level as well. It writes no special net, so whatever a wire gains "
        "from the other level's wires ends up as capacitance to ground on its own net, and "
        "each context SPEF holds exactly the nets of the level's own SPEF, which the "
        "extraction step checks. The other level's wires therefore add load, but they are "
        "no aggressors in the windowed reading.")
    rows = []
    for lane in range(LANES):
        over, added = top["over"][lane], lanes["added"][lane]
        rows.append([str(lane), over["orient"]] + [str(over["layers"][layer]) for layer in top["layers"][:2]]
                    + [f"{added['grown']:,}", f"{added['before']:.1f}", f"{added['after']:.1f}",
                       f"{added['added']:+.1f}", f"{added['share']:+.2f}"])
    added = top["added"]["top"]
    rows.append(["top", "", "", "", f"{added['grown']:,}", f"{added['before']:.1f}", f"{added['after']:.1f}",
                 f"{added['added']:+.1f}", f"{added['share']:+.2f}"])
    out += table(["lane", "orient"] + [f"top's\nboxes\n{layer}" for layer in top["layers"][:2]]
                 + ["nets\ngrown", "total\nown (fF)", "total\ncontext (fF)", "added\n(fF)", "added\n(%)"], rows)
    shrunk = sum(lanes["added"][lane]["shrunk"] for lane in range(LANES)) + added["shrunk"]
    out += paragraph(
        f"The top row counts the top's {added['nets']:,} nets, of which {added['grown']:,} "
        "gained capacitance. "
        + ("No net of either level lost capacitance." if not shrunk else
           f"{shrunk:,} nets, counted over the top and every lane instance, lost capacitance."))
    largest = lanes["largest"]
    out += paragraph(
        f"The lane net that gained most is ``{largest['net']}`` in ``{largest['where']}``: "
        f"{largest['before']:.3f} fF on the lane's own wires and {largest['after']:.3f} fF "
        f"with the top's wires over it, {largest['added']:.3f} fF ({largest['share']:.1f}%) more. "
        f"It lies under {largest['crossings']} crossings of the top's signal wires on the layer "
        f"above, the most of them ({largest['other_crossings']}) of the top's net "
        f"``{largest['other']}`` on {largest['layer']}.")
    largest = top["largest"]
    out += paragraph(
        f"On the top, ``{largest['net']}`` gained most: {largest['before']:.3f} fF on the "
        f"top's own wires and {largest['after']:.3f} fF with the lanes' wires under it, "
        f"{largest['added']:.3f} fF ({largest['share']:.1f}%) more, over {largest['crossings']} "
        f"crossings of lane signal wires, among them {largest['other_crossings']} of "
        f"``{largest['other']}`` on {largest['layer']}.")
    out += paragraph(
        "The whole design on each level's own wires and on the wires of both levels, with the "
        "change:")
    rows = []
    for key, own, both in pairs:
        row = list(key)
        for check in CHECKS:
            row += [shown(own["whole"][check]), shown(both["whole"][check]),
                    change(own["whole"][check][0], both["whole"][check][0])]
        rows.append(row + [both["verdict"]])
    out += table(["mode", "corner", "reading"] + [f"{check}\n{wires}" for check in CHECKS for wires in ("own", "both", "change")]
                 + ["run"], rows)
    out += paragraph(
        "The worst slack at the endpoints of each level, flat, on each level's own wires and "
        "on the wires of both levels:")
    rows = []
    for key, own, both in pairs:
        row = list(key)
        for level in ("lanes", "top"):
            for check in CHECKS:
                row += [shown(run["levels"][(level, check)]) for run in (own, both)]
        rows.append(row)
    out += table(["mode", "corner", "reading"] + [f"{level}\n{check}\n{wires}" for level in ("lanes", "top") for check in CHECKS
                                                  for wires in ("own", "both")], rows)
    out += paragraph(
        "The worst stall or plane bus path into any lane, with the lane in parentheses:")
    rows = []
    for key, own, both in pairs:
        row = list(key)
        for check in CHECKS:
            for run in (own, both):
                value, lane = worst_into_lanes(run, check)
                row.append(f"{shown(value)} ({lane})")
        rows.append(row)
    out += table(["mode", "corner", "reading"] + [f"{check}\n{wires}" for check in CHECKS for wires in ("own", "both")], rows)
    return out


def document(runs, alone, commit, script, pending, tree, context, extraction):
    design = runs[("SS", "func", "plain")]["design"]
    factors = runs[("SS", "func", "bound")]["factors"]
    func_period, shift_period, setup_uncertainty, hold_uncertainty = clock_setting(runs)
    failed_runs, failures, reported_failures = judge(runs, alone, context)

    # Introduction and readings
    title = f"Flat timing of {design}"
    out = [title, "=" * len(title), ""]
    out += paragraph(
        f"This document is generated by ``{script}`` from the twenty-four flat reports of "
        "``make flat-timing``, sixteen on each level's own wires and eight on the wires of "
        "both levels, the eight of ``make alone-timing`` and the two of ``make "
        "context-spef``, which time and extract the routed "
        f"lane and top of commit {commit}. Changes belong in the script, not here. When it "
        f"was generated, the working tree was {describe(tree, literal=True)}.")
    out += paragraph(
        f"We time {design} flat. Each session reads the final netlists of the top and the lanes, "
        "the top's wires and each lane's wires under its instance, and it times one corner, one "
        "mode and one reading of crosstalk. Slacks are in ps against the core clock, whose "
        f"period is {func_period:.0f} ps in func mode and {shift_period:.0f} ps in shift mode, "
        f"with a clock uncertainty of {setup_uncertainty:.0f} ps for setup and "
        f"{hold_uncertainty:.0f} ps for hold. A slack passes at zero or above.")
    out += paragraph(
        "Each corner and mode is timed under four readings of crosstalk. The plain and "
        "windowed readings are judged, and the strict and bound readings are only reported "
        "beside them.")
    out += paragraph(
        "The plain reading takes the coupling capacitance once, as extracted. This is the "
        "timing without crosstalk that sign-off reads.")
    out += paragraph(
        "The windowed reading is the crosstalk analysis of the timing tool, which works by "
        "timing windows. A neighbour delays or speeds up an edge only where its timing window "
        "meets the victim's. The delays are those of the library tables with crosstalk added "
        "and no other term.")
    out += paragraph(
        "The strict reading uses one scene in which late wires carry their coupling "
        f"capacitance multiplied by {factors[0]} and early wires multiplied by {factors[1]}. "
        "Setup takes its data and launch clock late and its capture clock early, and hold "
        "does the reverse. Common path pessimism is removed, except on paths from an input "
        "port. Their launch is the reference register of the port budgets, which the timer "
        "takes as an input delay and not as a clock path, so the clock path that the "
        "reference register shares with the capture register reads early on one side and "
        "late on the other. That is a limit of the reading, not of the design, and the "
        "class of input ports shows it.")
    out += paragraph(
        "The bound reading times two scenes in one session, one with every coupling "
        f"capacitance multiplied by {factors[0]} and one with every coupling capacitance "
        f"multiplied by {factors[1]}, and takes the worst setup and the worst hold over both. "
        "The data and both clocks of a path see the same factor in a scene. This bounds the "
        "delay that crosstalk can add or take away, but it is not a sign-off crosstalk "
        "analysis.")

    # Whole design
    out += heading("Whole design")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for reading in READINGS:
                row += setup_hold(runs[(corner, mode, reading)]["whole"])
            row += [runs[(corner, mode, reading)]["verdict"] for reading in JUDGED]
            rows.append(row)
    out += table(["mode", "corner"] + reading_columns() + [f"{reading}\nrun" for reading in JUDGED], rows)
    out += paragraph(
        "A run also fails when any path between the top and a lane has a slack below zero, "
        "when parasitics are missing, or when its port budgets count from a register inside "
        "a lane. A run column can therefore show FAIL while both of its slack columns pass.")
    if reported_failures:
        out += paragraph(f"Of the runs that are only reported, {names(reported_failures)} failed.")
    else:
        out += paragraph("Every run that is only reported passed as well.")

    out += context_section(runs, context, extraction)

    # Port budgets
    out += heading("Port budgets")
    out += paragraph(
        "The top's SDC counts the budgets of its ports from the register whose clock arrives "
        "nearest the mean arrival. Flat timing makes that pick among the top's own registers, "
        "as the top's sign-off does, so that the budgets do not move with the lanes' clock "
        "trees. Each run reads the register back from the constraints it applied and fails "
        "if the register lies inside a lane. The pick follows the clock arrivals, so it can "
        "change with the corner and the reading.")
    rows = []
    for corner in CORNERS:
        for reading in READINGS:
            picks = {mode: runs[(corner, mode, reading)]["budgets"] for mode in MODES}
            groups = [MODES] if len({tuple(sorted(pick.items())) for pick in picks.values()}) == 1 else [(mode,) for mode in MODES]
            for modes in groups:
                budgets = picks[modes[0]]
                rows.append([corner, reading, " and ".join(modes)] + [f"``{budgets[clock][0]}``" for clock in BUDGET_CLOCKS])
    out += table(["corner", "reading", "modes"] + [f"{clock} register" for clock in BUDGET_CLOCKS], rows)

    # Each level alone
    out += heading("Each level alone")
    out += paragraph(
        "Each level is also timed alone, with all four readings in one session. The lane is "
        "timed with its netlist and wires, and the top with its netlist and wires and the "
        "lanes as their Liberty timing views. The plain and windowed readings are judged "
        "here as well, and the run column gives the level's verdict over both.")
    rows = []
    for level in LEVELS:
        for corner in CORNERS:
            for mode in MODES:
                report = alone[(level, corner, mode)]
                row = [level, corner, mode]
                for reading in READINGS:
                    row += setup_hold(report["readings"][reading])
                rows.append(row + [report["verdict"]])
    out += table(["level", "corner", "mode"] + reading_columns() + ["run"], rows)
    out += paragraph(
        "The paths into the SRAMs' data, address and enable pins are timed in the same "
        "sessions of the top alone. This table gives their worst slacks. The strict and bound "
        "readings are reported here, not judged.")
    rows = []
    for corner in CORNERS:
        for mode in MODES:
            row = [corner, mode]
            for reading in READINGS:
                row += setup_hold(alone[("rpu_top", corner, mode)]["srams"][reading])
            rows.append(row)
    out += table(["corner", "mode"] + reading_columns(), rows)

    # Lanes
    out += heading("Lanes")
    out += paragraph(
        "The tables below give, for every lane, the worst slack of the stall into the lane's "
        "clock gate enables and of the plane bus into the lane, under the plain and windowed "
        "readings. A plane column takes the worse of the bus's data bits, which end at the "
        "lane's P2 registers, and its load bit, which ends at the lane's plane clock gate. "
        "The strict and bound figures are left out to keep the tables readable, and the "
        "reports contain them.")
    lane_keys = (("stall", "setup"), ("stall", "hold"), ("plane", "setup"), ("plane", "hold"))
    columns = [f"{path}\n{check}\n{reading}" for path, check in lane_keys for reading in JUDGED]
    for corner in CORNERS:
        out += [f"{corner}, func mode:", ""]
        rows = []
        for lane in range(LANES):
            row = [str(lane)]
            for key in lane_keys:
                row += [shown(runs[(corner, "func", reading)]["lanes"][lane][key]) for reading in JUDGED]
            rows.append(row)
        out += table(["lane"] + columns, rows)
    out += paragraph(
        "In shift mode the same paths are timed against the longer clock period. This table "
        "gives the worst lane of each column, with its number in parentheses.")
    rows = []
    for corner in CORNERS:
        row = [corner]
        for key in lane_keys:
            for reading in JUDGED:
                run = runs[(corner, "shift", reading)]
                lane = min(range(LANES), key=lambda lane: run["lanes"][lane][key][0])
                row.append(f"{shown(run['lanes'][lane][key])} ({lane})")
        rows.append(row)
    out += table(["corner"] + columns, rows)

    # Classes
    out += heading("Classes")
    out += paragraph(
        "The paths fall into these classes: the plane bus through the lanes' plane pins, the "
        "stall into the lanes' clock gates, scan hops into scan inputs, scan_en into the scan "
        "flops and clock gates, paths from the other input ports and to the output ports, "
        "paths into and out of the SRAMs, and the whole "
        "design. Each figure is the slack of the worst path of a class under one reading, "
        "and a class without any path shows none.")
    for corner in CORNERS:
        out += [f"{corner}, func mode:", ""]
        rows = [[path_class, check] + [class_slack(runs[(corner, "func", reading)], (path_class, check)) for reading in READINGS]
                for path_class in CLASSES for check in CHECKS]
        out += table(["class", "check"] + list(READINGS), rows)
    out += paragraph("Shift mode, both corners:")
    rows = [[path_class, check] + [class_slack(runs[(corner, "shift", reading)], (path_class, check))
                                   for corner in CORNERS for reading in READINGS]
            for path_class in CLASSES for check in CHECKS]
    out += table(["class", "check"] + [f"{corner}\n{reading}" for corner in CORNERS for reading in READINGS], rows)

    # Crosstalk on the worst paths
    out += paragraph(
        "The next tables show how crosstalk changes the worst path of each class in func "
        "mode. Every column is the windowed figure minus the plain one, for the slack, the "
        "launch clock arrival at the startpoint, the data delay from there (clock to output "
        "included) and the capture clock arrival at the endpoint. The worst paths of a class "
        "under the two readings may be different paths, and the last column says whether "
        "they have the same startpoint and endpoint. For setup, a later launch clock or a "
        "longer data delay takes slack away and a later capture clock gives it back. For "
        "hold it is the other way round.")
    for corner in CORNERS:
        out += [f"{corner}, func mode, windowed minus plain (ps):", ""]
        rows = []
        same = []
        for path_class in CLASSES:
            for check in CHECKS:
                before = runs[(corner, "func", "plain")]["classes"][(path_class, check)]
                after = runs[(corner, "func", "windowed")]["classes"][(path_class, check)]
                if before is None or after is None:
                    rows.append([path_class, check] + ["none"] * 5)
                    continue
                shared = (before["start"], before["end"]) == (after["start"], after["end"])
                if shared:
                    same.append((before, after))
                rows.append([path_class, check, change(before["slack"][0], after["slack"][0])]
                            + [change(before[part], after[part]) for part in ("launch", "data", "capture")]
                            + ["yes" if shared else "no"])
        out += table(["class", "check", "slack", "launch", "data", "capture", "same path"], rows)
        if same:
            data = max((after["data"] - before["data"] for before, after in same), key=abs)
            clock = max((after[part] - before[part] for before, after in same for part in ("launch", "capture")), key=abs)
            out += paragraph(
                f"Where a class has the same worst path under both readings at {corner}, the "
                f"largest change in data delay is {signed(data)} ps and the largest change in "
                f"clock arrival is {signed(clock)} ps.")

    # Aggressors
    out += heading("Aggressors")
    out += paragraph(
        "For the worst path of each class, the windowed report lists the three nets on the "
        "path with the most extracted coupling capacitance, each with its three largest "
        "neighbours, all in fF. We show the worst paths that fail in func mode, or the three "
        "worst paths when fewer fail. Classes that share a worst path are named together.")
    for corner in CORNERS:
        out += [f"{corner}, func mode, windowed:", ""]
        out += code(aggressor_block(runs[(corner, "func", "windowed")]))

    # Worst paths
    out += heading("Worst paths")
    out += paragraph(
        "For each corner we list the worst stall path and the worst plane bus path of the "
        "windowed func run, taking whichever of setup and hold has less slack.")
    for corner in CORNERS:
        run = runs[(corner, "func", "windowed")]
        for path in ("stall", "plane"):
            check = min(CHECKS, key=lambda check: run["listings"][(path, check)]["slack"][0])
            listing = run["listings"][(path, check)]
            out += [f"{PATH_NAMES[path].capitalize()} at {corner}, {check}, windowed:", ""]
            out += code(listing["lines"])

    # Verdict
    out += heading("Verdict")
    out += paragraph(
        "The verdict counts only the judged runs, which are the plain and windowed flat runs "
        "on each level's own wires and on the wires of both levels, and the plain and "
        "windowed readings of each level alone.")
    if failed_runs:
        out += paragraph(f"These runs failed: {names([label for label, reading in failed_runs])}.")
    if failures:
        out += paragraph("These figures are below zero:")
        out += table(["run", "figure", "slack (ps)"], [[label, what, shown(value)] for label, what, value, reading in failures])
    windowed_only = all(reading == "windowed" for label, reading in failed_runs) and \
        all(reading == "windowed" for label, what, value, reading in failures)
    messages = [f"the port budgets of the {label} run count from a register inside a lane" if reading == "budgets"
                else f"the {label} run failed" for label, reading in failed_runs]
    messages += [f"{label} {what} {shown(value)} ps" for label, what, value, reading in failures]
    if (failed_runs or failures) and windowed_only and pending is not None:
        out += paragraph(
            "Only the windowed reading misses, and the miss is listed as open in the sign-off "
            f"pending list ({PENDING_KEY}): {pending}")
        out.append(f"OPEN flat timing of {design}: {len(failed_runs)} runs failed, {len(failures)} figures "
                   f"below zero, all under the windowed reading, listed as {PENDING_KEY}")
        return out, [], messages
    if failed_runs or failures:
        out.append(f"FAIL flat timing of {design}: {len(failed_runs)} runs failed, {len(failures)} figures below zero")
        return out, messages, []
    if pending is not None:
        out.append(f"FAIL flat timing of {design}: the pending list names {PENDING_KEY}, but nothing under it fails")
        return out, [f"the pending row {PENDING_KEY} lists nothing that fails"], []
    out += paragraph("Every judged figure is zero or more, and every judged run passed.")
    out.append(f"PASS flat timing of {design}")
    return out, [], []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--commit", required=True, help="commit of the layouts that the reports read")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending", help="the project's pending list, whose row flat_timing_windowed lists a windowed miss")
    parser.add_argument("--context-top", required=True, help="report of the top's context extraction")
    parser.add_argument("--context-lanes", required=True, help="report of the lanes' context extraction")
    parser.add_argument("reports", nargs="+", help="flat and level timing reports, in any order")
    args = parser.parse_args()

    pending = None
    if args.pending:
        try:
            with open(args.pending, encoding="utf-8") as handle:
                rows = [line.split(None, 1) for line in handle if line.strip()]
        except FileNotFoundError:
            rows = []
        for row in rows:
            if row[0] == PENDING_KEY:
                pending = row[1].strip() if len(row) > 1 else ""
        if pending == "":
            print(f"FAIL flat timing document: the pending row {PENDING_KEY} gives no reason")
            return 1

    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        print(f"FAIL flat timing document: '{args.commit}' is not a commit")
        return 1

    runs = {}
    alone = {}
    context = {}
    try:
        extraction = {"top": parse_extraction(args.context_top, "top"), "lanes": parse_extraction(args.context_lanes, "lanes")}
        failed = [report["path"] for report in extraction.values() if report["verdict"] != "PASS"]
        if failed:
            raise ReportError(f"the context extraction failed ({', '.join(failed)})")
        for path in args.reports:
            report = parse_report(path)
            if report["kind"] == "flat" and report["context"]:
                if report["reading"] not in JUDGED:
                    raise ReportError(f"{path}: a {report['reading']} run on the wires of both levels, which this document does not take")
                reports, key = context, (report["corner"], report["mode"], report["reading"])
            elif report["kind"] == "flat":
                reports, key = runs, (report["corner"], report["mode"], report["reading"])
            else:
                reports, key = alone, (report["level"], report["corner"], report["mode"])
            if key in reports:
                raise ReportError(f"{path} and {reports[key]['path']} are the same run")
            reports[key] = report

        missing = [run_name(corner, mode, reading) for mode in MODES for corner in CORNERS for reading in READINGS
                   if (corner, mode, reading) not in runs]
        missing += [alone_name(level, corner, mode) for level in LEVELS for corner in CORNERS for mode in MODES
                    if (level, corner, mode) not in alone]
        missing += [f"{run_name(corner, mode, reading)}, context" for mode in MODES for corner in CORNERS for reading in JUDGED
                    if (corner, mode, reading) not in context]
        if missing:
            raise ReportError(f"no report of {', '.join(missing)}")
        if len({report["design"] for report in list(runs.values()) + list(context.values())}) != 1:
            raise ReportError("the flat runs time different designs")
        factors = {report["factors"] for key, report in runs.items() if key[2] in REPORTED}
        factors |= {report["factors"] for report in alone.values()}
        if len(factors) != 1:
            raise ReportError(f"the bound and strict readings use different coupling factors: {sorted(factors)}")

        tree = changed_files()
        lines, messages, open_items = document(runs, alone, args.commit, "scripts/flat_timing_doc.py", pending, tree,
                                               context, extraction)
    except (OSError, ReportError, TreeError) as error:
        print(f"FAIL flat timing document: {error}")
        return 1

    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    for message in messages:
        print(f"FAIL {message}")
    for item in open_items:
        print(f"OPEN {item}")
    print(lines[-1])
    return 1 if messages else 0


if __name__ == "__main__":
    sys.exit(main())
