#!/usr/bin/env python3
"""Check of the hand-off folder, as the integrator receives it.

    python3 scripts/check_handoff.py --dir build/handoff --cell-libs LIB... --sram-libs LIB...
        [--sdc LEVEL=FILE ...]

The top's netlist, LEF and Liberty views must hold the same ports with the
same directions, every Liberty data pin must have its timing arcs, and every
SDC must read onto its level's netlist in a fresh sta session without a
single warning. --sdc reads one file in place of both SDCs of a level. The
scan cell file of each level must name every scan flop of its netlists
once, on a chain of its scan ports, at positions counted from 0;
--scan-cells reads one file in place of a level's.
"""
import argparse
import os
import re
import subprocess
import sys

from scan_capture import SCAN_FLOP, CaptureError, level_names

CLOCKS = ("core_clk", "ring_clk")
MODES = ("func", "shift")
SUPPLIES = {"VDD": "power", "VSS": "ground"}
SDC_TIMEOUT = 900


class CheckError(Exception):
    pass


def verilog_ports(path, module):
    """Ports of a module with their directions, and the port bits that its body reads or drives"""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
    found = re.search(rf"\bmodule\s+{module}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not found:
        raise CheckError(f"{path}: no module {module}")
    declaration = re.compile(r"^\s*(input|output|inout)\b\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
    ports, widths = {}, {}
    for direction, msb, lsb, names in declaration.findall(found[2]):
        for name in (name.strip() for name in names.split(",")):
            widths[name] = (int(msb), int(lsb)) if msb else None
            for bit in bus_bits(name, widths[name]):
                ports[bit] = direction
    header = {name.strip() for name in found[1].split(",")}
    if header != set(widths):
        raise CheckError(f"{path}: header and declarations of {module} differ: {sorted(header ^ set(widths))}")

    body = declaration.sub(" ", found[2])
    used = set()
    for name, width in widths.items():
        for match in re.finditer(rf"(?<![\w$\\.]){re.escape(name)}\b(\s*\[(\d+)(?::(\d+))?\])?", body):
            if match[1] is None:
                used.update(bus_bits(name, width))
            elif match[3] is None:
                used.add(f"{name}[{match[2]}]")
            else:
                used.update(bus_bits(name, (int(match[2]), int(match[3]))))
    return ports, used


def bus_bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def hold_dropped_ports(path):
    """Ports that an SDC takes out of hold timing with set_false_path -hold -from"""
    text = open(path).read().replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        if line.startswith("set_false_path") and " -hold" in line and " -to" not in line and " -through" not in line:
            ports.update(re.findall(r"\[get_ports \{?([^}\]]+?)\}?\]", line))
    return ports


def lef_pins(path, macro):
    pins, uses = {}, {}
    inside = False
    pin = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif inside and words[0] == "PIN":
            pin = words[1]
            pins[pin] = None
        elif inside and pin and words[0] == "DIRECTION":
            pins[pin] = words[1].lower()
        elif inside and pin and words[0] == "USE":
            uses[pin] = words[1].lower()
        elif inside and words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                inside = False
    if not pins:
        raise CheckError(f"{path}: no pins of macro {macro}")
    for name, direction in pins.items():
        if direction is None:
            raise CheckError(f"{path}: pin {name} has no direction")
    return pins, uses


# Liberty: groups as (type, arguments, attributes, children)
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]!$]+|[(){}:;,]|\\\n')


def liberty_groups(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\\n"]
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, children = {}, []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                while tokens[position] != ";":
                    position += 1
                position += 1
                attributes[name] = value
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                elif tokens[position] == ";":
                    position += 1
                else:
                    raise CheckError(f"{path}: unparsed after {name}({', '.join(values)})")
            else:
                raise CheckError(f"{path}: unparsed at '{name} {tokens[position]}'")
        position += 1
        return (kind, arguments, attributes, children)

    if tokens[:2] != ["library", "("]:
        raise CheckError(f"{path}: no library group")
    position = 2
    arguments = []
    while tokens[position] != ")":
        arguments.append(tokens[position].strip('"'))
        position += 1
    if tokens[position + 1] != "{":
        raise CheckError(f"{path}: no library body")
    position += 2
    try:
        return group("library", arguments)
    except IndexError:
        raise CheckError(f"{path}: cut short")


def liberty_pins(path, cell_name):
    library = liberty_groups(path)
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [cell_name]]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells named {cell_name}")
    pins = {}

    def add(group, direction):
        name = group[1][0]
        arcs = [(timing[2].get("timing_type", "combinational"), timing[2].get("related_pin"))
                for timing in group[3] if timing[0] == "timing"]
        pins[name] = (group[2].get("direction", direction), arcs)

    for child in cells[0][3]:
        if child[0] == "pin":
            add(child, None)
        elif child[0] == "bus":
            for pin in child[3]:
                if pin[0] == "pin":
                    add(pin, child[2].get("direction"))
    return pins


def missing_arcs(pins, unread, hold_dropped):
    faults, excused = [], []
    for name, (direction, arcs) in sorted(pins.items()):
        if name in CLOCKS:
            continue
        if direction == "input":
            for check in ("setup_rising", "hold_rising"):
                if any(kind == check and related in CLOCKS for kind, related in arcs):
                    continue
                if name in unread:
                    excused.append(f"{name} {check.split('_')[0]} (unread)")
                elif check == "hold_rising" and name in hold_dropped:
                    excused.append(f"{name} hold (false path in the SDC)")
                else:
                    faults.append(f"input {name} has no {check.split('_')[0]} arc to a clock")
        elif direction == "output":
            if not any(kind in ("rising_edge", "falling_edge") and related in CLOCKS for kind, related in arcs):
                faults.append(f"output {name} has no clock-to-output arc")
        else:
            faults.append(f"pin {name} is {direction}")
    return faults, excused


def compare(reference, label, other, other_label):
    faults = []
    for name in sorted(set(reference) - set(other)):
        faults.append(f"port {name} of the {label} is missing from the {other_label}")
    for name in sorted(set(other) - set(reference)):
        faults.append(f"port {name} of the {other_label} is not in the {label}")
    for name in sorted(set(reference) & set(other)):
        if reference[name] != other[name]:
            faults.append(f"port {name} is {reference[name]} in the {label} but {other[name]} in the {other_label}")
    return faults


def check_scan_cells(path, level, lane_netlist, top_netlist=None):
    """Faults of a level's scan cell file against its netlists"""
    lane_text = open(lane_netlist).read()
    top_text = open(top_netlist).read() if top_netlist else None
    try:
        expected = set(level_names(SCAN_FLOP, top_text, lane_text, top_netlist))
    except CaptureError as error:
        return [str(error)], 0
    width = re.search(r"^\s*input\s*\[(\d+):(\d+)\]\s*scan_in\s*;", top_text or lane_text, re.M)
    ports = abs(int(width[1]) - int(width[2])) + 1 if width else 0
    faults = []
    seen = set()
    positions = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6 or not (fields[0].isdigit() and fields[1].isdigit()) \
                or fields[3] not in CLOCKS or fields[4] not in ("0", "1") or fields[5] not in ("0", "1"):
            faults.append(f"{path}:{number}: unparsed scan cell line: {line.strip()}")
            continue
        chain, position, instance = int(fields[0]), int(fields[1]), fields[2]
        if instance in seen:
            faults.append(f"{path}:{number}: {instance} is named twice")
        seen.add(instance)
        positions.setdefault(chain, []).append(position)
    for chain, found in sorted(positions.items()):
        if found != list(range(len(found))):
            faults.append(f"{path}: chain {chain} positions do not run from 0 in order")
    if sorted(positions) != list(range(ports)):
        faults.append(f"{path}: chains {sorted(positions)[:3]}... do not match the {ports} scan ports of {level}")
    missing, unknown = expected - seen, seen - expected
    if missing:
        faults.append(f"{path}: scan flops of the netlist missing: {len(missing)}, for example {sorted(missing)[0]}")
    if unknown:
        faults.append(f"{path}: cells that are no scan flop of the netlist: {len(unknown)}, for example {sorted(unknown)[0]}")
    return faults, len(seen)


def read_sdc(level, sdc, netlist, libs, log):
    environment = dict(os.environ, SDC_LIBS=" ".join(libs), SDC_NETLIST=netlist, SDC_TOP=level, SDC_FILE=sdc)
    try:
        run = subprocess.run(["sta", "-no_splash", "-exit", "scripts/handoff_sdc.tcl"], env=environment,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=SDC_TIMEOUT)
    except subprocess.TimeoutExpired:
        return [f"{sdc}: the sta session did not end in {SDC_TIMEOUT} s"]
    except OSError as error:
        return [f"{sdc}: sta did not start: {error.strerror}"]
    with open(log, "w") as file:
        file.write(run.stdout)
    lines = run.stdout.splitlines()
    begin = f"handoff sdc: reading {sdc}"
    if begin not in lines or "handoff sdc: read" not in lines:
        errors = [line for line in lines if "rror" in line][:3]
        return [f"{sdc}: not read onto {netlist} (exit {run.returncode}): {'; '.join(errors) or 'no markers'}"]
    if run.returncode != 0:
        return [f"{sdc}: sta exited with {run.returncode}"]
    inside = lines[lines.index(begin) + 1:lines.index("handoff sdc: read")]
    faults = [f"{sdc}: {line.strip()}" for line in inside if re.match(r"\s*(Warning|Error)", line)]
    clocks = next((line for line in lines if line.startswith("handoff sdc: clocks")), "")
    if not clocks.split()[3:]:
        faults.append(f"{sdc}: defines no clock")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--cell-libs", nargs="+", required=True)
    parser.add_argument("--sram-libs", nargs="+", required=True)
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--scan-cells", action="append", default=[], metavar="LEVEL=FILE")
    args = parser.parse_args()

    def path(name):
        return os.path.join(args.dir, name)

    faults = []
    checked = []
    try:
        netlist, used = verilog_ports(path("rpu_top.v"), "rpu_top")
        unread = {name for name, direction in netlist.items() if direction == "input" and name not in used}
        hold_dropped = hold_dropped_ports(path("rpu_top_func.sdc"))
        lef, uses = lef_pins(path("rpu_top.lef"), "rpu_top")
        for supply, use in SUPPLIES.items():
            if uses.get(supply) != use:
                faults.append(f"LEF pin {supply} is not a {use} pin")
        lef_signals = {name: direction for name, direction in lef.items() if name not in SUPPLIES}
        faults += compare(netlist, "netlist", lef_signals, "LEF")
        checked.append(f"{len(netlist)} ports in the netlist and the LEF")
        for corner in ("ss", "ff"):
            pins = liberty_pins(path(f"rpu_top_{corner}.lib"), "rpu_top")
            faults += compare(netlist, "netlist", {name: value[0] for name, value in pins.items()},
                              f"{corner.upper()} Liberty")
            arcs, excused = missing_arcs(pins, unread, hold_dropped)
            faults += [f"{corner.upper()} Liberty: {fault}" for fault in arcs]
            checked.append(f"arcs of {len(pins)} pins at {corner.upper()}")
            for entry in excused:
                print(f"note: {corner.upper()} Liberty has no arc for {entry}")
    except (CheckError, OSError) as error:
        faults.append(str(error))

    cell_files = dict(entry.partition("=")[::2] for entry in args.scan_cells)
    for level in ("rpu_lane", "rpu_top"):
        top = path("rpu_top.v") if level == "rpu_top" else None
        cells = cell_files.get(level, path(f"{level}_scan_cells.txt"))
        try:
            found, count = check_scan_cells(cells, level, path("rpu_lane.v"), top)
        except OSError as error:
            found, count = [str(error)], 0
        faults += found
        if not found:
            checked.append(f"{count} scan cells of {level}")

    replacements = {}
    for entry in args.sdc:
        level, _, file = entry.partition("=")
        replacements[level] = file
    logs = args.dir.rstrip("/") + "_check"
    os.makedirs(logs, exist_ok=True)
    for level in ("rpu_lane", "rpu_top"):
        libs = list(args.cell_libs)
        if level == "rpu_top":
            libs += list(args.sram_libs) + [path("rpu_lane_ss.lib")]
        sdcs = [path(f"{level}_{mode}.sdc") for mode in MODES]
        if level in replacements:
            sdcs = [replacements[level]]
        for sdc in sdcs:
            if not os.path.isfile(sdc):
                faults.append(f"{sdc} is missing")
                continue
            log = os.path.join(logs, os.path.basename(sdc) + ".log")
            found = read_sdc(level, sdc, path(f"{level}.v"), libs, log)
            faults += found
            if not found:
                checked.append(f"{os.path.basename(sdc)} on {level}.v")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL hand-off check: {len(faults)} faults in {args.dir}")
        sys.exit(1)
    print(f"PASS hand-off check of {args.dir}: {'; '.join(checked)}")


if __name__ == "__main__":
    main()
