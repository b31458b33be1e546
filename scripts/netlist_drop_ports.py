#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports turned into inner wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"{args.netlist}: module {args.top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"{args.netlist}: {args.top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in args.port]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: no output declaration of {port}")

    with open(args.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
