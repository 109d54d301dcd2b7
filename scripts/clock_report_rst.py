#!/usr/bin/env python3
"""Writes the clock insertion and skew report from the clock report sessions.

    python3 scripts/clock_report_rst.py --commit SHA
        --lanes 16 --out doc/clock_report.rst SESSION_OUTPUT...

Each session output comes from scripts/clock_report.tcl at one corner. The
verdict is worked out here from the figures, against the limits below.
"""
import argparse
import re
import sys
import textwrap

from working_tree import TreeError, changed_files, describe

INSERTION_LIMIT = 595.0
BLOCK_PIN_LIMIT = 390.0
SKEW_LIMIT = 100.0
SRAM_CLOCK_LIMIT = 10.0
SRAMS = 10
CORNERS = ("ss", "ff")
ROUNDING = 0.15

NUMBER = r"(-?\d+\.\d)"
HEADER = re.compile(r"^clock core_clk of (\w+) at corner (ss|tt|ff)$")
LIMIT = re.compile(rf"^limit (insertion|block pin|skew|sram clock) {NUMBER} ps$")
SPREAD = re.compile(rf"^(group (\S+)|overall) pins (\d+) earliest {NUMBER} at (\S+) latest {NUMBER} at (\S+) skew {NUMBER}$")
BLOCK_PIN = re.compile(rf"^block pin (\S+)/core_clk arrival {NUMBER}$")
FIGURE = r"(-?\d+\.\d|none)"
SRAM = re.compile(rf"^sram (\S+) clock {FIGURE} launch (\d+) earliest {FIGURE} mean {FIGURE} latest {FIGURE} late {FIGURE}$")
SRAM_START = re.compile(r"^sram (\S+) (port|tied|other) (\S+)$")
FAULT = re.compile(r"^FAIL (.+)$")
END = "end of report"


class ParseError(Exception):
    pass


def read_sram(match, where):
    sram = {key: None if text == "none" else float(text)
            for key, text in zip(("clock", "earliest", "mean", "latest", "late"), match.group(2, 4, 5, 6, 7))}
    sram["launch"] = int(match[3])
    spread = [sram["earliest"], sram["mean"], sram["latest"]]
    if not sram["launch"]:
        if spread != [None, None, None]:
            raise ParseError(f"{where}: launch figures without a launch register: {match[0]}")
    elif None in spread or not spread[0] - ROUNDING <= spread[1] <= spread[2] + ROUNDING:
        raise ParseError(f"{where}: launch figures missing or out of order: {match[0]}")
    if sram["clock"] is None or not sram["launch"]:
        if sram["late"] is not None:
            raise ParseError(f"{where}: a late figure without a clock arrival or a launch register: {match[0]}")
    elif sram["late"] is None or abs(sram["clock"] - sram["earliest"] - sram["late"]) > ROUNDING:
        raise ParseError(f"{where}: late is not the clock arrival less the earliest launch: {match[0]}")
    return sram


def read_session(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    if not lines:
        raise ParseError(f"{path}: empty")
    session = {"path": path, "limits": {}, "groups": {}, "overall": None, "block_pins": {}, "faults": [],
               "srams": {}, "sram_starts": {}}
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
        elif match := SRAM.match(line):
            if match[1] in session["srams"]:
                raise ParseError(f"{path} line {number}: SRAM {match[1]} twice")
            session["srams"][match[1]] = read_sram(match, f"{path} line {number}")
        elif match := SRAM_START.match(line):
            if match[1] not in session["srams"]:
                raise ParseError(f"{path} line {number}: a startpoint of SRAM {match[1]} before its figures")
            session["sram_starts"].setdefault(match[1], []).append((match[2], match[3]))
        elif match := FAULT.match(line):
            session["faults"].append(match[1])
        else:
            raise ParseError(f"{path} line {number}: unparsed: {line}")
    if not ended:
        raise ParseError(f"{path}: cut short, no '{END}' line")
    return session


def check_sections(session, lanes):
    path = session["path"]
    expected = {"insertion": INSERTION_LIMIT, "block pin": BLOCK_PIN_LIMIT, "skew": SKEW_LIMIT,
                "sram clock": SRAM_CLOCK_LIMIT}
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
    srams = session["srams"]
    if len(srams) != SRAMS:
        raise ParseError(f"{path}: {len(srams)} SRAM lines, not {SRAMS}")
    clocks = [sram["clock"] for sram in srams.values() if sram["clock"] is not None]
    group = session["groups"]["sram"]
    if len(clocks) != group["pins"] or abs(min(clocks) - group["earliest"]) > ROUNDING or \
            abs(max(clocks) - group["latest"]) > ROUNDING:
        raise ParseError(f"{path}: the SRAM lines disagree with the SRAM group")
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
    for name, sram in session["srams"].items():
        if sram["clock"] is None:
            faults.append(f"{corner}: SRAM {name} has no clock arrival")
        if not sram["launch"]:
            faults.append(f"{corner}: SRAM {name} has no launch register")
        elif sram["late"] is not None and sram["late"] > SRAM_CLOCK_LIMIT:
            faults.append(f"{corner}: SRAM {name} clock at {sram['clock']:.1f} ps, {sram['late']:.1f} ps "
                          f"after its earliest launch register, over {SRAM_CLOCK_LIMIT:.0f} ps")
    return faults, earliest["earliest"], latest["latest"], skew


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *[line(row) for row in rows], rule]


def write(args, sessions, results):
    corners = " and ".join(corner.upper() for corner in sessions)
    out = [
        "Clock insertion and skew",
        "========================",
        "",
        "This report is generated by ``scripts/clock_report_rst.py`` from the",
        "output of ``scripts/clock_report.tcl``, which timed the routed layouts of",
        f"commit {args.commit} flat in sta at {corners}, one corner a session. Every",
        "lane was read with its own netlist and extracted wires, and no derates",
        "were applied.",
        *textwrap.wrap(f"When the report was generated, the working tree was {describe(args.tree, literal=True)}.",
                       74, break_long_words=False, break_on_hyphens=False),
        "",
        "Arrivals are counted from the ``core_clk`` pin of ``rpu_top`` to the clock",
        "pin of every register and SRAM. Clock gates are left out because they are",
        "not sinks of the tree. Each lane has a row for its own registers, and the",
        "top's registers and its ten SRAMs have a row each. The limits are",
        f"{INSERTION_LIMIT:.0f} ps of insertion to any clock pin, {SKEW_LIMIT:.0f} ps of skew between any",
        f"two clock pins of both levels, and {BLOCK_PIN_LIMIT:.0f} ps to a lane's clock pin.",
        "",
        "An SRAM clocked later than the registers that feed it loses hold margin at",
        "its inputs. Our own design rule for SRAM clocking is that an SRAM's clock",
        f"pin must arrive no more than {SRAM_CLOCK_LIMIT:.0f} ps after the earliest register that",
        "launches into it. The launch registers of an SRAM are the registers whose",
        "outputs reach its address, write data or enables through combinational",
        "logic only, as found in the timing graph, and a lane register counts if it",
        "is one of them. Input ports and inputs held by a tie cell are not counted",
        "but listed apart.",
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
        out += ["", "Each SRAM's clock arrival is set against the clock arrivals of its launch",
                "registers.", ""]
        rows = []
        for name, sram in session["srams"].items():
            figures = ["none" if sram[key] is None else f"{sram[key]:.1f}"
                       for key in ("clock", "earliest", "mean", "latest", "late")]
            rows.append([f"``{name}``", figures[0], sram["launch"], *figures[1:]])
        out += table(["SRAM", "clock (ps)", "launch registers", "earliest (ps)", "mean (ps)", "latest (ps)",
                      "SRAM - earliest (ps)"], rows)
        out += [""]
        rows = []
        for name, starts in session["sram_starts"].items():
            for kind in ("port", "tied", "other"):
                pins = [pin.removeprefix(f"{name}/") for found, pin in starts if found == kind]
                if pins:
                    label = {"port": "input port", "tied": "tie cell", "other": "other"}[kind]
                    rows.append([f"``{name}``", label, ", ".join(f"``{pin}``" for pin in pins)])
        if rows:
            out += ["These startpoints behind the SRAM inputs are not registers.", ""]
            out += table(["SRAM", "kind", "startpoints"], rows)
        else:
            out += ["Every startpoint behind the SRAM inputs is a register."]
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
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        sys.exit(f"FAIL clock report: '{args.commit}' is not a commit")
    try:
        args.tree = changed_files()
    except TreeError as error:
        sys.exit(f"FAIL clock report: {error}")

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
