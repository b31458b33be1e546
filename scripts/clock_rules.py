"""Routing rules and layers of the clock nets in a final DEF."""

import argparse
import re
import sys
from collections import Counter

UPPER_LAYERS = ("M4", "M5", "M6", "M7")


def fail(message):
    print(f"clock_rules: {message}", file=sys.stderr)
    sys.exit(1)


def net_statements(text):
    start = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end or end.start() < start.end():
        fail("no NETS section")
    body = text[start.end():end.start()]
    statements = [s.strip() for s in body.split(";\n") if s.strip()]
    if len(statements) != int(start.group(1)):
        fail(f"NETS declares {start.group(1)} nets, {len(statements)} read")
    return statements


def segments(statement):
    """Layer and taper flag of every routed segment."""
    for match in re.finditer(r"\b(?:ROUTED|NEW)\s+(\w+)(\s+TAPER\b)?", statement):
        yield match.group(1), bool(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--level", default="")
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail(str(error))
    clock_nets = 0
    rule_nets = Counter()
    upper_segments = Counter()
    port_layers = None
    for statement in net_statements(text):
        header = re.match(r"-\s+(\S+)", statement)
        if not header:
            fail(f"unreadable net statement: {statement[:60]}")
        name = header.group(1)
        if re.search(rf"\(\s*PIN\s+{re.escape(args.clock_port)}\s*\)", statement):
            port_layers = Counter(layer for layer, _ in segments(statement))
            port_rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
        if "+ USE CLOCK" not in statement:
            continue
        clock_nets += 1
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
        rule_name = rule.group(1) if rule else "default"
        rule_nets[rule_name] += 1
        for layer, taper in segments(statement):
            if layer in UPPER_LAYERS:
                drawn = "default" if taper or not rule else rule_name
                upper_segments[(rule_name, drawn)] += 1
    if clock_nets == 0:
        fail("no clock nets")
    if port_layers is None:
        fail(f"no net on pin {args.clock_port}")

    level = f"{args.level}: " if args.level else ""
    print(f"{level}{clock_nets} clock nets, " +
          ", ".join(f"{count} on rule {name}" for name, count in sorted(rule_nets.items())))
    for (rule_name, drawn), count in sorted(upper_segments.items()):
        print(f"{level}M4-M7 segments of rule {rule_name} drawn at {drawn} width: {count}")
    print(f"{level}net of pin {args.clock_port}: rule {port_rule.group(1) if port_rule else 'default'}, segments " +
          ", ".join(f"{layer} {count}" for layer, count in sorted(port_layers.items())))


if __name__ == "__main__":
    main()
