#!/usr/bin/env python3
"""Inputs of the scan capture bench.

    python3 scripts/scan_capture.py reference --cells FILE --lane-final V --lane-synth V
        [--top-final V --top-synth V --sram-models SV... --memories SV] --reference V --access SV
    python3 scripts/scan_capture.py damage KIND --cells FILE --lane-final V --lane-synth V
        [--top-final V --top-synth V] [--lef LEF...] [--changes FILE] --out FILE --expect FILE

reference maps every cell of the chain description and every scan flop of
the final netlist, by name, to a register of the netlist synthesized before
the scan swap. It writes a copy of that netlist with renamed modules and the
reference flop in place of each register, and the bench's package and access
module, with the weighted loads and inputs listed below. damage writes one
of the faulty inputs that the check must catch, and the words that its
failure must print, from the cells that a good run saw change (the bench's
+changes file).
"""
import argparse
import os
import re
import sys

import scan_description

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

# Weighted draws. A register or input that resets or holds a whole level, or
# a large part of it, leaves little for the capture to move whenever it is
# active, so the bench draws each of these active in 1 pattern of
# WEIGHT_ODDS instead of every other one. Names are the RTL's, single bits,
# each with its active value; the lane's registers apply in every lane of
# the top. A load is the reference register's state, which synthesis keeps
# at the RTL's polarity. The reset stages ahead of these registers stay at
# even odds, because in one edge they only reach the next stage, and the
# top's inputs are handshakes, none of which holds more than its own stage.
WEIGHT_ODDS = 8
WEIGHTED_REGISTERS = {
    "rpu_lane": [
        ("rst", 1, "the pin's reset stage, resets the lane"),
    ],
    "rpu_top": [
        ("core_rst", 1, "resets the core units"),
        ("ring_rst", 1, "resets the ring domain"),
        ("u_sequencer.stall", 1, "holds the core units"),
        ("u_sequencer.stall_w", 1, "holds the west lanes"),
        ("u_sequencer.stall_e", 1, "holds the east lanes"),
        ("u_sequencer.stall_out", 1, "holds the stages after the texel SRAM"),
    ],
}
WEIGHTED_INPUTS = {
    "rpu_lane": [
        ("stall", 1, "holds every lane register"),
    ],
    "rpu_top": [],
}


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


def weighted_registers(level, registers, lanes):
    # Each listed register must be one register of the synthesized level,
    # and at the top one in every lane, or the weighting would quietly lapse
    by_name = {}
    for name in registers:
        by_name.setdefault(name.split("$", 1)[0], []).append(name)
    wanted = [(name, active, reason) for name, active, reason in WEIGHTED_REGISTERS[level]]
    if level == "rpu_top":
        wanted += [(f"{lane}/{name}", active, reason)
                   for name, active, reason in WEIGHTED_REGISTERS["rpu_lane"] for lane in lanes]
    found = {}
    problems = []
    for name, active, reason in wanted:
        matches = by_name.get(name, [])
        if len(matches) == 1:
            found[matches[0]] = active
            print(f"weighted register {matches[0]}: active {active} in 1 pattern of {WEIGHT_ODDS} ({reason})")
        else:
            problems.append(f"{len(matches)} registers named {name}")
    if problems:
        raise CaptureError(f"{'; '.join(problems)} in the synthesized netlist, where the weighted draws "
                           f"want one of each")
    for name, active, reason in WEIGHTED_INPUTS[level]:
        print(f"weighted input {name}: active {active} in 1 pattern of {WEIGHT_ODDS} ({reason})")
    return found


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


def write_access(path, level, description, cells, memories, weighted):
    chains = max(cell[0] for cell in cells) + 1
    lengths = [0] * chains
    for cell in cells:
        lengths[cell[0]] += 1
    first = [sum(lengths[:chain]) for chain in range(chains)]
    clocks = CLOCKS[level]
    groups = sorted({group_of(cell[2]) for cell in cells})
    slots = max(len(memories), 1)
    depth = max((int(memory[1]) for memory in memories), default=1)
    inputs = WEIGHTED_INPUTS[level]
    input_names = quoted(name for name, _, _ in inputs) or ['""']
    input_active = [str(active) for _, active, _ in inputs] or ["-1"]
    columns = {
        "IN_INVERSION": ("bit", [str(cell[4]) for cell in cells], 64),
        "OUT_INVERSION": ("bit", [str(cell[5]) for cell in cells], 64),
        "CLOCK": ("int", [str(clocks.index(cell[3])) for cell in cells], 64),
        "GROUP": ("int", [str(groups.index(group_of(cell[2]))) for cell in cells], 32),
        "WEIGHTED_LOAD": ("int", [str(weighted.get(cell[2], -1)) for cell in cells], 32),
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
           f"  localparam string GROUP_NAMES [GROUPS] = {sv_list(quoted(groups), 4)};",
           f"  localparam int WEIGHT_ODDS = {WEIGHT_ODDS};",
           f"  localparam int WEIGHTED_INPUTS = {len(inputs)};",
           f"  localparam int WEIGHTED_INPUT_SLOTS = {max(len(inputs), 1)};",
           f"  localparam string WEIGHTED_INPUT_NAMES [WEIGHTED_INPUT_SLOTS] = {sv_list(input_names)};",
           f"  localparam int WEIGHTED_INPUT_ACTIVE [WEIGHTED_INPUT_SLOTS] = {sv_list(input_active)};"]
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
    lanes = [plain(match[1]) for match in LANE_INSTANCE.finditer(top_synth or "")]
    weighted = weighted_registers(level, registers, lanes)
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
    write_access(args.access, level, args.cells, cells, memories, weighted)
    print(f"scan capture reference of {level}: {len(cells)} scan cells, each a scan flop of the final netlist "
          f"and a register of the synthesized one, {len(memories)} SRAMs, {len(weighted)} weighted registers")


# Faulty inputs

def pattern_text(text):
    # The words as grep takes them
    return re.sub(r"([.\[\]*^$\\])", r"\\\1", text)


def read_changes(path):
    changes = {}
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or not words[4].isdigit():
            raise CaptureError(f"{path}: unparsed line: {line}")
        changes[(words[2], words[3])] = int(words[4])
    if not changes:
        raise CaptureError(f"{path}: no cell changed at capture")
    return changes


def most_changed(cells, changes, clock):
    # Cells that the reference changed on this clock, most often first
    found = [cell for cell in cells if changes.get((cell[2], clock))]
    return sorted(found, key=lambda cell: (-changes[(cell[2], clock)], cell[0], cell[1]))


class Structure:
    """Nets and clock gates of the lane's final netlist"""

    def __init__(self, path, lefs):
        self.modules = scan_description.read_netlist(path)
        directions = scan_description.read_lef_directions(lefs)
        self.level = scan_description.Level(self.modules["rpu_lane"], self.modules, directions)

    def net(self, instance, pin):
        return self.level.pin_net(instance, pin, self.modules)

    def gate(self, flop):
        # The clock gate ahead of a flop, through the clock tree's buffers
        net = self.net(flop, "CLK")
        while net in self.level.drivers:
            instance, _ = self.level.drivers[net]
            if instance == "port":
                return None
            cell = self.level.cell(instance)
            if cell.startswith("ICG"):
                return instance
            if not (scan_description.BUFFER.match(cell) or scan_description.INVERTER.match(cell)):
                return None
            net = self.net(instance, "A")
        return None


def write_description(path, source, cells):
    header = [line for line in read_text(source).splitlines() if line.startswith("#")]
    with open(path, "w") as file:
        file.write("\n".join(header + [" ".join(map(str, cell)) for cell in cells]) + "\n")


# Each faulty input damages cells that the reference changed at capture in a
# good run with the same seed and patterns. The bad run then draws the same
# loads and inputs, so the reference moves those cells again and the damage
# shows: a held or misdescribed cell differs in exactly those patterns, and a
# swapped or rewired one in about half of them.

def damage(args):
    level = "rpu_top" if args.top_final else "rpu_lane"
    cells = read_description(args.cells, level)
    index_of = {cell[2]: index for index, cell in enumerate(cells)}
    changes = read_changes(args.changes) if args.changes else {}
    if args.kind not in ("rename", "reset-missing") and not changes:
        raise CaptureError(f"{args.kind} needs --changes")
    if args.kind in ("move-data", "gate-low") and not args.lef:
        raise CaptureError(f"{args.kind} needs --lef")

    if args.kind == "swap":
        # The two cells of chain 0 changed most often trade places
        ranked = most_changed([cell for cell in cells if cell[0] == 0], changes, "core_clk")
        if len(ranked) < 2:
            raise CaptureError("fewer than two cells of chain 0 change at capture")
        first, second = index_of[ranked[0][2]], index_of[ranked[1][2]]
        names = cells[first][2], cells[second][2]
        cells[first] = cells[first][:2] + (names[1],) + cells[first][3:]
        cells[second] = cells[second][:2] + (names[0],) + cells[second][3:]
        write_description(args.out, args.cells, cells)
        expect = f"differs at chain 0 position \\({cells[first][1]}\\|{cells[second][1]}\\): "
        report = (f"chain 0 positions {cells[first][1]} and {cells[second][1]} swapped "
                  f"({names[0]}, {changes[(names[0], 'core_clk')]} patterns changed, and {names[1]}, "
                  f"{changes[(names[1], 'core_clk')]})")

    elif args.kind == "rename":
        # A description line whose flop the netlists lack
        index = len(cells) // 2
        name = cells[index][2] + "_renamed"
        cells[index] = cells[index][:2] + (name,) + cells[index][3:]
        write_description(args.out, args.cells, cells)
        expect = f"1 description cell maps to no reference register, for example {pattern_text(name)}"
        report = f"chain {cells[index][0]} position {cells[index][1]} names {name}"

    elif args.kind == "reset-missing":
        # The lane's weighted register under another name in a copy of the
        # synthesized lane, as after an RTL change that the list missed
        name = WEIGHTED_REGISTERS["rpu_lane"][0][0]
        text, count = re.subn(rf"^(\s*DFFHQN\w+\s+\\?){re.escape(name)}(\$)", rf"\g<1>{name}_renamed\2",
                              read_text(args.lane_synth), flags=re.M)
        if count != 1:
            raise CaptureError(f"{args.lane_synth}: {count} registers named {name}")
        write_text(args.out, text)
        expect = f"0 registers named {pattern_text(name)} in the synthesized netlist"
        report = f"register {name} renamed {name}_renamed"

    elif args.kind == "ring-clock":
        # The ring cell changed most often is described on core_clk
        ranked = most_changed([cell for cell in cells if cell[3] == "ring_clk"], changes, "ring_clk")
        if not ranked:
            raise CaptureError("no ring cell changes at a ring capture")
        index = index_of[ranked[0][2]]
        cells[index] = cells[index][:3] + ("core_clk",) + cells[index][4:]
        write_description(args.out, args.cells, cells)
        expect = f"{pattern_text(cells[index][2])} described on core_clk, changed by a ring_clk capture"
        report = (f"ring cell {cells[index][2]} at chain {cells[index][0]} position {cells[index][1]} described "
                  f"on core_clk ({changes[(cells[index][2], 'ring_clk')]} ring patterns changed it)")

    elif args.kind == "move-data":
        # The cell of the last chain changed most often takes its D from the
        # output of the next cell in its chain, an unrelated random bit at
        # each capture
        final = Structure(args.lane_final, args.lef)
        chain = [cell for cell in cells if cell[0] == cells[-1][0]]
        flop = most_changed(chain, changes, "core_clk")[0]
        other = chain[flop[1] + 1 if flop[1] + 1 < len(chain) else flop[1] - 1][2]
        old, new = final.net(flop[2], "D"), final.net(other, "QN")
        write_text(args.out, move_pin(read_text(args.lane_final), flop[2], "D", new))
        expect = f"differs at chain {flop[0]} position {flop[1]}: {pattern_text(flop[2])}"
        report = (f"D of {flop[2]} (chain {flop[0]} position {flop[1]}, {changes[(flop[2], 'core_clk')]} "
                  f"patterns changed) moved from {old} to {new}, the output of {other}")

    else:
        # The clock gate whose flops changed most often has its enable tied
        # low. Only its flops can differ, so the first of them that changed
        # is the first cell listed.
        final = Structure(args.lane_final, args.lef)
        behind = {}
        for cell in most_changed(cells, changes, "core_clk"):
            gate = final.gate(cell[2])
            if gate:
                behind.setdefault(gate, []).append(cell)
        if not behind:
            raise CaptureError("no flop behind a clock gate changes at capture")
        gate = max(sorted(behind), key=lambda name: sum(changes[(cell[2], "core_clk")] for cell in behind[name]))
        flop = min(behind[gate])
        write_text(args.out, move_pin(read_text(args.lane_final), gate, "ENA", "1'b0"))
        expect = f"differs at chain {flop[0]} position {flop[1]}: {pattern_text(flop[2])}"
        report = f"ENA of {gate} tied low; {len(behind[gate])} flops behind it changed at capture, first {flop[2]}"

    with open(args.expect, "w") as file:
        file.write(expect + "\n")
    print(f"{args.out}: {report}")


def move_pin(text, instance, pin, net):
    statement = re.compile(rf"^(\s*\w+\s+\\?{re.escape(instance)}\s*\()(.*?)\);", re.M | re.S)
    match = statement.search(text)
    if not match:
        raise CaptureError(f"no instance {instance}")
    body, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({net} )", match[2])
    if count != 1:
        raise CaptureError(f"{instance}: {count} {pin} pins")
    return text[:match.start(2)] + body + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("reference", "damage"):
        command = commands.add_parser(name)
        if name == "damage":
            command.add_argument("kind", choices=["swap", "rename", "move-data", "gate-low", "ring-clock",
                                                  "reset-missing"])
            command.add_argument("--lef", nargs="+")
            command.add_argument("--changes")
            command.add_argument("--out", required=True)
            command.add_argument("--expect", required=True)
        else:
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
        if args.command == "reference":
            reference(args)
        else:
            damage(args)
    except (CaptureError, scan_description.NetlistError) as error:
        print(f"FAIL scan capture {level}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
