#!/usr/bin/env python3
import argparse
import math
import sys

COLUMNS = ("setup_ps", "hold_ps")


def read_table(path):
    rows = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split() != ["port", "direction", *COLUMNS]:
        sys.exit(f"{path}: no port slack table")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: can't read '{line}'")
        port, direction, *values = fields
        try:
            slacks = [math.inf if value == "INF" else float(value) for value in values]
        except ValueError:
            sys.exit(f"{path}:{number}: can't read '{line}'")
        rows[port] = (direction, slacks)
    if not rows:
        sys.exit(f"{path}: no ports")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare worst setup and hold slack per port between two timing runs.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference that passes, in ps")
    parser.add_argument("--one-sided", action="store_true",
                        help="pass any candidate slack below the reference, and judge only those above it")
    parser.add_argument("--ports", default="", help="only ports whose names start with one of these comma-separated prefixes")
    arguments = parser.parse_args()

    reference = read_table(arguments.reference)
    candidate = read_table(arguments.candidate)
    prefixes = tuple(prefix for prefix in arguments.ports.split(",") if prefix)
    if prefixes:
        reference = {port: row for port, row in reference.items() if port.startswith(prefixes)}
        candidate = {port: row for port, row in candidate.items() if port.startswith(prefixes)}
        if not reference:
            sys.exit(f"no port of {arguments.reference} starts with {', '.join(prefixes)}")

    misses = []
    if set(reference) != set(candidate):
        only = sorted(set(reference) ^ set(candidate))
        misses.append(f"ports in one table only: {' '.join(only[:10])}")
    largest = {column: (0.0, "") for column in COLUMNS}
    timed = 0
    for port in sorted(set(reference) & set(candidate)):
        direction, expected = reference[port]
        other_direction, found = candidate[port]
        if direction != other_direction:
            misses.append(f"{port}: {direction} against {other_direction}")
        for column, want, got in zip(COLUMNS, expected, found):
            if math.isinf(want) or math.isinf(got):
                if want != got:
                    misses.append(f"{port} {column}: {want} against {got}")
                continue
            timed += 1
            difference = got - want if arguments.one_sided else abs(got - want)
            if abs(got - want) > largest[column][0]:
                largest[column] = (abs(got - want), port)
            if difference > arguments.tolerance:
                misses.append(f"{port} {column}: {want:.3f} against {got:.3f} ps")

    for column, (difference, port) in largest.items():
        print(f"{column}: largest difference {difference:.3f} ps{f' at {port}' if port else ''}")
    side = ", lower candidate slack passes" if arguments.one_sided else ""
    print(f"{len(reference)} ports, {timed} timed slacks, tolerance {arguments.tolerance} ps{side}")
    if not timed:
        misses.append("no port has a timed slack")
    for miss in misses[:20]:
        print(f"MISS {miss}")
    if misses:
        print(f"FAIL: {len(misses)} differences beyond {arguments.tolerance} ps")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
