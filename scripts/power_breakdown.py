#!/usr/bin/env python3

import argparse
import collections
import json
import re
import sys

MACRO_PREFIX = "fakeram"
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
CLOCK_PINS = ("CLK", "clk")
CLOCK_OUTPUTS = {"Y", "GCLK"}


def fail(message):
    print(f"power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number in {fields[2:]}")
            instances[fields[0]] = (fields[1], *values)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_netlist(path):
    # Instance name, cell and pin connections of a flat gate netlist.
    text = open(path).read()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    cells = {}
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        cells[name] = (cell, {pin: net.strip() for pin, net in connection.findall(body)})
    if not cells:
        fail(f"{path}: no instances")
    return cells


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "top level"
    if re.fullmatch(r"u_group\d", parts[0]):
        if len(parts) > 2 and parts[1].startswith("u_"):
            return "group " + re.sub(r"\d+$", "", parts[1])
        return "group core"
    return parts[0]


def kind_of(cell, name):
    if cell.startswith(MACRO_PREFIX):
        return "macro"
    if cell.startswith(PHYSICAL):
        return "physical"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "register"
    if cell.startswith("ICG"):
        return "clock gate"
    if name.startswith("clkbuf"):
        return "clock tree"
    return "logic"


def clock_loads(cells):
    # Direct loads of every clock cell's output, and the registers and macros below it.
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK", "clk"):
                loads[net].append(name)
    direct = {}
    below = {}

    def sinks(name):
        if name in below:
            return below[name]
        below[name] = []
        found = []
        direct[name] = []
        for pin, net in cells[name][1].items():
            if pin not in CLOCK_OUTPUTS:
                continue
            for load in loads.get(net, []):
                kind = kind_of(cells[load][0], load)
                if kind in ("clock gate", "clock tree"):
                    direct[name].append(load)
                    found.extend(sinks(load))
                elif kind in ("register", "macro"):
                    direct[name].append(load)
                    found.append(load)
        below[name] = found
        return found

    for name, (cell, pins) in cells.items():
        if kind_of(cell, name) in ("clock gate", "clock tree"):
            sinks(name)
    return direct, below


def clock_unit(name, cells, below):
    # A clock gate belongs to the unit of most of its registers, a buffer to the one unit that it
    # clocks, or else to the trunk.
    kind = kind_of(cells[name][0], name)
    if kind == "macro":
        return "SRAM clock pins"
    if kind == "register":
        return unit_of(name)
    units = collections.Counter(unit_of(sink) for sink in below.get(name, [])
                                if kind_of(cells[sink][0], sink) == "register")
    if kind == "clock tree" and len(units) > 1:
        return "clock trunk"
    return units.most_common(1)[0][0] if units else "unloaded clock cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("instances", help="power/instances.tsv of the same run")
    parser.add_argument("netlist", help="final gate netlist that the run read")
    parser.add_argument("--json", help="write the tables here as well")
    arguments = parser.parse_args()

    figures = json.load(open(arguments.report)).get("figures", {})
    parts = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
             "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    missing = [part for part in parts if part not in figures]
    if missing:
        fail(f"{arguments.report}: no figure {', '.join(missing)}")
    instances = read_instances(arguments.instances)
    cells = read_netlist(arguments.netlist)
    unknown = [name for name in instances if name not in cells and not instances[name][0].startswith(PHYSICAL)]
    if unknown:
        fail(f"{len(unknown)} instances of the power report are not in the netlist, such as {unknown[0]}")
    direct, below = clock_loads(cells)

    # BY UNIT
    # A buffer's power is shared among its direct loads, each counted for its own unit.
    table = collections.defaultdict(lambda: collections.Counter())
    counts = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage, total) in instances.items():
        kind = kind_of(cell, name)
        if kind in ("physical", "macro"):
            continue
        if kind == "register":
            counts[unit_of(name)][kind] += 1
        if kind == "clock gate":
            table[clock_unit(name, cells, below)][kind] += total
        elif kind == "clock tree":
            loads = direct.get(name, [])
            if not loads:
                table["unloaded clock cells"][kind] += total
            for load in loads:
                table[clock_unit(load, cells, below)][kind] += total / len(loads)
        else:
            table[unit_of(name)][kind] += total

    # REGISTERS BY CLOCK
    gated = set()
    for name, (cell, pins) in cells.items():
        if kind_of(cell, name) == "clock gate":
            gated.update(below.get(name, []))
    clocking = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if kind_of(cell, name) == "register":
            row = clocking["behind a clock gate" if name in gated else "on the free-running clock"]
            row[0] += 1
            row[1] += total

    logic_mw = figures["power_mw"] - figures["macro_power_mw"]
    summed_mw = sum(sum(row.values()) for row in table.values()) * 1e3
    print(f"Logic power {logic_mw:.2f} mW (power {figures['power_mw']:.2f} mW less macros "
          f"{figures['macro_power_mw']:.2f} mW); per-instance sum {summed_mw:.2f} mW")
    print()
    print("Part                  mW")
    for part in parts:
        print(f"{part:22s}{figures[part]:7.2f}")
    print()
    kinds = ["clock tree", "clock gate", "register", "logic"]
    print(f"{'Unit':24s}" + "".join(f"{kind:>12s}" for kind in kinds) + f"{'total':>9s}{'registers':>11s}")
    rows = sorted(table.items(), key=lambda item: -sum(item[1].values()))
    for unit, row in rows:
        print(f"{unit:24s}" + "".join(f"{row[kind] * 1e3:12.3f}" for kind in kinds)
              + f"{sum(row.values()) * 1e3:9.3f}{counts[unit]['register']:11d}")
    print()
    print(f"{'Registers':28s}{'count':>8s}{'mW':>9s}")
    for label, (count, total) in sorted(clocking.items()):
        print(f"{label:28s}{count:8d}{total * 1e3:9.3f}")
    if arguments.json:
        json.dump({"figures": {part: figures[part] for part in parts}, "logic_power_mw": logic_mw,
                   "units": {unit: {kind: row[kind] * 1e3 for kind in kinds} for unit, row in rows},
                   "registers": {label: {"count": count, "mw": total * 1e3} for label, (count, total) in clocking.items()}},
                  open(arguments.json, "w"), indent=2)
    if abs(summed_mw - logic_mw) > 0.05 * logic_mw:
        fail(f"the per-instance sum {summed_mw:.2f} mW differs from the logic power {logic_mw:.2f} mW by over 5%")


if __name__ == "__main__":
    main()
