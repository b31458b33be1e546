#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SECTION = re.compile(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|REGIONS|GROUPS|"
                     r"SCANCHAINS|FILLS|PROPERTYDEFINITIONS|STYLES) (\d+) ;$")
POINT = r"\( (-?\d+|\*) (-?\d+|\*)(?: (\d+))? \)"
WIRE = re.compile(r"^(?:\+ ROUTED|NEW) (\S+)( TAPER)? " + POINT + r"(?: (.*?))?\s*(;)?$")
SECOND_POINT = re.compile(r"^" + POINT + r"(?: (\S+))?$")
PATCH = re.compile(r"^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$")
VIA_NAME = re.compile(r"^[A-Za-z_][\w.]*$")
HEADER_OPTION = re.compile(r"\+ (USE \w+|NONDEFAULTRULE \S+|SOURCE \w+|WEIGHT \d+)")


class DefError(Exception):
    pass


# DEF SECTIONS
# A DEF is kept as its lines, with the first and last line of each counted section, so that the
# parts that are not changed are written back byte for byte.
class Def:
    def __init__(self, path):
        self.path = Path(path)
        self.lines = self.path.read_text().split("\n")
        self.sections = {}
        current = None
        for number, line in enumerate(self.lines):
            match = SECTION.match(line)
            if match and current is None:
                current = match.group(1)
                start = number
            elif current and line == f"END {current}":
                self.sections[current] = (start, number)
                current = None
        if current:
            raise DefError(f"{self.path}: section {current} has no end")
        units = [line for line in self.lines if line.startswith("UNITS DISTANCE MICRONS ")]
        if len(units) != 1:
            raise DefError(f"{self.path}: no UNITS line")
        self.units = int(units[0].split()[3])

    def body(self, name):
        if name not in self.sections:
            raise DefError(f"{self.path}: no {name} section")
        start, end = self.sections[name]
        return self.lines[start + 1:end]

    def entries(self, name):
        entries = []
        for line in self.body(name):
            if line.lstrip().startswith("- "):
                entries.append([line])
            elif entries and not entries[-1][-1].rstrip().endswith(";"):
                entries[-1].append(line)
            else:
                raise DefError(f"{self.path}: {name}: line outside an entry: {line.strip()[:80]}")
        if entries and not entries[-1][-1].rstrip().endswith(";"):
            raise DefError(f"{self.path}: {name}: last entry has no end")
        return entries

    def nets(self):
        nets = {}
        for entry in self.entries("NETS"):
            net = Net(entry, self.path)
            if net.name in nets:
                raise DefError(f"{self.path}: net {net.name} appears twice")
            nets[net.name] = net
        return nets


class Net:
    def __init__(self, lines, path):
        self.lines = lines
        self.name = lines[0].split()[1]
        wiring = [number for number, line in enumerate(lines) if line.lstrip().startswith("+ ROUTED")]
        for line in lines:
            stripped = line.strip()
            if stripped.startswith(("+ FIXED", "+ COVER", "+ SHIELD", "+ NOSHIELD", "+ VPIN", "+ SUBNET")):
                raise DefError(f"{path}: net {self.name}: unsupported wiring: {stripped[:80]}")
        split = wiring[0] if wiring else len(lines)
        self.header = lines[:split]
        self.wiring = lines[split:]
        text = " ".join(line.strip() for line in self.header)
        if not self.wiring:
            text = text.rstrip(";").rstrip()
        options = HEADER_OPTION.findall(text)
        rest = HEADER_OPTION.sub("", text)
        rest = rest[len(f"- {self.name}"):].strip()
        self.connections = re.findall(r"\( (\S+) (\S+) \)", rest)
        if re.sub(r"\( \S+ \S+ \)", "", rest).strip():
            raise DefError(f"{path}: net {self.name}: can't read the header: {text[:120]}")
        self.options = options
        self.rule = next((option.split()[1] for option in options if option.startswith("NONDEFAULTRULE")), None)
        self.use = next((option for option in options if option.startswith("USE")), None)


# WIRE WIDTHS
def lef_widths(paths, units):
    widths = {}
    for path in paths:
        layer = None
        routing = False
        for line in Path(path).read_text().splitlines():
            words = line.split("#")[0].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer, routing = words[1], False
            elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
                layer = None
            elif layer and words == ["TYPE", "ROUTING", ";"]:
                routing = True
            elif layer and routing and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";":
                widths.setdefault(layer, round(float(words[1]) * units))
    if not widths:
        raise DefError("no routing layer widths in the LEF files")
    return widths


def rule_widths(design):
    rules = {}
    if "NONDEFAULTRULES" not in design.sections:
        return rules
    name = None
    for line in design.body("NONDEFAULTRULES"):
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif words[:2] == ["+", "LAYER"] and name:
            if words[3] != "WIDTH":
                raise DefError(f"{design.path}: rule {name}: can't read {line.strip()}")
            rules[name][words[2]] = int(words[4])
        elif words and words != [";"] and not words[:1] == ["+"]:
            raise DefError(f"{design.path}: can't read the rule line {line.strip()}")
    return rules


# HELD NETS
# Each wire becomes a special path of the width that the rule gives it, with its ends extended
# explicitly, since special wiring has no default extension. Patches become rectangles.
def special_entry(net, widths, rules, path):
    if net.rule and net.rule not in rules:
        raise DefError(f"{path}: net {net.name}: no rule {net.rule}")
    connections = " ".join(f"( {instance} {pin} )" for instance, pin in net.connections)
    head = f"    - {net.name} {connections}".rstrip()
    if net.use:
        head += f" + {net.use}"
    paths = []
    rectangles = []
    for line in net.wiring:
        match = WIRE.match(line.strip())
        if not match:
            raise DefError(f"{path}: net {net.name}: can't read {line.strip()[:100]}")
        layer, taper, x1, y1, extension1, rest, _ = match.groups()
        if layer not in widths:
            raise DefError(f"{path}: net {net.name}: no width for layer {layer}")
        width = widths[layer]
        if net.rule and not taper:
            if layer not in rules[net.rule]:
                raise DefError(f"{path}: net {net.name}: rule {net.rule} has no layer {layer}")
            width = rules[net.rule][layer]
        if width % 2:
            raise DefError(f"{path}: net {net.name}: odd width {width} on {layer}")
        if x1 == "*" or y1 == "*":
            raise DefError(f"{path}: net {net.name}: first point repeats a coordinate: {line.strip()}")
        x, y = int(x1), int(y1)
        rest = (rest or "").strip()
        if VIA_NAME.match(rest):
            paths.append(f"{layer} 0 ( {x} {y} ) {rest}")
            continue
        patch = PATCH.match(rest)
        if patch:
            left, bottom, right, top = (int(value) for value in patch.groups())
            rectangles.append(f"+ RECT {layer} ( {x + left} {y + bottom} ) ( {x + right} {y + top} )")
            continue
        second = SECOND_POINT.match(rest)
        if not second:
            raise DefError(f"{path}: net {net.name}: can't read {line.strip()[:100]}")
        x2, y2, extension2, via = second.groups()
        x2 = x if x2 == "*" else int(x2)
        y2 = y if y2 == "*" else int(y2)
        start = int(extension1) if extension1 else width // 2
        end = int(extension2) if extension2 else width // 2
        if (x, y) == (x2, y2):
            rectangles.append(f"+ RECT {layer} ( {x - start} {y - width // 2} ) ( {x + end} {y + width // 2} )")
        elif x != x2 and y != y2:
            raise DefError(f"{path}: net {net.name}: diagonal wire {line.strip()}")
        else:
            paths.append(f"{layer} {width} ( {x} {y} {start} ) ( {x2} {y2} {end} )")
        if via:
            if not VIA_NAME.match(via):
                raise DefError(f"{path}: net {net.name}: can't read {line.strip()[:100]}")
            paths.append(f"{layer} 0 ( {x2} {y2} ) {via}")
    lines = [head]
    for number, item in enumerate(paths):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + item)
    lines.extend(f"      {rectangle}" for rectangle in rectangles)
    lines[-1] += " ;"
    return lines


def read_names(path):
    names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if not names:
        raise DefError(f"{path}: no net names")
    if len(set(names)) != len(names):
        raise DefError(f"{path}: a net is listed twice")
    return names


def replace_sections(design, replacements):
    lines = list(design.lines)
    for name in sorted(replacements, key=lambda name: -design.sections[name][0]):
        start, end = design.sections[name]
        entries = replacements[name]
        count = sum(1 for line in entries if line.lstrip().startswith("- "))
        lines[start:end] = [f"{name} {count} ;"] + entries
    return lines


def hold(arguments):
    design = Def(arguments.design)
    changed = read_names(arguments.changed)
    nets = design.nets()
    missing = [name for name in changed if name not in nets]
    if missing:
        raise DefError(f"{design.path}: changed nets not in the DEF: {' '.join(missing[:5])}")
    for name in changed:
        if nets[name].wiring:
            raise DefError(f"{design.path}: changed net {name} still has wiring")
    widths = lef_widths(arguments.lef, design.units)
    rules = rule_widths(design)
    held = []
    for name, net in nets.items():
        if name not in changed:
            held.extend(special_entry(net, widths, rules, design.path))
    routed = [line for name in changed for line in nets[name].lines]
    lines = replace_sections(design, {"SPECIALNETS": design.body("SPECIALNETS") + held, "NETS": routed})
    Path(arguments.output).write_text("\n".join(lines))
    print(f"held {len(nets) - len(changed)} nets as special wiring, left {len(changed)} to route")


# SPLICE
# The patched DEF keeps its own header lines for each changed net and takes only the wiring of
# the route. Connections must agree, and a net of two or more pins must come back routed.
def splice(arguments):
    design = Def(arguments.design)
    routed = Def(arguments.routed).nets()
    changed = read_names(arguments.changed)
    nets = design.nets()
    spliced = []
    rerouted = 0
    for entry in design.entries("NETS"):
        net = Net(entry, design.path)
        if net.name not in changed:
            spliced.extend(entry)
            continue
        if net.wiring:
            raise DefError(f"{design.path}: changed net {net.name} still has wiring")
        if net.name not in routed:
            raise DefError(f"{arguments.routed}: no net {net.name}")
        route = routed[net.name]
        if sorted(route.connections) != sorted(net.connections):
            raise DefError(f"net {net.name}: the route's connections differ from the patched DEF's")
        if len(net.connections) > 1 and not route.wiring:
            raise DefError(f"net {net.name}: {len(net.connections)} pins and no wiring in the route")
        if route.wiring:
            rerouted += 1
            header = list(net.header)
            header[-1] = header[-1].rstrip().rstrip(";").rstrip()
            spliced.extend(header + route.wiring)
        else:
            spliced.extend(entry)
    missing = [name for name in changed if name not in nets]
    if missing:
        raise DefError(f"{design.path}: changed nets not in the DEF: {' '.join(missing[:5])}")
    Path(arguments.output).write_text("\n".join(replace_sections(design, {"NETS": spliced})))
    print(f"spliced the wiring of {rerouted} of {len(changed)} changed nets")


# COMPARE
# Everything but the changed nets must come back byte for byte: cells, pins, blockages, supply
# wiring and the wiring of every other net.
def compare(arguments):
    start = Def(arguments.start)
    final = Def(arguments.final)
    changed = set(read_names(arguments.changed))
    faults = []
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
        if (name in start.sections) != (name in final.sections):
            faults.append(f"section {name} is in one DEF only")
        elif name in start.sections and start.body(name) != final.body(name):
            differ = next((a, b) for a, b in zip(start.body(name) + [""], final.body(name) + [""]) if a != b)
            faults.append(f"{name} differs: {differ[0].strip()[:90]} | {differ[1].strip()[:90]}")
    start_nets = start.nets()
    final_nets = final.nets()
    for name in sorted((set(start_nets) ^ set(final_nets)) - changed):
        faults.append(f"net {name} is in one DEF only")
    same = 0
    for name, net in start_nets.items():
        if name in changed or name not in final_nets:
            continue
        if net.lines != final_nets[name].lines:
            faults.append(f"net {name} differs")
        else:
            same += 1
    print(f"{same} nets identical, {len(changed)} changed nets left out, {len(faults)} differences")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        raise DefError(f"{final.path} differs from {start.path} outside the changed nets")


def main():
    parser = argparse.ArgumentParser(description="Hold, splice and compare the nets of a metal-only change in DEF.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="write every net but the changed ones as special wiring")
    command.add_argument("design")
    command.add_argument("changed")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=hold)
    command = commands.add_parser("splice", help="put the routed wiring of the changed nets into the patched DEF")
    command.add_argument("design")
    command.add_argument("routed")
    command.add_argument("changed")
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=splice)
    command = commands.add_parser("compare", help="fail where anything but the changed nets differs")
    command.add_argument("start")
    command.add_argument("final")
    command.add_argument("changed")
    command.set_defaults(run=compare)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (DefError, OSError, ValueError) as error:
        print(f"def_splice: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
