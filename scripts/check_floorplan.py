#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 0.005  # snapping to sites and rows moves the core by far less
SIZE_TOLERANCE = 0.0015  # um, one database unit and rounding
SOUTH_PIN_SPREAD = 0.9  # share of the core width that the south pins must span
MIN_ROW_PIECE = 10.0  # um of row between halos below which a gap in the SRAM band must be blocked
TOP_SIGNAL_LAYER = 7
BUFFER_MASTERS = re.compile(r"^(BUF|INV|HB)")
REGISTER_MASTERS = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
PLACED_STATUSES = ("PLACED", "FIXED", "FIRM", "COVER")
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ISLAND_SPAN = 4.0  # um each way, against about 3 by 2 um for a legalized island


class DefError(Exception):
    pass


def read_config(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().replace("\\\n", " ").splitlines():
            match = re.match(r"^export\s+(\w+)\s*(\?=|:=|=)\s*(.*?)\s*(?:#.*)?$", line)
            if not match:
                continue
            name, operator, value = match.groups()
            if operator == "?=" and name in settings:
                continue
            # a value built from make variables is kept as unknown, so that a later file still overrides it
            settings[name] = None if "$" in value else value
    return settings


def make_variable(config, name):
    if name not in config:
        raise DefError(f"{name} is not set in the flow configuration")
    if config[name] is None:
        raise DefError(f"{name} is set from make variables, which this check does not expand")
    return config[name]


def make_number(config, name):
    value = make_variable(config, name)
    try:
        return float(value)
    except ValueError:
        raise DefError(f"{name} = {value} in the flow configuration is not a number")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(3))
            if size:
                sizes[match.group(2)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_macro_pins(paths, layer):
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            centers = []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\S+", macro.group(2), re.S | re.M):
                if "USE SIGNAL" not in pin.group(2):
                    continue
                rect = re.search(rf"LAYER\s+{layer}\s*;\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2))
                if rect:
                    centers.append((float(rect.group(2)) + float(rect.group(4))) / 2)
            if centers:
                pins[macro.group(1)] = centers
    return pins


def on_track(value, tracks):
    return any(abs(round((value - start) / step) * step - (value - start)) < 1e-4 for start, step in tracks)


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise DefError(f"no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_components(text, path, scale):
    components = {}
    for entry in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?)?", entry, re.S)
        if not match:
            raise DefError(f"{path}: unread component: {entry[:80]}")
        name, master, status, x, y, orient = match.groups()
        if status in PLACED_STATUSES and x is None:
            raise DefError(f"{path}: component {unescape(name)} is {status} without a location: {entry[:120]}")
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        components[unescape(name)] = {
            "master": master,
            "status": status,
            "x": int(x) / scale if x else None,
            "y": int(y) / scale if y else None,
            "orient": orient,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }
    return components


def read_def_components(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise DefError(f"{path}: no UNITS")
    return read_components(text, path, float(units.group(1)))


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "routed_layers": set(), "tracks": {}}
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, step, layer = match.groups()
        design["tracks"].setdefault((axis, layer), []).append((int(start) / scale, int(step) / scale))

    for line in re.findall(r"^ROW\s.*$", text, re.M):
        match = re.fullmatch(r"ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+F?[NS]\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+\s*;\s*", line)
        if not match:
            raise DefError(f"{path}: unread row: {line[:80]}")
        x, y, count, step = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    if not design["rows"]:
        raise DefError(f"{path}: no rows")

    design["components"] = read_components(text, path, scale)

    for entry in section(text, "PINS"):
        name = re.match(r"-\s+(\S+)", entry).group(1)
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not layer or not placed:
            raise DefError(f"{path}: pin {unescape(name)} has no layer shape or position")
        design["pins"][unescape(name)] = {
            "layer": layer.group(1),
            "shape": [int(value) / scale for value in layer.groups()[1:]],
            "x": int(placed.group(1)) / scale,
            "y": int(placed.group(2)) / scale,
            "orient": placed.group(3),
        }

    for entry in section(text, "NETS"):
        name = unescape(re.match(r"-\s+(\S+)", entry).group(1))
        connections = [(unescape(owner), unescape(pin)) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
                       if not re.match(r"-?\d+$", owner)]
        design["nets"][name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            design["routed_layers"].add(layer)

    if re.search(r"^BLOCKAGES\s", text, re.M):
        for entry in section(text, "BLOCKAGES"):
            if not re.match(r"-\s+PLACEMENT\b", entry):
                continue
            box = re.fullmatch(r"-\s+PLACEMENT\s+(?:\+\s+(SOFT|PARTIAL\s+[\d.]+)\s+)?"
                               r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if not box:
                raise DefError(f"{path}: unread placement blockage: {entry[:80]}")
            # a soft or partial blockage only steers global placement, so its rows stay placeable
            target = "guides" if box.group(1) else "blockages"
            design.setdefault("guides", [])
            design[target].append([int(value) / scale for value in box.groups()[1:]])
    return design


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else None


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if not ok:
            self.misses += 1


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows))


def check_utilization(report, design, sizes, config, specified):
    left, bottom, right, top_row = core_box(design)
    row_height = sizes["asap7sc7p5t"][1]
    top = top_row + row_height
    core_area = (right - left) * (top - bottom)
    cell_area = 0.0
    macro_area = 0.0
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            raise DefError(f"no LEF size for {component['master']}")
        width, height = sizes[component["master"]]
        if component["master"].startswith("fakeram"):
            macro_area += width * height
        elif not component["master"].startswith("TAPCELL"):
            cell_area += width * height
    target = make_number(config, "CORE_UTILIZATION")
    utilization = (cell_area + macro_area) / core_area
    report.check(abs(target - specified) < 1e-9, f"utilization target {target:g} (the specification's {specified:g})")
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"floorplan utilization {100 * utilization:.2f} % = ({cell_area:.1f} + {macro_area:.1f}) / {core_area:.1f} um2, "
                 f"target {100 * target:.1f} % +/- {100 * UTILIZATION_TOLERANCE:.1f}")
    aspect = (right - left) / (top - bottom)
    report.check(abs(aspect - make_number(config, "CORE_ASPECT")) < 0.01,
                 f"core {right - left:.3f} x {top - bottom:.3f} um, aspect {aspect:.3f}")

    frozen_width = make_number(config, "FROZEN_CORE_WIDTH")
    frozen_height = make_number(config, "FROZEN_CORE_HEIGHT")
    report.check(abs(right - left - frozen_width) < SIZE_TOLERANCE and abs(top - bottom - frozen_height) < SIZE_TOLERANCE,
                 f"core {right - left:.3f} x {top - bottom:.3f} um against the configured {frozen_width:.3f} x {frozen_height:.3f} um")
    margin = make_number(config, "CORE_MARGIN")
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    offsets = (left - die_x0, bottom - die_y0, die_x1 - right, die_y1 - top)
    report.check(all(abs(offset - margin) < SIZE_TOLERANCE for offset in offsets),
                 f"die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, the core plus {margin:.3f} um on each side "
                 f"(west {offsets[0]:.3f}, south {offsets[1]:.3f}, east {offsets[2]:.3f}, north {offsets[3]:.3f})")


def sram_macros(design):
    return {name: component for name, component in design["components"].items()
            if component["master"].startswith("fakeram")}


def group_macros(macros, group):
    found = {}
    for name, macro in macros.items():
        match = re.search(rf"u_group{group}[./]u_(list|pool)([01])[./]u_macro$", name)
        if match:
            found[match.group(1) + match.group(2)] = macro
    return found


def band_extent(macros, sizes, core_top):
    if not macros:
        raise DefError("no SRAM macros")
    for name, macro in macros.items():
        if macro["x"] is None or macro["halo"] is None:
            raise DefError(f"SRAM {name} has no location or no halo")
    bottom = min(macro["y"] - macro["halo"][1] for macro in macros.values())
    top = max(macro["y"] + sizes[macro["master"]][1] + macro["halo"][3] for macro in macros.values())
    return bottom, min(top, core_top)


def check_macros(report, design, sizes, macro_pins, config):
    left, bottom, right, top_row = core_box(design)
    site_width, row_height = sizes["asap7sc7p5t"]
    top = top_row + row_height
    halo = float(make_variable(config, "MACRO_HALO"))
    channel = float(make_variable(config, "SRAM_CHANNEL"))
    macros = sram_macros(design)
    report.check(len(macros) == 16, f"{len(macros)} SRAM macros")
    for name, macro in sorted(macros.items()):
        width, height = sizes[macro["master"]]
        misses = []
        if macro["status"] not in ("FIXED", "FIRM"):
            misses.append(f"status {macro['status']}")
        if macro["orient"] not in ("N", "FN"):
            misses.append(f"orientation {macro['orient']}")
        if macro["halo"] is None or min(macro["halo"]) < halo - 1e-6:
            misses.append(f"halo {macro['halo']}")
        if abs(round((macro["x"] - left) / site_width) * site_width - (macro["x"] - left)) > 1e-4:
            misses.append("off the site grid")
        off_track = [center for center in macro_pins.get(macro["master"], [])
                     if not on_track(macro["y"] + center, design["tracks"].get(("Y", "M4"), []))]
        if off_track or macro["master"] not in macro_pins:
            misses.append(f"{len(off_track)} M4 pins off the tracks")
        for row_x0, row_y, row_x1 in design["rows"]:
            if (row_x0 < macro["x"] + width + halo - 1e-6 and row_x1 > macro["x"] - halo + 1e-6 and
                    row_y < macro["y"] + height + halo - 1e-6 and row_y + row_height > macro["y"] - halo + 1e-6):
                misses.append(f"row at y {row_y:.3f} inside the halo")
                break
        orient = {"N": "R0", "FN": "MY"}.get(macro["orient"], macro["orient"])
        report.check(not misses, f"macro {name} at ({macro['x']:.3f}, {macro['y']:.3f}) {orient}" +
                     (": " + ", ".join(misses) if misses else ""))

    # clusters: two columns facing a channel, the upper row flush with the north edge
    for group in range(4):
        found = group_macros(macros, group)
        if len(found) != 4:
            report.check(False, f"group {group} has {len(found)} SRAMs found by name")
            continue
        width, height = sizes[found["list0"]["master"]]
        west = found["pool0"]
        east = found["pool1"]
        gap = east["x"] - (west["x"] + width)
        report.check(west["orient"] == "FN" and east["orient"] == "N" and gap >= channel - 1e-6,
                     f"group {group} channel {gap:.3f} um between a mirrored west and an unmirrored east column")
        report.check(top - (west["y"] + height) < row_height and top - (east["y"] + height) < row_height,
                     f"group {group} pools within one row of the north core edge")

    by_row = {}
    for macro in macros.values():
        by_row.setdefault(round(macro["y"], 3), []).append(macro)
    for row_y, row in sorted(by_row.items()):
        row.sort(key=lambda macro: macro["x"])
        width, height = sizes[row[0]["master"]]
        edges = [(macro["x"], macro["x"] + width) for macro in row]
        gaps = [(edges[i][1], edges[i + 1][0]) for i in range(len(edges) - 1)] + [(edges[-1][1], right)]
        for gap_left, gap_right in gaps:
            if gap_right - gap_left <= 1e-6 or gap_right - gap_left >= 2 * halo + MIN_ROW_PIECE:
                continue
            covered = any(box[0] <= gap_left + 1e-6 and box[2] >= gap_right - 1e-6 and
                          box[1] <= row_y + 1e-6 and box[3] >= row_y + height - 1e-6 for box in design["blockages"])
            report.check(covered, f"gap x {gap_left:.3f} to {gap_right:.3f} at y {row_y:.3f} closed by a placement blockage")


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    for edge, distance in (("west", pin["x"] - x0), ("east", x1 - pin["x"]), ("south", pin["y"] - y0), ("north", y1 - pin["y"])):
        if abs(distance) < 0.5:
            return edge
    return "inside"


def bit_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check_frozen_macros(report, design, frozen):
    def macros(layout):
        return {name: (component["master"], round(component["x"], 3), round(component["y"], 3), component["orient"])
                for name, component in layout["components"].items() if component["master"].startswith("fakeram")}
    placed = macros(design)
    start = macros(frozen)
    report.check(len(start) == 16, f"{len(start)} SRAM macros in the frozen layout")
    for name in sorted(set(placed) | set(start)):
        report.check(placed.get(name) == start.get(name),
                     f"macro {name} at {placed.get(name, 'nowhere')[1:]} as frozen at {start.get(name, 'nowhere')[1:]}")


def check_pins(report, design):
    die = design["die"]
    sides = {"prim_": "west", "list_": "east"}
    misplaced = []
    buses = {}
    for name, pin in design["pins"].items():
        edge = edge_of(pin, die)
        wanted = next((side for prefix, side in sides.items() if name.startswith(prefix)), "south")
        if edge != wanted:
            misplaced.append(f"{name} on {edge}")
        base, bit = bit_of(name)
        if bit is not None:
            buses.setdefault(base, []).append((bit, pin["x"] if edge in ("south", "north") else pin["y"]))
        number = layer_number(pin["layer"])
        if number is None or number > TOP_SIGNAL_LAYER:
            misplaced.append(f"{name} on layer {pin['layer']}")
    report.check(not misplaced, f"{len(design['pins'])} signal pins on their edges" +
                 (": " + ", ".join(misplaced[:10]) if misplaced else ""))
    unordered = []
    for base, bits in sorted(buses.items()):
        positions = [position for bit, position in sorted(bits)]
        steps = [b - a for a, b in zip(positions, positions[1:])]
        if not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            unordered.append(base)
    report.check(not unordered, f"{len(buses)} buses in bit order" + (": " + ", ".join(unordered) if unordered else ""))
    clock = design["pins"].get("clk")
    report.check(clock is not None and edge_of(clock, die) == "south" and clock["x"] - die[0] < 10.0,
                 f"clk at the west end of the south edge ({clock['x']:.3f}, {clock['y']:.3f})" if clock else "clk pin missing")


def check_pin_spans(report, design, sizes):
    left, bottom, right, top_row = core_box(design)
    band_bottom, _ = band_extent(sram_macros(design), sizes, top_row + sizes["asap7sc7p5t"][1])
    edges = {"west": [], "east": [], "south": []}
    for name, pin in design["pins"].items():
        edge = edge_of(pin, design["die"])
        if edge not in edges:
            continue
        if pin["orient"] != "N":
            raise DefError(f"pin {name} is placed {pin['orient']}, and only upright pin shapes are read")
        if edge == "south":
            edges[edge].append((pin["x"], pin["x"] + pin["shape"][0], pin["x"] + pin["shape"][2], name))
        else:
            edges[edge].append((pin["y"], pin["y"] + pin["shape"][1], pin["y"] + pin["shape"][3], name))

    for edge, pins in edges.items():
        pins.sort()
        if not pins:
            report.check(False, f"{edge}: no pins")
            continue
        first = pins[0][0]
        last = pins[-1][0]
        pitch = (last - first) / (len(pins) - 1) if len(pins) > 1 else 0.0
        measured = f"{edge}: {len(pins)} pins from {first:.3f} to {last:.3f} um, pitch {pitch:.3f} um"
        if edge == "south":
            spread = (last - first) / (right - left)
            report.check(spread >= SOUTH_PIN_SPREAD,
                         f"{measured}, {100 * spread:.1f} % of the core width (at least {100 * SOUTH_PIN_SPREAD:.0f} %)")
            report.check(pins[0][3] == "clk", "south: the westmost pin is clk" if pins[0][3] == "clk" else
                         f"south: the westmost pin is {pins[0][3]}, not clk")
            continue
        outside = [f"{name} {low:.3f} to {high:.3f}" for position, low, high, name in pins
                   if low < bottom - 1e-6 or high > band_bottom + 1e-6]
        report.check(not outside, f"{measured}, between the core's south edge at {bottom:.3f} um and the band bottom at {band_bottom:.3f} um" +
                     (": " + ", ".join(outside[:5]) + (f" and {len(outside) - 5} more" if len(outside) > 5 else "") if outside else ""))


def clip(box, region):
    x0, y0 = max(box[0], region[0]), max(box[1], region[1])
    x1, y1 = min(box[2], region[2]), min(box[3], region[3])
    return (x0, y0, x1, y1) if x1 > x0 and y1 > y0 else None


def union_area(boxes):
    area = 0.0
    levels = sorted({y for box in boxes for y in (box[1], box[3])})
    for low, high in zip(levels, levels[1:]):
        spans = sorted((box[0], box[2]) for box in boxes if box[1] <= low and box[3] >= high)
        covered = 0.0
        reach = None
        for x0, x1 in spans:
            if reach is None or x0 > reach:
                covered += x1 - x0
                reach = x1
            elif x1 > reach:
                covered += x1 - reach
                reach = x1
        area += covered * (high - low)
    return area


def logic_regions(design, sizes):
    # the strip below the band, then one channel per group between its columns' halos
    row_height = sizes["asap7sc7p5t"][1]
    left, bottom, right, top_row = core_box(design)
    macros = sram_macros(design)
    band_bottom, band_top = band_extent(macros, sizes, top_row + row_height)
    regions = [("strip below the band", (left, bottom, right, band_bottom))]
    for group in range(4):
        found = group_macros(macros, group)
        if len(found) != 4:
            raise DefError(f"group {group} has {len(found)} SRAMs found by name")
        west = max(macro["x"] + sizes[macro["master"]][0] + macro["halo"][2] for macro in (found["list0"], found["pool0"]))
        east = min(macro["x"] - macro["halo"][0] for macro in (found["list1"], found["pool1"]))
        if east <= west:
            raise DefError(f"group {group} has no channel between its columns' halos")
        regions.append((f"group {group} channel", (west, band_bottom, east, band_top)))
    return regions


def cell_box(component, sizes):
    if component["master"] not in sizes:
        raise DefError(f"no LEF size for {component['master']}")
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def read_mix(config):
    mix = {}
    for entry in make_variable(config, "SPARE_MIX").split():
        master, _, count = entry.partition(":")
        if not count.isdigit():
            raise DefError(f"SPARE_MIX entry {entry} is not MASTER:COUNT")
        mix[master] = mix.get(master, 0) + int(count)
    return mix


def spare_islands(components):
    islands = {}
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if match:
            islands.setdefault(match.group(1), {})[name] = component
    return islands


def mix_misses(cells, mix):
    found = {}
    for component in cells.values():
        found[component["master"]] = found.get(component["master"], 0) + 1
    misses = [f"{master} {found.get(master, 0)} of {count}" for master, count in mix.items() if found.get(master, 0) != count]
    misses += [f"{master} {count} not in the mix" for master, count in found.items() if master not in mix]
    return misses


def configured_islands(config, regions):
    columns = int(make_number(config, "SPARE_STRIP_COLUMNS"))
    rows = int(make_number(config, "SPARE_STRIP_ROWS"))
    per_channel = int(make_number(config, "SPARE_CHANNEL_ISLANDS"))
    channels = len(regions) - 1
    return columns * rows + channels * per_channel, f"{columns} x {rows} in the strip and {per_channel} in each of {channels} channels"


def check_spares(report, design, sizes, config, expected):
    mix = read_mix(config)
    limit = make_number(config, "SPARE_DISTANCE_MAX")
    islands = spare_islands(design["components"])
    regions = logic_regions(design, sizes)
    grid, layout = configured_islands(config, regions)
    report.check(len(islands) == expected == grid,
                 f"{len(islands)} spare islands (the specification's {expected}; the settings give {grid}, {layout})")

    boxes = {}
    for island, cells in sorted(islands.items()):
        misses = mix_misses(cells, mix)
        unplaced = [name for name, component in cells.items() if component["status"] not in PLACED_STATUSES]
        if unplaced:
            report.check(False, f"island {island}: {len(unplaced)} cells not placed, such as {unplaced[0]}")
            continue
        loose = sorted(f"{name} {component['status']}" for name, component in cells.items() if component["status"] != "FIXED")
        if loose:
            misses.append(f"{len(loose)} cells not FIXED ({', '.join(loose[:3])}{', ...' if len(loose) > 3 else ''})")
        corners = [cell_box(component, sizes) for component in cells.values()]
        box = (min(c[0] for c in corners), min(c[1] for c in corners), max(c[2] for c in corners), max(c[3] for c in corners))
        if box[2] - box[0] > ISLAND_SPAN or box[3] - box[1] > ISLAND_SPAN:
            misses.append(f"spread over {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um, more than {ISLAND_SPAN:g} um")
        boxes[island] = box
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        region = next((name for name, area in regions if area[0] <= x < area[2] and area[1] <= y < area[3]), "outside the regions")
        report.check(not misses, f"island {island} in the {region} at ({x:.3f}, {y:.3f}): {len(cells)} cells, "
                     f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um" + (": " + ", ".join(misses) if misses else ""))
    if not boxes:
        raise DefError("no spare island is placed")

    # every standard cell's centre to the nearest edge of an island
    farthest = (0.0, None, None)
    for name, component in design["components"].items():
        if component["master"].startswith("fakeram") or PHYSICAL_MASTERS.match(component["master"]) or SPARE_NAME.match(name):
            continue
        if component["status"] not in PLACED_STATUSES:
            raise DefError(f"component {name} is not placed")
        x0, y0, x1, y1 = cell_box(component, sizes)
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        distance, island = min((max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3]), island)
                               for island, box in boxes.items())
        if distance > farthest[0]:
            farthest = (distance, name, island)
    distance, name, island = farthest
    report.check(distance <= limit, f"largest distance from a standard cell to an island {distance:.3f} um "
                 f"({name} to island {island}), at most {limit:g} um")


def check_final_spares(report, placed, final, config, expected):
    mix = read_mix(config)
    start = spare_islands(placed)
    islands = spare_islands(final)
    missing = sorted(set(start) - set(islands))
    report.check(len(islands) == expected and not missing,
                 f"{len(islands)} spare islands in the final layout, {expected} expected" +
                 (": missing " + ", ".join(missing) if missing else ""))
    total = 0
    for island, cells in sorted(islands.items()):
        misses = mix_misses(cells, mix)
        for name, component in cells.items():
            before = start.get(island, {}).get(name)
            where = (component["status"], component["x"], component["y"], component["orient"])
            if before is None:
                misses.append(f"{name} is not in the placed layout")
            elif where != (before["status"], before["x"], before["y"], before["orient"]):
                misses.append(f"{name} {where[0]} at ({where[1]}, {where[2]}) {where[3]}, "
                              f"placed {before['status']} at ({before['x']}, {before['y']}) {before['orient']}")
        misses += [f"{name} lost" for name in sorted(set(start.get(island, {})) - set(cells))]
        total += len(cells)
        if misses:
            report.check(False, f"final island {island}: " + ", ".join(misses[:6]) +
                         (f" and {len(misses) - 6} more" if len(misses) > 6 else ""))
    complete = sum(1 for cells in islands.values() if not mix_misses(cells, mix))
    report.check(complete == expected == len(islands),
                 f"{complete} final islands hold the whole mix of {sum(mix.values())} cells, {total} spare cells in all")


def check_regions(report, design, sizes, config):
    strip_max = make_number(config, "DENSITY_STRIP_MAX")
    channel_min = make_number(config, "DENSITY_CHANNEL_MIN")
    channel_max = make_number(config, "DENSITY_CHANNEL_MAX")

    row_height = sizes["asap7sc7p5t"][1]
    regions = [(name, box, None if index == 0 else channel_min, strip_max if index == 0 else channel_max)
               for index, (name, box) in enumerate(logic_regions(design, sizes))]

    free = []
    for name, region, low, high in regions:
        area = 0.0
        for row_x0, row_y, row_x1 in design["rows"]:
            piece = clip((row_x0, row_y, row_x1, row_y + row_height), region)
            if piece:
                blocked = [box for box in (clip(blockage, piece) for blockage in design["blockages"]) if box]
                area += (piece[2] - piece[0]) * (piece[3] - piece[1]) - union_area(blocked)
        if area <= 0:
            raise DefError(f"{name} has no free rows")
        free.append(area)

    # cells by centre, at their global placement coordinates
    used = [0.0] * len(regions)
    outside = [0, 0.0]
    centred = {}
    for name, component in design["components"].items():
        if component["master"].startswith("fakeram"):
            continue
        if component["status"] not in PLACED_STATUSES:
            raise DefError(f"component {name} is not placed in the global placement")
        if component["master"] not in sizes:
            raise DefError(f"no LEF size for {component['master']}")
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = component["x"] + width / 2
        y = component["y"] + height / 2
        index = next((index for index, (_, box, _, _) in enumerate(regions)
                      if box[0] <= x < box[2] and box[1] <= y < box[3]), None)
        centred[name] = index
        if index is None:
            outside[0] += 1
            outside[1] += width * height
        else:
            used[index] += width * height

    for (name, box, low, high), area, cells in zip(regions, free, used):
        density = cells / area
        limits = f"at most {100 * high:.0f} %" if low is None else f"{100 * low:.0f} % to {100 * high:.0f} %"
        report.check((low is None or density >= low) and density <= high,
                     f"{name} x {box[0]:.3f} to {box[2]:.3f}, y {box[1]:.3f} to {box[3]:.3f} um: "
                     f"density {100 * density:.1f} % = {cells:.1f} / {area:.1f} um2, {limits}")
    print(f"INFO {outside[0]} cells ({outside[1]:.1f} um2) centred outside the strip and the channels")

    # SRAM-side registers of each group
    for group in range(4):
        pattern = re.compile(rf"^u_group{group}[./]u_(split_engine|list[01]|pool[01])[./]")
        count = [0, 0]
        area = [0.0, 0.0]
        for name, component in design["components"].items():
            if not pattern.match(name) or not REGISTER_MASTERS.match(component["master"]):
                continue
            inside = centred[name] == group + 1
            width, height = sizes[component["master"]]
            count[inside] += 1
            area[inside] += width * height
        total = sum(count)
        share = area[1] / sum(area) if total else 0.0
        print(f"INFO group {group} SRAM-side registers in its own channel: {count[1]} of {total}, "
              f"{100 * share:.1f} % of their {sum(area):.1f} um2")


def check_chains(report, design, config):
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            loads.setdefault(net, []).append((owner, pin))
            drivers[(owner, pin)] = net
    components = design["components"]
    output_pin = {"SDFH": "QN", "DLL": "Q", "BUF": "Y", "INV": "Y", "HB": "Y"}

    def output_net(name):
        master = components[name]["master"]
        pin = next(pin for prefix, pin in output_pin.items() if master.startswith(prefix))
        return drivers.get((name, pin))

    def next_stage(net, chain):
        # follow buffers and inverters that repair put on the scan path
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for owner, pin in loads.get(current, []):
                if owner == "PIN" and pin == f"scan_out[{chain}]":
                    found.append(("out", None))
                elif owner in components:
                    master = components[owner]["master"]
                    if master.startswith("SDFH") and pin == "SI":
                        found.append(("flop", owner))
                    elif master.startswith("DLL") and owner.startswith("scan_lockup"):
                        found.append(("latch", owner))
                    elif BUFFER_MASTERS.match(master) and pin == "A":
                        stack.append(output_net(owner))
        return found

    chain_count = int(make_variable(config, "SCAN_CHAINS"))
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    chained = set()
    for chain in range(chain_count):
        net = drivers.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        problem = None
        while problem is None:
            stages = next_stage(net, chain)
            if len(stages) != 1:
                problem = f"{len(stages)} scan loads after {flops[-1] if flops else 'scan_in'}"
                break
            kind, name = stages[0]
            if kind == "out":
                break
            if name in chained:
                problem = f"{name} met twice"
                break
            if kind == "flop":
                flops.append(name)
            chained.add(name)
            net = output_net(name)
        report.check(problem is None and flops, f"chain {chain}: scan_in[{chain}] to scan_out[{chain}] through {len(flops)} flops" +
                     (f": {problem}" if problem else ""))
    missing = scan_flops - chained
    report.check(not missing, f"{len(scan_flops)} scan flops, {len(missing)} outside the chains" +
                 (": " + ", ".join(sorted(missing)[:5]) if missing else ""))
    plain = [name for name, component in components.items() if re.match(r"^DFFHQN", component["master"])]
    report.check(not plain, f"{len(plain)} flops without scan left" + (": " + ", ".join(plain[:5]) if plain else ""))


def check_layers(report, design, config):
    for name in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        top = layer_number(make_variable(config, name).split("-")[-1])
        report.check(top is not None and top <= TOP_SIGNAL_LAYER, f"{name} {config[name]} end at M{TOP_SIGNAL_LAYER} or below")
    high = sorted(layer for layer in design["routed_layers"] if (layer_number(layer) or 0) > TOP_SIGNAL_LAYER)
    report.check(not high, f"signal wiring on {', '.join(sorted(design['routed_layers'])) or 'no layer yet'}")


def main():
    parser = argparse.ArgumentParser(description="Hold the floorplan and placed DEFs to the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement or later")
    parser.add_argument("--config", nargs="+", default=["flow/config.mk"], help="flow settings, later files override earlier ones")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--frozen", help="final DEF of the frozen layout, whose macro placement an ECO keeps")
    parser.add_argument("--global-placed", help="DEF written after global placement, for the region densities")
    parser.add_argument("--utilization-target", type=float, default=0.54, help="the specification's utilization at the floorplan")
    parser.add_argument("--spare-islands", type=int, help="the specification's count of spare-cell islands, held at placement")
    parser.add_argument("--spares-final", help="final DEF in which the spare islands are counted again")
    args = parser.parse_args()
    report = Report()
    try:
        config = read_config(args.config)
        sizes = read_lef_sizes(args.lef)
        if "asap7sc7p5t" not in sizes:
            raise DefError("no asap7sc7p5t site in the LEFs")
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        check_utilization(report, floorplan, sizes, config, args.utilization_target)
        check_macros(report, placed, sizes, read_macro_pins(args.lef, "M4"), config)
        if args.frozen:
            check_frozen_macros(report, placed, read_def(args.frozen))
        check_pins(report, placed)
        if "PIN_EDGE_CLEARANCE" in config:
            check_pin_spans(report, placed, sizes)
        check_chains(report, placed, config)
        check_layers(report, placed, config)
        if args.global_placed:
            check_regions(report, read_def(args.global_placed), sizes, config)
        if args.spare_islands is not None:
            check_spares(report, placed, sizes, config, args.spare_islands)
        if args.spares_final:
            expected = args.spare_islands
            if expected is None:
                expected, layout = configured_islands(config, logic_regions(placed, sizes))
                print(f"INFO {expected} spare islands expected from the settings, {layout}")
            check_final_spares(report, placed["components"], read_def_components(args.spares_final), config, expected)
    except (OSError, DefError, KeyError, ValueError) as error:
        print(f"FAIL the check could not run: {error}")
        return 1
    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
