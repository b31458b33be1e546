#!/usr/bin/env python3
"""Connect the test enable of every clock gate that synthesis tied low to the scan enable port."""
import argparse
import re
import sys

TIE_LOW = re.compile(r"\bTIELOx\w+\s+\S+\s*\(\s*\.L\(\s*([^)\s]+)\s*\)\s*\)\s*;")
CLOCK_GATE = re.compile(r"\b(ICGx\w+\s+\S+\s*\()(.*?)(\)\s*;)", re.S)
TEST_PIN = re.compile(r"\.SE\(\s*([^)\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="scan_en")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    low = set(TIE_LOW.findall(text)) | {"1'b0", "1'h0"}
    counts = {"rewired": 0, "kept": 0}

    def rewire(match):
        pins = match.group(2)
        test = TEST_PIN.search(pins)
        if test is None:
            sys.exit(f"{args.netlist}: a clock gate has no SE pin")
        if test.group(1) == args.port:
            counts["kept"] += 1
            return match.group(0)
        if test.group(1) not in low:
            sys.exit(f"{args.netlist}: a clock gate's SE is driven by {test.group(1)}, neither low nor {args.port}")
        counts["rewired"] += 1
        pins = pins[:test.start()] + f".SE({args.port})" + pins[test.end():]
        return match.group(1) + pins + match.group(3)

    text = CLOCK_GATE.sub(rewire, text)
    if counts["rewired"] + counts["kept"] == 0:
        sys.exit(f"{args.netlist}: no clock gate found")

    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"clock gates: {counts['rewired']} test enables connected to {args.port}, {counts['kept']} already on it")


if __name__ == "__main__":
    main()
