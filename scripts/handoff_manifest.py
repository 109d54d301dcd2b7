#!/usr/bin/env python3
"""Writes the manifest of the hand-off folder and fails if a file is missing.

    python3 scripts/handoff_manifest.py --dir build/handoff --rules RCX_RULES --layouts-commit SHA

The layouts' commit is passed in. The repository's HEAD and the state of its
working tree are read here and written beside it.
"""
import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap

from working_tree import TreeError, changed_files, describe

FILES = {
    "rpu_lane.gds": "lane layout",
    "rpu_top.gds": "top layout with its 16 lanes merged (the SRAMs are empty cells)",
    "rpu_lane.lef": "lane abstract",
    "rpu_top.lef": "top abstract",
    "rpu_lane_ss.lib": "lane timing view, SS",
    "rpu_lane_ff.lib": "lane timing view, FF",
    "rpu_top_ss.lib": "top timing view, SS",
    "rpu_top_ff.lib": "top timing view, FF",
    "rpu_lane.v": "scan-inserted lane netlist",
    "rpu_top.v": "scan-inserted top netlist (lanes as instances of rpu_lane)",
    "rpu_lane.spef": "lane parasitics",
    "rpu_top.spef": "top parasitics, lanes excluded",
    "rpu_lane_func.sdc": "lane constraints, functional mode",
    "rpu_lane_shift.sdc": "lane constraints, scan shift mode",
    "rpu_top_func.sdc": "top constraints, functional mode",
    "rpu_top_shift.sdc": "top constraints, scan shift mode",
    "scan_chains.rst": "scan chains, scan enable and clock gate test enables",
    "rpu_lane_scan_cells.txt": "lane scan cells: chain, position, instance, clock, inversions",
    "rpu_top_scan_cells.txt": "top scan cells, the lanes' included",
    "clock_report.rst": "clock insertion and skew report",
    "flat_timing.rst": "flat timing report",
}
MANIFEST = "MANIFEST.rst"


def git(*args):
    run = subprocess.run(["git", *args], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if run.returncode:
        sys.exit(f"FAIL handoff manifest: git {' '.join(args)}: {run.stderr.strip()}")
    return run.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def supply_layers(lef):
    # Shapes of each supply pin by layer
    layers = {}
    pin = layer = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1] if words[1] in ("VDD", "VSS") else None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"]:
            layers.setdefault(pin, {}).setdefault(layer, 0)
            layers[pin][layer] += 1
        elif words[:2] == ["END", pin]:
            pin = None
    return layers


def obstruction_layers(lef):
    layers = []
    inside = False
    for line in open(lef):
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"] and re.fullmatch(r"M\d+", words[1]):
            layers.append(words[1])
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--layouts-commit", required=True)
    args = parser.parse_args()
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.layouts_commit):
        sys.exit(f"FAIL handoff manifest: '{args.layouts_commit}' is not a commit")

    commit = git("rev-parse", "HEAD").strip()
    try:
        changes = changed_files()
    except TreeError as error:
        sys.exit(f"FAIL handoff manifest: {error}")

    present = sorted(name for name in os.listdir(args.dir) if name != MANIFEST)
    missing = [name for name in FILES if name not in present]
    unknown = [name for name in present if name not in FILES]

    models = re.findall(r"^DensityModel\s+(\d+)", open(args.rules).read(), re.M)
    if not models:
        sys.exit(f"FAIL handoff manifest: {args.rules} holds no extraction model")
    supplies = supply_layers(os.path.join(args.dir, "rpu_top.lef")) if "rpu_top.lef" in present else {}

    rows = []
    for name in present:
        path = os.path.join(args.dir, name)
        rows.append((name, str(os.path.getsize(path)), sha256(path), FILES.get(name, "not expected")))
    widths = [max(len(row[column]) for row in rows + [("file", "bytes", "SHA-256", "contents")]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    out = ["IRRAWADDY-RPU hand-off", "======================", "",
           *textwrap.wrap(f"Layouts and views of commit {args.layouts_commit}. The repository was at commit {commit} "
                          f"when this folder was written, and its working tree was {describe(changes, literal=True)}.",
                          76, break_long_words=False, break_on_hyphens=False), "",
           rule, line(("file", "bytes", "SHA-256", "contents")), rule]
    out += [line(row) for row in rows] + [rule, ""]
    count = len(models)
    out += [f"The platform's extraction rules ({os.path.basename(args.rules)}) hold {'one' if count == 1 else count} "
            f"model{'s' if count > 1 else ''}, so each level has {'one SPEF' if count == 1 else 'a SPEF a model'}"
            f"{' from that single extraction corner' if count == 1 else ''}."]
    for lef in ("rpu_lane.lef", "rpu_top.lef"):
        if lef in present:
            layers = obstruction_layers(os.path.join(args.dir, lef))
            out += [f"{lef} blocks {', '.join(layers) or 'no metal layer'} over the whole macro."]
    for pin, layers in sorted(supplies.items()):
        shapes = ", ".join(f"{number} on {layer}" for layer, number in sorted(layers.items()))
        out += [f"Supply pin {pin} of rpu_top has {sum(layers.values())} shapes: {shapes}."]
    if missing:
        out += [""] + [f"Missing: {name} ({FILES[name]})." for name in missing]
    with open(os.path.join(args.dir, MANIFEST), "w") as file:
        file.write("\n".join(out) + "\n")

    for name in unknown:
        print(f"FAIL handoff: {name} is not a hand-off file")
    for name in missing:
        print(f"FAIL handoff: {name} is missing")
    if missing or unknown:
        sys.exit(1)
    print(f"PASS handoff manifest: {len(present)} files, layouts of {args.layouts_commit[:12]}, "
          f"HEAD {commit[:12]}, working tree {describe(changes)}")


if __name__ == "__main__":
    main()
