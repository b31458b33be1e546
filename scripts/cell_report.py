#!/usr/bin/env python3
"""Count the cells of a mapped netlist by kind and threshold voltage, with their area."""
import argparse
import gzip
import json
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp", "DECAP")
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_SRAM": "SRAM"}


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = LIBERTY_AREA.match(line)
                if match and cell is not None and cell not in areas:
                    areas[cell] = float(match.group(1))
                    cell = None
    return areas


def read_instances(path):
    counts = Counter()
    with open(path) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
    return counts


def kind(cell):
    if cell.startswith(PHYSICAL):
        return "physical"
    if cell.startswith(("DFF", "SDF")):
        return "flops"
    if cell.startswith(("DHL", "DLL")):
        return "latches"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("BUF", "HB")):
        return "buffers"
    if cell.startswith(("INV", "CKINV")):
        return "inverters"
    if cell.startswith("TIE"):
        return "ties"
    return "logic"


def flavour(cell):
    for suffix, name in FLAVOURS.items():
        if cell.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--json")
    parser.add_argument("--slvt-max", type=float, help="fail above this share of SLVT cells, in percent")
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    instances = read_instances(args.netlist)
    if not instances:
        sys.exit(f"{args.netlist}: no cell instances found")
    unknown = sorted(cell for cell in instances if cell not in areas and kind(cell) != "physical")
    if unknown:
        sys.exit(f"{args.netlist}: cells missing from the Liberty files: {' '.join(unknown)}")

    kinds = Counter()
    flavours = Counter()
    cell_area = 0.0
    macro_area = 0.0
    macros = 0
    for cell, count in instances.items():
        if flavour(cell) is None:
            macros += count
            macro_area += count * areas[cell]
            continue
        kinds[kind(cell)] += count
        if kind(cell) != "physical":
            cell_area += count * areas[cell]
            flavours[flavour(cell)] += count

    standard = sum(kinds.values()) - kinds["physical"]
    shares = {name: 100.0 * flavours[name] / standard for name in ("LVT", "RVT", "SLVT", "SRAM")}
    report = {
        "cells": standard,
        "flops": kinds["flops"],
        "latches": kinds["latches"],
        "clock_gates": kinds["clock gates"],
        "buffers": kinds["buffers"],
        "inverters": kinds["inverters"],
        "physical": kinds["physical"],
        "macros": macros,
        "cell_area_um2": round(cell_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "vt_percent": {name: round(share, 2) for name, share in shares.items()},
    }

    print(f"cells (standard, no tap or fill)  {standard}")
    for name in ("flops", "latches", "clock gates", "buffers", "inverters", "ties", "physical"):
        print(f"  {name:<32}{kinds[name]}")
    print(f"macros                            {macros}")
    print(f"standard-cell area (no tap or fill) {cell_area:.1f} um2")
    print(f"macro area                        {macro_area:.1f} um2")
    print("threshold voltage                 " + "  ".join(f"{name} {share:.1f}%" for name, share in shares.items()))

    if args.json:
        with open(args.json, "w") as stream:
            json.dump(report, stream, indent=2)
            stream.write("\n")

    if args.slvt_max is not None and shares["SLVT"] > args.slvt_max:
        sys.exit(f"SLVT cells are {shares['SLVT']:.1f}% of the standard cells, over {args.slvt_max:g}%")


if __name__ == "__main__":
    main()
