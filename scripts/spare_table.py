#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
COMPONENT = re.compile(r"^- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;", re.M)

# Pins that a spare cell has in the base: ties, the flops' scan and clock pins and their chain output.
BASE_PINS = {"CLK", "SE", "SI", "QN", "H", "L"}


class TableError(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise TableError(f"{path}: no {name} section")
    return match.group(1)


def statements(body):
    return [" ".join(part.split()) for part in body.split(";") if part.strip()]


def read_def(path):
    text = path.read_text()
    units = UNITS.search(text)
    if not units:
        raise TableError(f"{path}: no UNITS")
    scale = float(units.group(1))
    cells = {}
    macros = []
    for statement in statements(section(text, "COMPONENTS", path)):
        match = COMPONENT.match(statement)
        if not match:
            raise TableError(f"{path}: can't read component: {statement[:80]}")
        name, master, x, y, _ = match.groups()
        if master.startswith("fakeram"):
            macros.append(float(y) / scale)
        if name.startswith("spare_"):
            if not SPARE.match(name):
                raise TableError(f"{path}: spare cell {name} does not follow spare_<island>_<cell>_<n>")
            cells[name] = (master, float(x) / scale, float(y) / scale)
    pins = defaultdict(dict)
    for statement in statements(section(text, "NETS", path)):
        if not statement.startswith("- "):
            raise TableError(f"{path}: can't read net: {statement[:80]}")
        net = statement.split()[1]
        for instance, pin in CONNECTION.findall(statement.split(" + ")[0]):
            if instance in cells:
                pins[instance][pin] = net
    if not cells:
        raise TableError(f"{path}: no spare cell")
    if not macros:
        raise TableError(f"{path}: no SRAM, so the band can't be found")
    return cells, pins, min(macros)


def taken(name, pins):
    island = SPARE.match(name).group(1)
    ties = {f"spare_{island}_low", f"spare_{island}_high"}
    used = {pin: net for pin, net in pins.items() if pin not in BASE_PINS and net not in ties}
    return sorted(used)


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a layout and those that an ECO has taken.")
    parser.add_argument("def_file", type=Path, help="final DEF of the level")
    parser.add_argument("--rst", type=Path, required=True, help="islands and taken cells, as tables")
    parser.add_argument("--csv", type=Path, help="every spare cell, one line each")
    parser.add_argument("--command", default="", help="command that wrote the table, for its first line")
    args = parser.parse_args()

    try:
        cells, pins, band_bottom = read_def(args.def_file)
    except (OSError, TableError) as error:
        sys.exit(f"spare table: {error}")

    islands = defaultdict(list)
    for name, (master, x, y) in cells.items():
        islands[SPARE.match(name).group(1)].append((name, master, x, y))

    channel_x = sorted({round(sum(c[2] for c in members) / len(members)) for members in islands.values()
                        if sum(c[3] for c in members) / len(members) > band_bottom})
    rows = []
    for island in sorted(islands, key=int):
        members = islands[island]
        x = sum(c[2] for c in members) / len(members)
        y = sum(c[3] for c in members) / len(members)
        region = "strip" if y < band_bottom else f"channel {channel_x.index(round(x))}"
        kinds = defaultdict(int)
        for name, *_ in members:
            kinds[SPARE.match(name).group(2)] += 1
        used = [name for name, *_ in members if taken(name, pins.get(name, {}))]
        rows.append((island, region, x, y, len(members), ", ".join(used) or "none"))

    lines = [f".. Written by '{args.command}' with scripts/spare_table.py from {args.def_file.name}." if args.command
             else ".. Written by scripts/spare_table.py.", ""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Island", "     - Region",
              "     - Centre x (um)", "     - Centre y (um)", "     - Cells", "     - Taken"]
    for island, region, x, y, count, used in rows:
        lines += [f"   * - {island}", f"     - {region}", f"     - {x:.1f}", f"     - {y:.1f}",
                  f"     - {count}", f"     - {used}"]
    args.rst.write_text("\n".join(lines) + "\n")

    if args.csv:
        with args.csv.open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["cell", "island", "master", "x_um", "y_um", "taken_pins"])
            for name in sorted(cells):
                master, x, y = cells[name]
                writer.writerow([name, SPARE.match(name).group(1), master, f"{x:.3f}", f"{y:.3f}",
                                 " ".join(taken(name, pins.get(name, {})))])
    print(f"spare table: {len(cells)} cells in {len(islands)} islands, "
          f"{sum(1 for row in rows if row[5] != 'none')} islands with cells taken")


if __name__ == "__main__":
    main()
