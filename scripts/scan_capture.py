#!/usr/bin/env python3
"""Inputs of the scan capture bench.

    python3 scripts/scan_capture.py reference --cells FILE --lane-final V --lane-synth V
        [--top-final V --top-synth V --sram-models SV... --memories SV] --reference V --access SV

reference maps every cell of the chain description and every scan flop of
the final netlist, by name, to a register of the netlist synthesized before
the scan swap. It writes a copy of that netlist with renamed modules and the
reference flop in place of each register, and the bench's package and access
module.
"""
import argparse
import os
import re
import sys

CLOCKS = {"rpu_lane": ["core_clk"], "rpu_top": ["core_clk", "ring_clk"]}
PREFIX = "capture_reference_"
FLOP_MODEL = "capture_reference_flop"
BENCH = "rpu_scan_capture_tb"
NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
SCAN_FLOP = re.compile(rf"^\s*(SDFH\w+)\s+{NAME}\s*\(", re.M)
REGISTER = re.compile(rf"^\s*(DFFHQN\w+)\s+{NAME}\s*\(", re.M)
REGISTER_CELL = re.compile(rf"^(\s*)DFFHQN\w+(\s+{NAME}\s*\()", re.M)
OTHER_STATE = re.compile(rf"^\s*((?:DFF|SDF|DHL|DLL|ASYNC)\w*_ASAP7_75t_\w+)\s+{NAME}\s*\(", re.M)
LANE_INSTANCE = re.compile(rf"^\s*rpu_lane\s+{NAME}\s*\(", re.M)
MEMORY = re.compile(rf"^\s*(fakeram\w*_(\d+)x(\d+))\s+{NAME}\s*\(", re.M)
DESCRIPTION_LINE = re.compile(r"^(\d+) (\d+) (\S+) (\w+) ([01]) ([01])$")


class CaptureError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise CaptureError(f"can't read {path}: {error.strerror}")


def write_text(path, text):
    with open(path, "w") as file:
        file.write(text)


def read_description(path, level):
    cells = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = DESCRIPTION_LINE.match(line.strip())
        if not match:
            raise CaptureError(f"{path} line {number}: unparsed description line: {line.strip()}")
        chain, position, name, clock, before, after = match.groups()
        if clock not in CLOCKS[level]:
            raise CaptureError(f"{path} line {number}: {name} is on {clock}, which {level} has no port for")
        cells.append((int(chain), int(position), name, clock, int(before), int(after)))
    if not cells:
        raise CaptureError(f"{path}: no scan cell")

    # Chains from 0, each with positions from 0 and every name once
    cells.sort()
    chains = {}
    for chain, position, *_ in cells:
        chains.setdefault(chain, []).append(position)
    if sorted(chains) != list(range(len(chains))):
        raise CaptureError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    for chain, positions in chains.items():
        if positions != list(range(len(positions))):
            raise CaptureError(f"{path}: positions of chain {chain} are not 0 to {len(positions) - 1} once each")
    names = [cell[2] for cell in cells]
    if len(set(names)) != len(names):
        twice = next(name for name in names if names.count(name) > 1)
        raise CaptureError(f"{path}: {twice} is described twice")
    return cells


def level_names(pattern, top_text, lane_text, top_path):
    # Names of the lane's cells, and at the top the top's own cells and
    # each lane's under its instance
    lane = [plain(match[2]) for match in pattern.finditer(lane_text)]
    if top_text is None:
        return lane
    own = [plain(match[2]) for match in pattern.finditer(top_text)]
    lanes = [plain(match[1]) for match in LANE_INSTANCE.finditer(top_text)]
    if not lanes:
        raise CaptureError(f"{top_path}: no rpu_lane instance")
    return own + [f"{instance}/{name}" for instance in lanes for name in lane]


def synthesized_text(path):
    text = read_text(path)
    others = sorted({match[1] for match in OTHER_STATE.finditer(text) if not match[1].startswith("DFFHQN")})
    if others:
        raise CaptureError(f"{path}: state cells that the reference does not model: {' '.join(others)}")
    return text


def check_mapping(cells, flops, registers):
    described = {cell[2] for cell in cells}
    flops = set(flops)
    registers = set(registers)
    problems = []
    for found, known, one, many in (
            (flops, described, "scan flop of the final netlist is missing from the chain description",
             "scan flops of the final netlist are missing from the chain description"),
            (described, flops, "description cell is no scan flop of the final netlist",
             "description cells are no scan flops of the final netlist"),
            (flops, registers, "scan flop of the final netlist maps to no reference register",
             "scan flops of the final netlist map to no reference register"),
            (described, registers, "description cell maps to no reference register",
             "description cells map to no reference register"),
            (registers, described, "reference register has no description cell",
             "reference registers have no description cell")):
        missing = sorted(found - known)
        if missing:
            problems.append(f"{len(missing)} {one if len(missing) == 1 else many}, for example {missing[0]}")
    if problems:
        raise CaptureError("; ".join(problems))


def group_of(name):
    # A lane's instance and the RTL block under it, or the level itself
    lane, _, inner = name.rpartition("/")
    block = inner.split(".", 1)[0] if "." in inner else "(level)"
    return f"{lane}/{block}" if lane else block


def hierarchical(root, name):
    return f"{BENCH}.{root}." + "".join(f"\\{part} ." for part in name.split("/"))


def sv_list(values, per_line=32):
    lines = []
    for start in range(0, len(values), per_line):
        lines.append("    " + ", ".join(values[start:start + per_line]))
    return "'{\n" + ",\n".join(lines) + "\n  }"


def quoted(values):
    return [f'"{value}"' for value in values]


def write_access(path, level, description, cells, memories):
    chains = max(cell[0] for cell in cells) + 1
    lengths = [0] * chains
    for cell in cells:
        lengths[cell[0]] += 1
    first = [sum(lengths[:chain]) for chain in range(chains)]
    clocks = CLOCKS[level]
    groups = sorted({group_of(cell[2]) for cell in cells})
    slots = max(len(memories), 1)
    depth = max((int(memory[1]) for memory in memories), default=1)
    columns = {
        "IN_INVERSION": ("bit", [str(cell[4]) for cell in cells], 64),
        "OUT_INVERSION": ("bit", [str(cell[5]) for cell in cells], 64),
        "CLOCK": ("int", [str(clocks.index(cell[3])) for cell in cells], 64),
        "GROUP": ("int", [str(groups.index(group_of(cell[2]))) for cell in cells], 32),
        "NAMES": ("string", quoted(cell[2] for cell in cells), 2),
    }

    out = [f"// Scan cells of {level} from {os.path.basename(description)}, written by scripts/scan_capture.py",
           "package rpu_scan_capture_cells;",
           f'  localparam string LEVEL = "{level}";',
           f"  localparam int CHAINS = {chains};",
           f"  localparam int CELLS = {len(cells)};",
           f"  localparam int LENGTHS [CHAINS] = {sv_list([str(length) for length in lengths])};",
           f"  localparam int FIRST [CHAINS] = {sv_list([str(index) for index in first])};",
           f"  localparam int CLOCKS = {len(clocks)};",
           f"  localparam string CLOCK_NAMES [CLOCKS] = {sv_list(quoted(clocks))};",
           f"  localparam int GROUPS = {len(groups)};",
           f"  localparam string GROUP_NAMES [GROUPS] = {sv_list(quoted(groups), 4)};"]
    for name, (kind, values, per_line) in columns.items():
        out.append(f"  localparam {kind} {name} [CELLS] = {sv_list(values, per_line)};")
    out += [f"  localparam int MEMORIES = {len(memories)};",
            f"  localparam int MEMORY_SLOTS = {slots};",
            f"  localparam int MEMORY_WORDS = {depth};",
            "endpackage",
            "",
            "// Reference registers and SRAM contents, by name",
            "module rpu_scan_capture_access;",
            "",
            "  import rpu_scan_capture_cells::*;",
            "",
            "  task automatic deposit(const ref bit values [CELLS]);"]
    out += [f"    {hierarchical('reference', cell[2])}state = values[{index}];" for index, cell in enumerate(cells)]
    out += ["  endtask", "", "  task automatic sample(ref logic values [CELLS]);"]
    out += [f"    values[{index}] = {hierarchical('reference', cell[2])}state;" for index, cell in enumerate(cells)]
    out += ["  endtask", "",
            "  task automatic deposit_memories(const ref bit [63:0] words [MEMORY_SLOTS][MEMORY_WORDS],",
            "                                  const ref bit [63:0] outputs [MEMORY_SLOTS]);"]
    for index, (name, depth, width) in enumerate(memories):
        for side in ("dut", "reference"):
            macro = hierarchical(side, name)
            out.append(f"    for (int address = 0; address < {depth}; address++) "
                       f"{macro}mem[address] = words[{index}][address][{int(width) - 1}:0];")
            out.append(f"    {macro}rd_out = outputs[{index}][{int(width) - 1}:0];")
    out += ["  endtask", "", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(out))


def rename_reference(text, path, module):
    expected = len(REGISTER.findall(text))
    text, count = REGISTER_CELL.subn(rf"\1{FLOP_MODEL}\2", text)
    if count != expected:
        raise CaptureError(f"{path}: {count} registers renamed, {expected} expected")
    text, count = re.subn(rf"^(module\s+){module}\b", rf"\g<1>{PREFIX}{module}", text, flags=re.M)
    if count != 1:
        raise CaptureError(f"{path}: {count} definitions of module {module}")
    return re.sub(r"^(\s*)rpu_lane(\s)", rf"\g<1>{PREFIX}rpu_lane\2", text, flags=re.M)


def reference(args):
    level = "rpu_top" if args.top_final else "rpu_lane"
    if bool(args.top_final) != bool(args.top_synth):
        raise CaptureError("give both --top-final and --top-synth, or neither")
    cells = read_description(args.cells, level)
    lane_final = read_text(args.lane_final)
    lane_synth = synthesized_text(args.lane_synth)
    top_final = read_text(args.top_final) if args.top_final else None
    top_synth = synthesized_text(args.top_synth) if args.top_synth else None

    flops = level_names(SCAN_FLOP, top_final, lane_final, args.top_final)
    registers = level_names(REGISTER, top_synth, lane_synth, args.top_synth)
    check_mapping(cells, flops, registers)

    # SRAMs of the top, which must be the same in both netlists
    memories = []
    if top_synth is not None:
        memories = sorted((plain(match[4]), match[2], match[3]) for match in MEMORY.finditer(top_synth))
        final_memories = sorted((plain(match[4]), match[2], match[3]) for match in MEMORY.finditer(top_final))
        if memories != final_memories:
            raise CaptureError(f"the SRAMs of {args.top_synth} and {args.top_final} differ")

    # The SRAM models write rd_out from always_ff, which admits no second
    # writer, so the run takes copies with a plain always that the bench may
    # deposit into; they behave the same
    if top_synth is not None:
        models = []
        for path in args.sram_models or []:
            model, count = re.subn(r"\balways_ff\b", "always", read_text(path))
            if not count:
                raise CaptureError(f"{path}: no always_ff")
            models.append(f"// {os.path.basename(path)} with a plain always, for the scan capture bench\n{model}")
        if not models:
            raise CaptureError("the top needs --sram-models")
        write_text(args.memories, "\n".join(models))

    text = rename_reference(lane_synth, args.lane_synth, "rpu_lane")
    if top_synth is not None:
        text += "\n" + rename_reference(top_synth, args.top_synth, "rpu_top")
    write_text(args.reference, text)
    write_access(args.access, level, args.cells, cells, memories)
    print(f"scan capture reference of {level}: {len(cells)} scan cells, each a scan flop of the final netlist "
          f"and a register of the synthesized one, {len(memories)} SRAMs")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("reference")
    command.add_argument("--reference", required=True)
    command.add_argument("--access", required=True)
    command.add_argument("--sram-models", nargs="+")
    command.add_argument("--memories")
    command.add_argument("--cells", required=True)
    command.add_argument("--lane-final", required=True)
    command.add_argument("--lane-synth", required=True)
    command.add_argument("--top-final")
    command.add_argument("--top-synth")
    args = parser.parse_args()
    level = "rpu_top" if args.top_final else "rpu_lane"
    try:
        reference(args)
    except CaptureError as error:
        print(f"FAIL scan capture {level}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
