#!/usr/bin/env python3
"""Describes the scan chains of the routed netlists for the hand-off.

    python3 scripts/scan_description.py --lef LEF... --lane-netlist V --top-netlist V
        --lane-log LOG --top-log LOG --out FILE [--cells DIR]
    python3 scripts/scan_description.py --lef LEF... --lane-netlist V --lane-log LOG --cells DIR

Every chain is traced from its scan_in port to its scan_out port through
buffers, inverters and, at the top, through the lanes. Lengths must equal
the stitch logs, every scan flop must lie on exactly one chain, and every
scan enable and clock gate test enable must reach scan_en. --cells also
writes rpu_lane_scan_cells.txt and rpu_top_scan_cells.txt into DIR, with a
line for each scan cell. Without the top, only the lane's cells are
written.
"""
import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:#=]")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CHAIN_LINE = re.compile(r"^scan chain scan_in\[(\d+)\] -> scan_out\[(\d+)\]: (\d+) flops on (\w+)$")


class NetlistError(Exception):
    pass


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.instances = {}


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected and token != expected:
            raise NetlistError(f"{path}: expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def reference(widths):
        # One net bit, a bus, a part of a bus, or a concatenation, MSB first
        token = take()
        if token == "{":
            found = []
            while True:
                found += reference(widths)
                if take() == "}":
                    return found
        if "'" in token:
            return [f"constant {token}"]
        name = name_of(token)
        if tokens[position] == "[":
            take("[")
            msb = int(take())
            if tokens[position] == ":":
                take(":")
                lsb = int(take())
                take("]")
                return bits(name, msb, lsb)
            take("]")
            return [f"{name}[{msb}]"]
        if name in widths:
            return bits(name, *widths[name])
        return [name]

    while position < len(tokens):
        take("module")
        module = Module(name_of(take()))
        widths = {}
        take("(")
        while take() != ")":
            pass
        take(";")
        while tokens[position] != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    width = (msb, lsb)
                while True:
                    name = name_of(take())
                    if width:
                        widths[name] = width
                    if word != "wire":
                        module.ports[name] = (word, width)
                        module.order.append(name)
                    if take() == ";":
                        break
            else:
                cell = word
                if tokens[position] == "#":
                    raise NetlistError(f"{path}: parameters on {cell} are not read")
                instance = name_of(take())
                take("(")
                pins = {}
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = reference(widths) if tokens[position] != ")" else []
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[instance] = (cell, pins)
        take("endmodule")
        modules[module.name] = module
    return modules


def port_bits(module):
    found = {}
    for name in module.order:
        direction, width = module.ports[name]
        for bit in (bits(name, *width) if width else [name]):
            found[bit] = direction
    return found


def pin_bits(modules, directions, cell, pin, count):
    # Bits of an instance pin, MSB first, from the module or the macro's LEF
    if cell in modules and modules[cell].ports.get(pin, (None, None))[1]:
        return bits(pin, *modules[cell].ports[pin][1])
    indices = [int(name[len(pin) + 1:-1]) for name in directions.get(cell, {})
               if name.startswith(pin + "[") and name.endswith("]")]
    if indices:
        return bits(pin, max(indices), min(indices))
    if count != 1:
        raise NetlistError(f"{cell}: pin {pin} takes {count} bits")
    return [pin]


class Level:
    """Loads and drivers of every net of one module"""

    def __init__(self, module, modules, directions):
        self.module = module
        self.directions = directions
        self.loads = {}
        self.drivers = {}
        for bit, direction in port_bits(module).items():
            if direction == "input":
                self.drivers[bit] = ("port", bit)
            else:
                self.loads.setdefault(bit, []).append(("port", bit))
        for instance, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                for pin_bit, net in zip(pin_bits(modules, directions, cell, pin, len(nets)), nets):
                    direction = self.direction(modules, directions, cell, pin_bit)
                    if direction == "output":
                        if net in self.drivers:
                            raise NetlistError(f"{module.name}: net {net} has two drivers")
                        self.drivers[net] = (instance, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))

    @staticmethod
    def direction(modules, directions, cell, pin):
        if cell in modules:
            return modules[cell].ports[pin.split("[")[0]][0]
        try:
            return directions[cell][pin]
        except KeyError:
            raise NetlistError(f"no direction for pin {pin} of {cell} in the LEF files")

    def cell(self, instance):
        return self.module.instances[instance][0]

    def pin_net(self, instance, pin, modules):
        cell, pins = self.module.instances[instance]
        base = pin.split("[")[0]
        for pin_bit, net in zip(pin_bits(modules, self.directions, cell, base, len(pins[base])), pins[base]):
            if pin_bit == pin:
                return net
        raise NetlistError(f"{instance}: no pin {pin}")

    def source(self, net, modules, gates=False):
        """Port that drives a net through buffers and inverters, with gates
        through clock gates too, and the inversions"""
        inversions = 0
        while True:
            if net not in self.drivers:
                raise NetlistError(f"{self.module.name}: net {net} has no driver")
            instance, pin = self.drivers[net]
            if instance == "port":
                return pin, inversions
            cell = self.cell(instance)
            if BUFFER.match(cell):
                net = self.pin_net(instance, "A", modules)
            elif INVERTER.match(cell):
                inversions += 1
                net = self.pin_net(instance, "A", modules)
            elif gates and cell.startswith("ICG") and pin == "GCLK":
                net = self.pin_net(instance, "CLK", modules)
            else:
                return f"{cell} {instance}/{pin}", inversions

    def clock(self, net, modules):
        """Clock port that reaches a net through buffers and clock gates"""
        found, inversions = self.source(net, modules, gates=True)
        if inversions or self.drivers.get(found, (None,))[0] != "port":
            raise NetlistError(f"{self.module.name}: clock net {net} comes from {found}"
                               + (f" through {inversions} inverters" if inversions else ""))
        return found


def trace(level, scan_in, scan_out, modules, lane_chains):
    """Flops and inversions from a scan_in port to its scan_out port, with
    the inversions ahead of each flop"""
    flops = []
    before = []
    inversions = 0
    net = scan_in
    visited = set()
    while True:
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in level.loads.get(current, []):
                if instance == "port":
                    if pin == scan_out:
                        found.append(("end", None, inverted))
                    continue
                cell = level.cell(instance)
                if cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif cell in lane_chains and pin.startswith("scan_in["):
                    found.append(("lane", (instance, pin), inverted))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((level.pin_net(instance, "Y", modules), inverted))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((level.pin_net(instance, "Y", modules), inverted + 1))
        if len(found) != 1:
            raise NetlistError(f"{level.module.name} chain {scan_in}: net {net} leads to {len(found)} next stages")
        kind, stage, inverted = found[0]
        inversions += inverted
        if kind == "end":
            return flops, before, inversions
        if stage in visited:
            raise NetlistError(f"{level.module.name} chain {scan_in}: loops at {stage}")
        visited.add(stage)
        if kind == "flop":
            flops.append(stage)
            before.append(inversions)
            inversions += 1
            net = level.pin_net(stage, "QN", modules)
        else:
            instance, pin = stage
            chain = lane_chains[level.cell(instance)][pin]
            flops += [f"{instance}/{flop}" for flop in chain["flops"]]
            before += [inversions + count for count in chain["before"]]
            inversions += chain["inversions"]
            net = level.pin_net(instance, pin.replace("scan_in", "scan_out"), modules)


def read_stitch_log(path):
    chains = {}
    for line in open(path):
        if line.startswith("scan chain"):
            match = CHAIN_LINE.match(line.rstrip("\n"))
            if not match or match[1] != match[2]:
                raise NetlistError(f"{path}: unparsed chain line: {line.strip()}")
            chains[f"scan_in[{match[1]}]"] = (int(match[3]), match[4])
    if not chains:
        raise NetlistError(f"{path}: no scan chain lines")
    return chains


def describe_level(name, modules, directions, stitched, lane_chains):
    module = modules[name]
    level = Level(module, modules, directions)
    ports = port_bits(module)
    chains = {}
    for bit in sorted((bit for bit in ports if bit.startswith("scan_in[")), key=lambda bit: int(bit[8:-1])):
        scan_out = bit.replace("scan_in", "scan_out")
        if scan_out not in ports:
            raise NetlistError(f"{name}: {bit} has no {scan_out}")
        flops, before, inversions = trace(level, bit, scan_out, modules, lane_chains)
        clocks = []
        for flop in flops:
            if "/" in flop:
                instance, inner = flop.split("/", 1)
                lane_clock = next(chain["cell clocks"][inner] for chain in lane_chains[level.cell(instance)].values()
                                  if inner in chain["cell clocks"])
                clocks.append(level.clock(level.pin_net(instance, lane_clock, modules), modules))
            else:
                clocks.append(level.clock(level.pin_net(flop, "CLK", modules), modules))
        chains[bit] = {"scan_out": scan_out, "flops": flops, "before": before, "inversions": inversions,
                       "cell clocks": dict(zip(flops, clocks))}

    problems = []
    on_chains = [flop for chain in chains.values() for flop in chain["flops"]]
    own = [flop for flop in on_chains if "/" not in flop]
    scan_flops = [instance for instance, (cell, _) in module.instances.items() if cell.startswith("SDFH")]
    if sorted(own) != sorted(scan_flops):
        problems.append(f"{name}: {len(scan_flops)} scan flops, {len(own)} on its own chains")
    if len(set(on_chains)) != len(on_chains):
        problems.append(f"{name}: a flop lies on two chains")

    # Lengths from the stitch log, and the lanes' chains at the top
    for bit, chain in chains.items():
        own_length = sum(1 for flop in chain["flops"] if "/" not in flop)
        if bit in stitched:
            length, clock = stitched[bit]
            chain["clock"] = clock
            if length != own_length:
                problems.append(f"{name} {bit}: {own_length} flops in the netlist, {length} in the stitch log")
            others = sorted({cell_clock for cell_clock in chain["cell clocks"].values() if cell_clock != clock})
            if others:
                problems.append(f"{name} {bit}: the stitch log gives {clock}, but flops on it clock from {', '.join(others)}")
        elif own_length:
            problems.append(f"{name} {bit}: not in the stitch log")
        else:
            chain["clock"] = None
    for bit in stitched:
        if bit not in chains:
            problems.append(f"{name}: stitched chain {bit} has no port")

    # Scan enables and clock gate test enables
    enables = {}
    for instance, (cell, _) in module.instances.items():
        pin = "SE" if cell.startswith(("SDFH", "ICG")) else None
        if cell in lane_chains:
            pin = "scan_en"
        if pin is None:
            continue
        source, inversions = level.source(level.pin_net(instance, pin, modules), modules)
        kind = "clock gate" if cell.startswith("ICG") else "scan flop" if cell.startswith("SDFH") else "lane"
        enables.setdefault((kind, source, inversions % 2), []).append(instance)
    for (kind, source, inverted), instances in enables.items():
        if source != "scan_en" or inverted:
            problems.append(f"{name}: {len(instances)} {kind} enables come from {source}"
                            f"{' inverted' if inverted else ''}, for example {instances[0]}")
    return chains, enables, problems


def write_cells(path, name, chains):
    # One line a scan cell, in the order of the chains, from scan_in to scan_out
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    lines = [f"# Scan cells of {name}, traced from the routed netlists by scripts/scan_description.py",
             "# chain k runs from scan_in[k] to scan_out[k], and position 0 is the cell next to scan_in.",
             "# A cell's value is what its D or SI pin held at the last clock edge (its Q, where the cell",
             "# has only QN). in_inversion is 1 where the cell takes the complement of the bit at scan_in,",
             "# out_inversion is 1 where scan_out shows the complement of the cell's value.",
             "# Hierarchy levels of an instance are separated by '/'.",
             "# chain position instance clock in_inversion out_inversion"]
    for bit, chain in chains.items():
        index = int(bit[8:-1])
        for position, (flop, before) in enumerate(zip(chain["flops"], chain["before"])):
            clock = chain["cell clocks"][flop]
            lines.append(f"{index} {position} {flop} {clock} {before % 2} {(chain['inversions'] - before) % 2}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"{path}: {len(lines) - 7} scan cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--lane-log", required=True)
    parser.add_argument("--top-log")
    parser.add_argument("--out")
    parser.add_argument("--cells")
    args = parser.parse_args()
    if not (args.top_netlist and args.top_log and args.out) and not (args.cells and not args.top_netlist):
        parser.error("give --top-netlist, --top-log and --out, or the lane alone with --cells")

    try:
        directions = read_lef_directions(args.lef)
        lane_modules = read_netlist(args.lane_netlist)
        lane_chains, lane_enables, problems = describe_level(
            "rpu_lane", lane_modules, directions, read_stitch_log(args.lane_log), {})
        if not args.top_netlist:
            if problems:
                for problem in problems:
                    print(f"FAIL {problem}")
                sys.exit("FAIL scan description")
            write_cells(os.path.join(args.cells, "rpu_lane_scan_cells.txt"), "rpu_lane", lane_chains)
            return
        top_modules = read_netlist(args.top_netlist)
        top_modules["rpu_lane"] = lane_modules["rpu_lane"]
        top_chains, top_enables, top_problems = describe_level(
            "rpu_top", top_modules, directions, read_stitch_log(args.top_log), {"rpu_lane": lane_chains})
        problems += top_problems
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        sys.exit(f"FAIL scan description: {error}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit("FAIL scan description")

    def lane_chain_of(chain):
        # Lane instance and lane chain that a top chain passes through
        lanes = sorted({flop.split("/")[0] for flop in chain["flops"] if "/" in flop})
        if not lanes:
            return None
        first = next(flop for flop in chain["flops"] if "/" in flop).split("/", 1)[1]
        index = next(bit for bit, lane_chain in lane_chains.items() if first in lane_chain["flops"])
        return lanes, int(index[8:-1])

    per_lane = len(lane_chains)
    for bit, chain in top_chains.items():
        found = lane_chain_of(chain)
        if found:
            lanes, index = found
            expected = f"g_lane[{(int(bit[8:-1]) - index) // per_lane}].u_lane"
            if lanes != [expected] or (int(bit[8:-1]) - index) % per_lane:
                sys.exit(f"FAIL scan description: top chain {bit} runs through {lanes} chain {index}")
            chain["clock"] = lane_chains[f"scan_in[{index}]"]["clock"]
            chain["through"] = f"``{lanes[0]}`` chain {index}"
        else:
            chain["through"] = "top flops"

    def rows(chains, columns):
        body = []
        for bit, chain in chains.items():
            row = [f"``{bit}``", f"``{chain['scan_out']}``", chain["clock"], str(len(chain["flops"])),
                   str(chain["inversions"]), "yes" if chain["inversions"] % 2 else "no"]
            body.append(row + ([chain["through"]] if columns == 7 else []))
        return body

    def table(header, body):
        widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
        rule = "  ".join("=" * width for width in widths)
        line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
        return [rule, line(header), rule] + [line(row) for row in body] + [rule]

    def enable_lines(enables, name):
        counts = {}
        for (kind, source, inverted), instances in enables.items():
            counts[kind] = counts.get(kind, 0) + len(instances)
        return [f"* {name}: " + ", ".join(f"{count} {kind} enable{'s' if count > 1 else ''}"
                                         for kind, count in sorted(counts.items()))
                + " reach ``scan_en`` through buffers, with no inversion."]

    header = ["scan in", "scan out", "clock", "flops", "inverting stages", "inverts", "runs through"]
    out = ["Scan chains of IRRAWADDY-RPU", "============================", "",
           f"Written by ``scripts/scan_description.py`` from the routed netlists",
           f"``{os.path.basename(args.lane_netlist)}`` and ``{os.path.basename(args.top_netlist)}``. Each chain was traced from",
           "its scan input port to its scan output port through buffers, inverters and",
           "lanes, and its length equals the stitch log of the layout.", "",
           "Each chain keeps the flops and ports that it was stitched with after",
           "placement, but its order is set once the clock tree is built: flops that",
           "share a clock net stay together, and those nets are taken latest clock",
           "first, so that a flop rarely shifts into one that clocks later. This",
           "order is new at release 1.2. Patterns written for the chains of an",
           "earlier release do not fit these netlists.", "",
           "Every scan flop is an SDFH cell, which has only an inverted output (QN),",
           "so every flop inverts the shifted data, and so does every inverter on the",
           "path. A chain whose count of inverting stages is odd delivers the",
           "complement of the bit shifted in.", "",
           "Scan enable", "-----------", "",
           "``scan_en`` is active high: 1 selects the scan input of every flop (shift),",
           "0 the functional input. The clock gates take ``scan_en`` on their test",
           "enable (SE), so every gated clock runs while ``scan_en`` is high.", ""]
    out += enable_lines(lane_enables, "``rpu_lane``")
    out += enable_lines(top_enables, "``rpu_top``")
    out += ["", "Chains of ``rpu_lane``", "----------------------", ""]
    out += table(header[:6], rows(lane_chains, 6))
    through_lanes = [int(bit[8:-1]) for bit, chain in top_chains.items() if chain["through"] != "top flops"]
    own = [int(bit[8:-1]) for bit, chain in top_chains.items() if chain["through"] == "top flops"]
    ring = [int(bit[8:-1]) for bit, chain in top_chains.items() if chain["clock"] != "core_clk"]
    out += ["", "Chains of ``rpu_top``", "---------------------", "",
            f"Top chains {min(through_lanes)} to {max(through_lanes)} pass through the lanes: chain "
            f"{per_lane} N + k of the top is chain k of lane N.",
            f"Chains {min(own)} to {max(own)} hold the top's own flops"
            + (f", and chain {', '.join(map(str, ring))} runs on the ring clock." if ring else "."), ""]
    out += table(header, rows(top_chains, 7))
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    if args.cells:
        for name, chains in (("rpu_lane", lane_chains), ("rpu_top", top_chains)):
            write_cells(os.path.join(args.cells, f"{name}_scan_cells.txt"), name, chains)
    total = sum(len(chain["flops"]) for chain in top_chains.values())
    print(f"PASS scan description: {len(lane_chains)} lane chains, {len(top_chains)} top chains, "
          f"{total} flops at the top ({args.out})")


if __name__ == "__main__":
    main()
