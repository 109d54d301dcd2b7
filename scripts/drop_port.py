#!/usr/bin/env python3
"""Writes a gate netlist with one port of its top module turned into a wire.

The equivalence check compares the layout with an RTL reference that lacks
the scan outputs, so the netlist's copy must lack them too.
"""
import re
import sys


def main(path, port):
    text = open(path).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{path}: no module header")
    ports = [name.strip() for name in header[1].split(",")]
    if port not in ports:
        sys.exit(f"{path}: no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                          lambda m: f"wire{m[1] or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"{path}: no declaration of output {port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
