#!/usr/bin/env python3
"""Writes the clock insertion and skew report from the clock report sessions.

    python3 scripts/clock_report_rst.py --commit SHA --tree clean|modified
        --lanes 16 --out doc/clock_report.rst SESSION_OUTPUT...

Each session output comes from scripts/clock_report.tcl at one corner. The
verdict is worked out here from the figures, against the limits below.
"""
import argparse
import re
import sys

INSERTION_LIMIT = 595.0
BLOCK_PIN_LIMIT = 390.0
SKEW_LIMIT = 100.0
CORNERS = ("ss", "ff")
ROUNDING = 0.15

NUMBER = r"(-?\d+\.\d)"
HEADER = re.compile(r"^clock core_clk of (\w+) at corner (ss|tt|ff)$")
LIMIT = re.compile(rf"^limit (insertion|block pin|skew) {NUMBER} ps$")
SPREAD = re.compile(rf"^(group (\S+)|overall) pins (\d+) earliest {NUMBER} at (\S+) latest {NUMBER} at (\S+) skew {NUMBER}$")
BLOCK_PIN = re.compile(rf"^block pin (\S+)/core_clk arrival {NUMBER}$")
FAULT = re.compile(r"^FAIL (.+)$")
END = "end of report"


class ParseError(Exception):
    pass


def read_session(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    if not lines:
        raise ParseError(f"{path}: empty")
    session = {"path": path, "limits": {}, "groups": {}, "overall": None, "block_pins": {}, "faults": []}
    match = HEADER.match(lines[0])
    if not match:
        raise ParseError(f"{path} line 1: no header: {lines[0]}")
    session["level"], session["corner"] = match[1], match[2]
    ended = False
    for number, line in enumerate(lines[1:], 2):
        if ended:
            raise ParseError(f"{path} line {number}: text after the end of the report: {line}")
        if line == END:
            ended = True
        elif match := LIMIT.match(line):
            session["limits"][match[1]] = float(match[2])
        elif match := SPREAD.match(line):
            spread = {"pins": int(match[3]), "earliest": float(match[4]), "earliest_pin": match[5],
                      "latest": float(match[6]), "latest_pin": match[7], "skew": float(match[8])}
            if abs(spread["latest"] - spread["earliest"] - spread["skew"]) > ROUNDING:
                raise ParseError(f"{path} line {number}: skew is not latest less earliest: {line}")
            if match[2] is None:
                if session["overall"]:
                    raise ParseError(f"{path} line {number}: a second overall line")
                session["overall"] = spread
            else:
                if match[2] in session["groups"]:
                    raise ParseError(f"{path} line {number}: group {match[2]} twice")
                session["groups"][match[2]] = spread
        elif match := BLOCK_PIN.match(line):
            session["block_pins"][match[1]] = float(match[2])
        elif match := FAULT.match(line):
            session["faults"].append(match[1])
        else:
            raise ParseError(f"{path} line {number}: unparsed: {line}")
    if not ended:
        raise ParseError(f"{path}: cut short, no '{END}' line")
    return session


def check_sections(session, lanes):
    path = session["path"]
    expected = {"insertion": INSERTION_LIMIT, "block pin": BLOCK_PIN_LIMIT, "skew": SKEW_LIMIT}
    if session["limits"] != expected:
        raise ParseError(f"{path}: limits {session['limits']} differ from {expected}")
    if session["level"] != "rpu_top":
        raise ParseError(f"{path}: level {session['level']}, not rpu_top")
    names = [f"g_lane[{index}].u_lane" for index in range(lanes)]
    wanted = set(names) | {"top", "sram"}
    if set(session["groups"]) != wanted:
        missing = sorted(wanted - set(session["groups"]))
        extra = sorted(set(session["groups"]) - wanted)
        raise ParseError(f"{path}: groups missing {missing}, unexpected {extra}")
    if set(session["block_pins"]) != set(names):
        raise ParseError(f"{path}: lane clock pins {sorted(session['block_pins'])} are not the {lanes} lanes")
    if session["overall"] is None:
        raise ParseError(f"{path}: no overall line")
    overall = session["overall"]
    groups = session["groups"].values()
    if sum(group["pins"] for group in groups) != overall["pins"]:
        raise ParseError(f"{path}: the groups' pins do not add up to the overall count")
    if abs(min(group["earliest"] for group in groups) - overall["earliest"]) > ROUNDING or \
            abs(max(group["latest"] for group in groups) - overall["latest"]) > ROUNDING:
        raise ParseError(f"{path}: the overall line disagrees with the groups")
    session["names"] = names


def verdict(session):
    faults = [f"{session['corner']}: the session reported: {fault}" for fault in session["faults"]]
    groups = session["groups"]
    corner = session["corner"]
    for name, group in groups.items():
        if group["latest"] > INSERTION_LIMIT:
            faults.append(f"{corner}: insertion {group['latest']:.1f} ps at {group['latest_pin']}, over {INSERTION_LIMIT:.0f} ps")
    earliest = min(groups.values(), key=lambda group: group["earliest"])
    latest = max(groups.values(), key=lambda group: group["latest"])
    skew = latest["latest"] - earliest["earliest"]
    if skew > SKEW_LIMIT:
        faults.append(f"{corner}: skew across both levels {skew:.1f} ps "
                      f"({earliest['earliest_pin']} to {latest['latest_pin']}), over {SKEW_LIMIT:.0f} ps")
    for pin, arrival in session["block_pins"].items():
        if arrival > BLOCK_PIN_LIMIT:
            faults.append(f"{corner}: {pin}/core_clk at {arrival:.1f} ps, over {BLOCK_PIN_LIMIT:.0f} ps")
    return faults, earliest["earliest"], latest["latest"], skew


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *[line(row) for row in rows], rule]


def write(args, sessions, results):
    state = "clean" if args.tree == "clean" else "not clean"
    corners = " and ".join(corner.upper() for corner in sessions)
    out = [
        "Clock insertion and skew",
        "========================",
        "",
        "This report is generated by ``scripts/clock_report_rst.py`` from the",
        "output of ``scripts/clock_report.tcl``, which timed the routed layouts of",
        f"commit {args.commit} flat in sta at {corners}, one corner a session. Every",
        "lane was read with its own netlist and extracted wires, and no derates",
        f"were applied. The working tree was {state} when the report was generated.",
        "",
        "Arrivals are counted from the ``core_clk`` pin of ``rpu_top`` to the clock",
        "pin of every register and SRAM. Clock gates are left out because they are",
        "not sinks of the tree. Each lane has a row for its own registers, and the",
        "top's registers and its ten SRAMs have a row each. The limits are",
        f"{INSERTION_LIMIT:.0f} ps of insertion to any clock pin, {SKEW_LIMIT:.0f} ps of skew between any",
        f"two clock pins of both levels, and {BLOCK_PIN_LIMIT:.0f} ps to a lane's clock pin.",
        "",
    ]
    for corner, session in sessions.items():
        faults, earliest, latest, skew = results[corner]
        title = f"{corner.upper()} corner"
        out += [title, "-" * len(title), ""]
        rows = []
        for name in session["names"] + ["top", "sram"]:
            group = session["groups"][name]
            label = {"top": "top registers", "sram": "top SRAMs"}.get(name, f"``{name}``")
            rows.append([label, group["pins"], f"{group['earliest']:.1f}", f"{group['latest']:.1f}", f"{group['skew']:.1f}"])
        out += table(["group", "clock pins", "earliest (ps)", "latest (ps)", "skew (ps)"], rows)
        out += ["", f"Across both levels the clock arrives from {earliest:.1f} to {latest:.1f} ps,",
                f"a skew of {skew:.1f} ps over {session['overall']['pins']} clock pins.", ""]
        rows = []
        for name in session["names"] + ["top", "sram"]:
            group = session["groups"][name]
            label = {"top": "top registers", "sram": "top SRAMs"}.get(name, f"``{name}``")
            rows.append([label, f"``{group['earliest_pin']}``", f"``{group['latest_pin']}``"])
        out += table(["group", "earliest pin", "latest pin"], rows)
        out += [""]
    rows = []
    for name in next(iter(sessions.values()))["names"]:
        rows.append([f"``{name}``"] + [f"{sessions[corner]['block_pins'][name]:.1f}" for corner in sessions])
    out += ["Lane clock pins", "---------------", "",
            "Arrival at each lane's ``core_clk`` pin, read at the cells that the pin",
            "drives inside the lane.", ""]
    out += table(["lane"] + [f"{corner.upper()} (ps)" for corner in sessions], rows)
    out += ["", "Verdict", "-------", ""]
    faults = [fault for corner in sessions for fault in results[corner][0]]
    if faults:
        out += [f"* {fault}" for fault in faults] + [""]
        summary = f"FAIL: {len(faults)} faults, listed above"
    else:
        figures = "; ".join(f"{corner.upper()} {results[corner][1]:.1f} to {results[corner][2]:.1f} ps, "
                            f"skew {results[corner][3]:.1f} ps" for corner in sessions)
        summary = f"PASS: {figures}"
    out += [summary]
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    return faults, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--tree", required=True, choices=["clean", "modified"])
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        sys.exit(f"FAIL clock report: '{args.commit}' is not a commit")

    try:
        sessions = {}
        for path in args.sessions:
            session = read_session(path)
            check_sections(session, args.lanes)
            if session["corner"] in sessions:
                raise ParseError(f"{path}: a second session at {session['corner']}")
            sessions[session["corner"]] = session
        if set(sessions) != set(CORNERS):
            raise ParseError(f"sessions at {sorted(sessions)}, not at {list(CORNERS)}")
    except ParseError as error:
        sys.exit(f"FAIL clock report: {error}")

    sessions = {corner: sessions[corner] for corner in CORNERS}
    results = {corner: verdict(session) for corner, session in sessions.items()}
    faults, summary = write(args, sessions, results)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{summary} ({args.out})")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
