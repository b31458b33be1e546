#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PIN_BLOCK = re.compile(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", re.M | re.S)
SIZE = re.compile(r"^\s*SIZE (\S+) BY (\S+) ;", re.M)


class CompareError(Exception):
    pass


def read_pin_order(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["pin", "edge", "order"]:
        raise CompareError(f"{path}: no pin order table")
    rows = [tuple(line.split()) for line in lines[1:] if line.strip()]
    if not rows or any(len(row) != 6 for row in rows):
        raise CompareError(f"{path}: can't read the pin order")
    return rows


def read_lef_pins(path):
    text = path.read_text()
    size = SIZE.search(text)
    if not size:
        raise CompareError(f"{path}: no SIZE")
    pins = {}
    for name, body in PIN_BLOCK.findall(text):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        pins[name] = (direction and direction.group(1), use and use.group(1), sorted(shapes))
    if not pins:
        raise CompareError(f"{path}: no PIN")
    return size.groups(), pins


def compare(frozen_dir, other_dir, design):
    misses = []
    frozen_order = read_pin_order(frozen_dir / f"{design}.pins")
    other_order = read_pin_order(other_dir / f"{design}.pins")
    if frozen_order != other_order:
        changed = [f"{a[0]} {' '.join(a[1:])} -> {' '.join(b[1:]) if b else 'missing'}"
                   for a, b in zip(frozen_order, other_order + [None] * len(frozen_order)) if a != b]
        misses.append(f"pin order differs in {len(changed)} rows, first: {changed[0] if changed else 'row count'}")
        if len(frozen_order) != len(other_order):
            misses.append(f"pin order has {len(frozen_order)} rows against {len(other_order)}")

    frozen_size, frozen_pins = read_lef_pins(frozen_dir / f"{design}.lef")
    other_size, other_pins = read_lef_pins(other_dir / f"{design}.lef")
    if frozen_size != other_size:
        misses.append(f"LEF size {' by '.join(frozen_size)} against {' by '.join(other_size)}")
    for name in sorted(set(frozen_pins) | set(other_pins)):
        if name not in other_pins or name not in frozen_pins:
            misses.append(f"LEF pin {name} is in one abstract only")
        elif frozen_pins[name] != other_pins[name]:
            misses.append(f"LEF pin {name} differs in direction, use or shapes")
    return len(frozen_order), len(frozen_pins), misses


def signal_order(rows, lef_pins, path):
    order = {}
    for name, edge, position, *_ in rows:
        if lef_pins.get(name, (None, None))[1] in ("POWER", "GROUND"):
            continue
        if name in order:
            raise CompareError(f"{path}: pin {name} is listed twice")
        order[name] = (edge, int(position))
    # the supply pins on an edge take order numbers too, so each signal pin is ranked again
    # among the signal pins of its edge
    ranked = {}
    for edge in sorted({edge for edge, _ in order.values()}):
        names = sorted((name for name in order if order[name][0] == edge), key=lambda name: order[name][1])
        for rank, name in enumerate(names, 1):
            ranked[name] = (edge, rank)
    return ranked


def compare_order(frozen_dir, other_dir, design, base):
    frozen_size, frozen_pins = read_lef_pins(frozen_dir / f"{design}.lef")
    other_size, other_pins = read_lef_pins(other_dir / f"{design}.lef")
    frozen_order = signal_order(read_pin_order(frozen_dir / f"{design}.pins"), frozen_pins, frozen_dir / f"{design}.pins")
    other_order = signal_order(read_pin_order(other_dir / f"{design}.pins"), other_pins, other_dir / f"{design}.pins")
    print(f"INFO LEF size {' by '.join(frozen_size)} um {base}, {' by '.join(other_size)} um at this level")

    misses = [f"pin {name} is in one pin order only" for name in sorted(set(frozen_order) ^ set(other_order))]
    misses += [f"LEF pin {name} is in one abstract only" for name in sorted(set(frozen_pins) ^ set(other_pins))]
    for name in sorted(set(frozen_order) & set(other_order)):
        if frozen_order[name] != other_order[name]:
            misses.append(f"pin {name} is {' '.join(map(str, other_order[name]))} against the {base} {' '.join(map(str, frozen_order[name]))}")
    return len(frozen_order), misses


def main():
    parser = argparse.ArgumentParser(description="Check that a level's pins equal those of the level it keeps them from.")
    parser.add_argument("frozen", type=Path, help="hand-off folder of the level whose pins are kept, the frozen one by default")
    parser.add_argument("other", type=Path, help="hand-off folder of the level to check")
    parser.add_argument("--design", required=True)
    parser.add_argument("--order-only", action="store_true", help="compare only the signal pins' edges and order along each edge")
    parser.add_argument("--base", default="frozen", help="name of the level whose pins are kept, for the messages")
    arguments = parser.parse_args()
    try:
        if arguments.order_only:
            pins, misses = compare_order(arguments.frozen, arguments.other, arguments.design, arguments.base)
        else:
            rows, pins, misses = compare(arguments.frozen, arguments.other, arguments.design)
    except (CompareError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    for miss in misses[:20]:
        print(f"MISS {miss}")
    if misses:
        print(f"FAIL: {len(misses)} differences from the {arguments.base} pins")
        return 1
    if arguments.order_only:
        print(f"PASS: {pins} pins on the {arguments.base} edges in the {arguments.base} order")
    else:
        print(f"PASS: {rows} pin positions and {pins} LEF pins equal the {arguments.base} level's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
