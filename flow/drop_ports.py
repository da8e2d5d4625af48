#!/usr/bin/env python3
"""Write a copy of a flat netlist whose top module no longer has the named output ports; their nets stay as wires."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("top")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module {args.top}")
    names = [name.strip() for name in header[1].split(",")]
    for port in args.ports:
        if names.count(port) != 1:
            sys.exit(f"{args.netlist}: {args.top} has no single port {port}")
        names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    for port in args.ports:
        declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?(\s+{re.escape(port)}\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2\3", text, count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: no output declaration of {port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
