#!/usr/bin/env python3
# Hand-off check

import argparse
import csv
import math
import os
import re
import shlex
import shutil
import struct
import subprocess
import sys
import tempfile

import klayout.db as db

CORNERS = {
    "slow": {"conditions": "slow_1p08V_125C", "voltage": 1.08, "temperature": 125.0, "capacitance": 1.12},
    "fast": {"conditions": "fast_1p32V_m40C", "voltage": 1.32, "temperature": -40.0, "capacitance": 0.88},
}
CLOCKS = ["core_clk", "fabric_clk"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Clock periods of each mode, and the clock of each scan chain
MODES = {
    "func": {"core_clk": 6.667, "fabric_clk": 15.0},
    "shift": {"core_clk": 40.0, "fabric_clk": 40.0},
}
SCAN_CLOCKS = {chain: "fabric_clk" if chain == 7 else "core_clk" for chain in range(8)}
RESETS = ["core_rst_n", "fabric_rst_n"]

REPOSITORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CHECK_SDC = os.path.join(REPOSITORY, "flow", "check_sdc.tcl")
TIMER_LIMIT_S = 900

# Rows inside the core margins of each level, from the specification's floorplans
CORE_ROWS = {"wetland_demux": 366, "wetland_demux_rect": 274}


class Failure(Exception):
    pass


def views(level):
    return [f"{level}.gds", f"{level}.lef", f"{level}.v",
            *(f"{level}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS),
            *(f"{level}_{corner}.spef" for corner in CORNERS), *(f"{level}_{mode}.sdc" for mode in MODES),
            "edge_pins.csv"]


def read(folder, name):
    with open(os.path.join(folder, name), errors="replace") as handle:
        return handle.read()


def bits(name, width):
    if not width:
        return [name]
    high, low = (int(value) for value in width)
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Netlist ports
def netlist_ports(text, cell):
    module = re.search(rf"^module {cell}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Failure(f"netlist: no module {cell}")
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for direction, high, low, names in re.findall(pattern, module.group(1), re.M):
        for name in names.split(","):
            for bit in bits(name.strip(), (high, low) if high else None):
                ports[bit] = direction
    return ports


# LEF macro and its pin blocks
def lef_macro(text, cell):
    macro = re.search(rf"^MACRO {cell}\b(.*?)^END {cell}\b", text, re.M | re.S)
    if not macro:
        raise Failure(f"lef: no macro {cell}")
    return macro.group(1)


def lef_pin_blocks(macro):
    return re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s", macro, re.M | re.S)


# LEF pins
def lef_pins(text, cell):
    macro = lef_macro(text, cell)
    pins = {}
    layers = {}
    for name, body in lef_pin_blocks(macro):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        pins[name] = (direction.group(1).lower() if direction else "", use.group(1) if use else "SIGNAL")
        layers[name] = set(re.findall(r"LAYER (\S+) ;", body))
    if not re.search(r"^\s*SIZE [\d.]+ BY [\d.]+ ;", macro, re.M):
        raise Failure("lef: the macro has no size")
    if not re.search(r"^\s*OBS\b", macro, re.M):
        raise Failure("lef: the macro has no obstructions")
    return pins, layers


# Liberty groups
def liberty_groups(text):
    """Return the groups of a Liberty text as (kind, argument, body, children) trees."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|([^;{}]*;))', re.S)
    root = ("root", "", [], [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise Failure(f"liberty: cannot read near '{text[position:position + 40].strip()}'")
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), [], [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            if len(stack) == 1:
                raise Failure("liberty: unbalanced braces")
            stack.pop()
        else:
            stack[-1][2].append(match.group(4).strip())
    if len(stack) != 1:
        raise Failure("liberty: unbalanced braces")
    return root


def attribute(group, name):
    for line in group[2]:
        match = re.match(rf"{name}\s*:\s*\"?([^;\"]*)\"?\s*;", line)
        if match:
            return match.group(1).strip()
    return None


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def table_values(group):
    """Every number of a timing group's delay tables."""
    values = []
    for table in group[3]:
        if table[0] in ("cell_rise", "cell_fall"):
            for line in table[2]:
                if line.startswith("values"):
                    values += numbers(line.split("(", 1)[1])
    return values


def arcs_of(group):
    return {(attribute(timing, "related_pin"), attribute(timing, "timing_type"))
            for timing in children(group, "timing")}


def constraint_at(templates, timing, slew):
    """The larger of a constraint arc's rise and fall tables where both transitions are nearest slew."""
    found = []
    for table in timing[3]:
        if table[0] not in ("rise_constraint", "fall_constraint"):
            continue
        indices = {}
        for source in (templates.get(table[1], ("", "", [], [])), table):
            for line in source[2]:
                for name in ("index_1", "index_2"):
                    if line.startswith(name):
                        indices[name] = numbers(line.split("(", 1)[1])
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', " ".join(
            line for line in table[2] if line.startswith("values")))]
        if not rows or set(indices) != {"index_1", "index_2"}:
            raise Failure(f"liberty: a {table[0]} table without its indices")
        row = min(range(len(indices["index_1"])), key=lambda index: abs(indices["index_1"][index] - slew))
        column = min(range(len(indices["index_2"])), key=lambda index: abs(indices["index_2"][index] - slew))
        found.append(rows[row][column] if len(rows) > 1 else rows[0][column])
    if not found:
        raise Failure("liberty: a constraint arc without tables")
    return max(found)


def check_liberty(text, mode, corner, ports, cell, level):
    facts = CORNERS[corner]
    what = f"{mode} {corner} liberty"
    library = children(liberty_groups(text), "library")
    if len(library) != 1:
        raise Failure(f"{what}: {len(library)} library groups")
    library = library[0]
    if library[1] != f"{level}_{mode}_{corner}":
        raise Failure(f"{what}: library {library[1]}, not {level}_{mode}_{corner}")

    # Operating conditions
    conditions = children(library, "operating_conditions")
    if not conditions or conditions[0][1] != facts["conditions"]:
        found = conditions[0][1] if conditions else "none"
        raise Failure(f"{what}: operating conditions {found}, not {facts['conditions']}")
    voltage = float(attribute(conditions[0], "voltage"))
    temperature = float(attribute(conditions[0], "temperature"))
    if abs(voltage - facts["voltage"]) > 1e-6 or abs(temperature - facts["temperature"]) > 1e-6:
        raise Failure(f"{what}: {voltage} V and {temperature} C, not {facts['voltage']} V and "
                      f"{facts['temperature']} C")
    if attribute(library, "default_operating_conditions") != facts["conditions"]:
        raise Failure(f"{what}: default operating conditions are not {facts['conditions']}")

    # Pins
    cells = [group for group in children(library, "cell") if group[1] == cell]
    if len(cells) != 1:
        raise Failure(f"{what}: no cell {cell}")
    cell = cells[0]
    pins = {}
    for group in children(cell, "pin") + [pin for bus in children(cell, "bus") for pin in children(bus, "pin")]:
        pins[group[1]] = group
    directions = {name: attribute(group, "direction") for name, group in pins.items()}
    compare(what, directions, ports)
    supplies = {group[1] for group in children(cell, "pg_pin")}
    if supplies != set(SUPPLIES):
        raise Failure(f"{what}: supply pins {sorted(supplies)}, not {sorted(SUPPLIES)}")

    # Arcs of each clock
    arcs = {clock: 0 for clock in CLOCKS}
    for name, group in pins.items():
        for timing in children(group, "timing"):
            related = attribute(timing, "related_pin")
            if related in arcs and name != related:
                arcs[related] += 1
    for clock, count in arcs.items():
        if count == 0:
            raise Failure(f"{what}: no timing arc of {clock}")
    print(f"check_handoff: {what} at {facts['conditions']}, {len(pins)} pins, "
          + ", ".join(f"{count} arcs of {clock}" for clock, count in arcs.items()))

    # Scan ports of each chain in shift
    # The resets are held released by case analysis in shift, so arcs on them mean the view is of
    # another mode.
    if mode == "shift":
        for chain, clock in SCAN_CLOCKS.items():
            needed = {f"scan_in[{chain}]": {(clock, "setup_rising"), (clock, "hold_rising")},
                      f"scan_out[{chain}]": {(clock, "rising_edge")}}
            for name, wanted in needed.items():
                missing = wanted - arcs_of(pins[name])
                if missing:
                    raise Failure(f"{what}: {name} has no {' or '.join(sorted(kind for _, kind in missing))} "
                                  f"arc of {clock}")
        for name in RESETS:
            if arcs_of(pins[name]):
                raise Failure(f"{what}: {name} has timing arcs, though shift holds it released")
        print(f"check_handoff: {what} times scan_in and scan_out of chains 0 to 6 on core_clk and of chain 7 "
              f"on fabric_clk")

    # Setup and hold at the ADC pins
    # The chip must meet these at the pins, with the block's clock insertion delay already in them.
    needs = {"setup_rising": [], "hold_rising": []}
    templates = {group[1]: group for group in children(library, "lu_table_template")}
    for name, group in pins.items():
        if name.startswith(("adc_i[", "adc_q[", "adc_chirp")):
            for timing in children(group, "timing"):
                kind = attribute(timing, "timing_type")
                if attribute(timing, "related_pin") == "core_clk" and kind in needs:
                    needs[kind].append(constraint_at(templates, timing, 0.1))
    if len(needs["setup_rising"]) != 21 or len(needs["hold_rising"]) != 21:
        raise Failure(f"{what}: {len(needs['setup_rising'])} setup and {len(needs['hold_rising'])} hold arcs "
                      "on the 21 ADC pins")
    print(f"check_handoff: {what} ADC pins need setup {min(needs['setup_rising']):.3f} to "
          f"{max(needs['setup_rising']):.3f} ns and hold {min(needs['hold_rising']):.3f} to "
          f"{max(needs['hold_rising']):.3f} ns at 0.1 ns transitions")

    # Clock to output of the target stream
    delays = {}
    for name, group in pins.items():
        if name.startswith("tgt_data["):
            values = [value for timing in children(group, "timing")
                      if attribute(timing, "related_pin") == "core_clk"
                      and attribute(timing, "timing_type") == "rising_edge"
                      for value in table_values(timing)]
            if not values:
                raise Failure(f"{what}: {name} has no clock-to-output arc")
            delays[name] = (min(values), max(values))
    return delays, max(needs["hold_rising"])


def compare(what, found, ports):
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    if missing or extra:
        faults = [f"{len(names)} {label} ({', '.join(names[:3])})"
                  for names, label in ((missing, "ports missing"), (extra, "pins not in the netlist")) if names]
        raise Failure(f"{what}: {' and '.join(faults)}")
    wrong = sorted(name for name in ports if found[name] != ports[name])
    if wrong:
        raise Failure(f"{what}: {wrong[0]} is {found[wrong[0]]}, the netlist says {ports[wrong[0]]} "
                      f"({len(wrong)} such)")


def check_spef(folder, corner, cell, level):
    with open(os.path.join(folder, f"{level}_{corner}.spef")) as handle:
        head = [handle.readline() for _ in range(20)]
    design = [line for line in head if line.startswith("*DESIGN ")]
    unit = [line for line in head if line.startswith("*C_UNIT ")]
    if not design or cell not in design[0]:
        raise Failure(f"{corner} spef: not of {cell}")
    scale = CORNERS[corner]["capacitance"]
    if not unit or abs(float(unit[0].split()[1]) - scale) > 1e-6:
        raise Failure(f"{corner} spef: capacitance unit {unit[0].strip() if unit else 'missing'}, "
                      f"expected x {scale}")


# Level settings
# The Makefile extracts them from the level's own settings file, one name and value a line.
OUTLINE_SETTINGS = {
    "L": ["aspect_ratio", "notch_clearance", "adc_pin_offset"],
    "rectangle": ["box_width"],
}
COMMON_SETTINGS = ["design", "level", "outline", "core_margin_x", "core_margin_y", "row_height", "site_width",
                   "track_pitch_x", "track_pitch_y", "pin_pitch", "pin_layer_vertical", "pin_layer_horizontal",
                   "adc_pin_edge", "north_pin_order", "north_pin_spacing", "fabric_pin_start"]
ADC_EDGES = {"L": "notch", "rectangle": "south"}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            name, _, value = line.strip().partition(" ")
            if name:
                settings[name] = value
    outline = settings.get("outline")
    if outline not in OUTLINE_SETTINGS:
        raise Failure(f"settings: {path} gives no outline of {' or '.join(OUTLINE_SETTINGS)}")
    missing = [name for name in COMMON_SETTINGS + OUTLINE_SETTINGS[outline] if not settings.get(name)]
    if missing:
        raise Failure(f"settings: {path} lacks {', '.join(missing)}")
    if settings["adc_pin_edge"] != ADC_EDGES[outline]:
        raise Failure(f"settings: the {outline} takes its ADC pins on the {ADC_EDGES[outline]} edge, not "
                      f"{settings['adc_pin_edge']}")
    for name in COMMON_SETTINGS + OUTLINE_SETTINGS[outline]:
        try:
            settings[name] = float(settings[name])
        except ValueError:
            pass
    return settings


# Published ADC hold
# The integration notes give the L's figures in its Clocks section and the derivative's after the heading
# of its own part, each in one sentence that this reads.
NOTES_PART_HEADING = "Rectangular derivative"
HOLD_SENTENCE = r"must stay stable for ([0-9.]+) ns \(slow\) and ([0-9.]+) ns \(fast\)"


def published_adc_hold(path, outline):
    with open(path) as handle:
        text = handle.read()
    heading = re.search(rf"^{NOTES_PART_HEADING}\n-+\n", text, re.M)
    if not heading:
        raise Failure(f"notes: {path} has no part headed {NOTES_PART_HEADING}")
    part = text[:heading.start()] if outline == "L" else text[heading.end():]
    found = re.findall(HOLD_SENTENCE, " ".join(part.split()))
    if len(found) != 1:
        raise Failure(f"notes: {len(found)} statements of the ADC hold for the {outline} in {path}, not one")
    return {"slow": float(found[0][0]), "fast": float(found[0][1])}


# Pin order of each edge
# The ADC and target orders are the interface's; the north order is the level's own file.
ADC_PINS = [f"{bus}[{bit}]" for bus in ("adc_i", "adc_q") for bit in range(9, -1, -1)]
TARGET_PINS = ["tgt_valid", "tgt_ready"] + [f"tgt_data[{bit}]" for bit in range(32)]
EDGES = {"L": ["west-facing", "south-facing", "north", "east"], "rectangle": ["south", "north", "east"]}
OFFSET_FROM = {"south": "southwest corner", "north": "northwest corner", "east": "southeast corner"}
TOLERANCE = 0.005


def north_order(settings):
    path = settings["north_pin_order"]
    if not os.path.isabs(path):
        path = os.path.join(REPOSITORY, path)
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        raise Failure(f"settings: {path} lists no north pins")
    return names


def expected_edges(settings):
    """Each edge's pins in order along the edge, west to east, south to north, or outwards from the inner
    corner."""
    edges = {"north": north_order(settings), "east": TARGET_PINS}
    if settings["outline"] == "L":
        edges["west-facing"] = ADC_PINS
        edges["south-facing"] = ["adc_chirp"]
    else:
        edges["south"] = ADC_PINS + ["adc_chirp"]
    return edges


# LEF outline, obstructions and pin shapes
def lef_geometry(text, cell):
    macro = lef_macro(text, cell)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro, re.M)
    if not size:
        raise Failure("lef outline: the macro has no size")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", macro, re.M)
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise Failure(f"lef outline: origin at ({origin.group(1)}, {origin.group(2)})")
    shapes = {}
    for name, body in lef_pin_blocks(macro):
        shapes[name] = [(layer, tuple(float(value) for value in rect.split()))
                        for layer, rects in re.findall(r"LAYER (\S+) ;\s*\n((?:\s*RECT [^;]*;\s*\n)+)", body)
                        for rect in re.findall(r"RECT\s+([^;]*);", rects)]
    obstructions = {}
    overlap = None
    obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", macro, re.M | re.S)
    if not obs:
        raise Failure("lef outline: the macro has no obstruction block")
    for layer, body in re.findall(r"LAYER (\S+) ;\s*\n((?:\s*(?:RECT|POLYGON) [^;]*;\s*\n)*)", obs.group(1)):
        for kind, values in re.findall(r"(RECT|POLYGON)\s+([^;]*);", body):
            values = [float(value) for value in values.split()]
            if layer == "OVERLAP":
                if overlap is not None:
                    raise Failure("lef outline: more than one overlap shape")
                overlap = values if kind == "POLYGON" else [values[0], values[1], values[2], values[1], values[2],
                                                             values[3], values[0], values[3]]
            elif kind == "RECT":
                obstructions.setdefault(layer, []).append(tuple(values))
            else:
                raise Failure(f"lef outline: a polygon obstruction on {layer}")
    return (float(size.group(1)), float(size.group(2))), shapes, obstructions, overlap


def corners(points):
    return sorted(zip(points[0::2], points[1::2]))


def same(a, b):
    return abs(a - b) <= TOLERANCE


def check_outline(settings, width, height, obstructions, overlap):
    outline = settings["outline"]

    # Rows of the level
    rows = (height - 2 * settings["core_margin_y"]) / settings["row_height"]
    if settings["level"] not in CORE_ROWS:
        raise Failure(f"lef outline: no row count is known for {settings['level']}")
    if abs(rows - CORE_ROWS[settings["level"]]) > 1e-6:
        raise Failure(f"lef outline: the box is {height:.2f} um high, {rows:.2f} rows inside the core margins, not "
                      f"the {CORE_ROWS[settings['level']]} rows of {settings['level']}")
    if outline == "L":
        # The box and the notch
        # Half the box is a whole number of rows and sites, and the width follows the aspect ratio to a site.
        half_rows = height / 2 / settings["row_height"]
        half_sites = width / 2 / settings["site_width"]
        if abs(half_rows - round(half_rows)) > 1e-6 or abs(half_sites - round(half_sites)) > 1e-6:
            raise Failure(f"lef outline: the {width:.2f} x {height:.2f} um box does not halve onto rows and sites")
        if abs(width - settings["aspect_ratio"] * height) > settings["site_width"] + TOLERANCE:
            raise Failure(f"lef outline: the {width:.2f} x {height:.2f} um box is not the L's "
                          f"{settings['aspect_ratio']:g}:1")
        wanted = [width / 2, 0, width, 0, width, height, 0, height, 0, height / 2, width / 2, height / 2]
        if overlap is None or len(overlap) != len(wanted) or not all(
                same(a[0], b[0]) and same(a[1], b[1]) for a, b in zip(corners(overlap), corners(wanted))):
            raise Failure(f"lef outline: the overlap has {len(overlap or []) // 2} corners, not the L's 6 with the "
                          f"inner corner at ({width / 2:.2f}, {height / 2:.2f}) um")
        notch = (0, 0, width / 2 - settings["notch_clearance"], height / 2 - settings["notch_clearance"])
        unblocked = [layer for layer, rects in obstructions.items()
                     if not any(all(same(a, b) for a, b in zip(rect, notch)) for rect in rects)]
        if "TopMetal2" not in obstructions or unblocked:
            raise Failure(f"lef outline: the notch is not blocked on {', '.join(unblocked) or 'TopMetal2'}")
        print(f"check_handoff: lef outline is the L, {width:.2f} x {height:.2f} um at {settings['aspect_ratio']:g}:1, "
              f"{round(rows)} rows, notch blocked on {len(obstructions)} layers")
    else:
        # The box
        # The width is the settings' own, and the height is the level's rows inside the core margins.
        if not same(width, settings["box_width"]):
            raise Failure(f"lef outline: the box is {width:.2f} um wide, not the rectangle's "
                          f"{settings['box_width']:.2f} um")
        wanted = [0, 0, width, 0, width, height, 0, height]
        if overlap is None or len(overlap) != len(wanted) or not all(
                same(a[0], b[0]) and same(a[1], b[1]) for a, b in zip(corners(overlap), corners(wanted))):
            raise Failure(f"lef outline: the overlap has {len(overlap or []) // 2} corners, not the 4 of the "
                          f"{width:.2f} x {height:.2f} um box")
        if "TopMetal2" in obstructions:
            raise Failure(f"lef outline: TopMetal2 is blocked from ({obstructions['TopMetal2'][0][0]:.2f}, "
                          f"{obstructions['TopMetal2'][0][1]:.2f}) um, the rectangle has no notch")
        print(f"check_handoff: lef outline is the rectangle, {width:.2f} x {height:.2f} um, {round(rows)} rows")


def pin_edge(outline, width, height, box):
    x0, y0, x1, y1 = box
    if same(y1, height):
        return "north"
    if same(x1, width):
        return "east"
    if same(y0, 0):
        return "south"
    if same(x0, 0):
        return "west"
    if outline == "L" and same(x0, width / 2) and y1 <= height / 2 + TOLERANCE:
        return "west-facing"
    if outline == "L" and same(y0, height / 2) and x1 <= width / 2 + TOLERANCE:
        return "south-facing"
    return None


def pin_boxes(shapes):
    """The bounding box and the layer of every signal pin's shapes."""
    boxes = {}
    for name, rects in shapes.items():
        if name in SUPPLIES:
            continue
        layers = {layer for layer, _ in rects}
        if len(layers) != 1:
            raise Failure(f"lef pins: {name} has shapes on {', '.join(sorted(layers)) or 'no layer'}")
        boxes[name] = (layers.pop(), (min(rect[0] for _, rect in rects), min(rect[1] for _, rect in rects),
                                      max(rect[2] for _, rect in rects), max(rect[3] for _, rect in rects)))
    return boxes


def check_pin_edges(settings, width, height, boxes):
    outline = settings["outline"]

    # Sort the pins along their edges
    found = {}
    for name, (layer, box) in boxes.items():
        edge = pin_edge(outline, width, height, box)
        if edge is None:
            raise Failure(f"lef pins: {name} at ({box[0]:.2f}, {box[1]:.2f}) um is on no edge of the {outline}")
        found.setdefault(edge, []).append(name)
    along = {"north": lambda box: box[0], "south": lambda box: box[0], "east": lambda box: box[1],
             "west": lambda box: box[1], "west-facing": lambda box: -box[1], "south-facing": lambda box: -box[0]}
    for edge, names in found.items():
        names.sort(key=lambda name: along[edge](boxes[name][1]))

    # Hold each edge to the level's pins and order
    wanted = expected_edges(settings)
    for edge in sorted(set(found) | set(wanted)):
        have = found.get(edge, [])
        if set(have) != set(wanted.get(edge, [])):
            stray = sorted(set(have) - set(wanted.get(edge, [])))
            absent = sorted(set(wanted.get(edge, [])) - set(have))
            raise Failure(f"lef pins: the {edge} edge of the {outline} "
                          + (f"holds {stray[0]} ({len(stray)} such), which the settings put elsewhere" if stray
                             else f"lacks {absent[0]} ({len(absent)} such)"))
        if have != wanted[edge]:
            index = next(index for index, (a, b) in enumerate(zip(have, wanted[edge])) if a != b)
            raise Failure(f"lef pins: {have[index]} stands where the {edge} edge's order puts {wanted[edge][index]}")

    # Layers, pitches and first offsets
    vertical = {"north", "south", "south-facing"}
    for edge, names in found.items():
        layer = settings["pin_layer_vertical"] if edge in vertical else settings["pin_layer_horizontal"]
        wrong = [name for name in names if boxes[name][0] != layer]
        if wrong:
            raise Failure(f"lef pins: {wrong[0]} on the {edge} edge is on {boxes[wrong[0]][0]}, not {layer}")
    centre = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, (_, box) in boxes.items()}
    adc_edge = "west-facing" if outline == "L" else "south"
    for edge, axis in ((adc_edge, 1 if outline == "L" else 0), ("east", 1)):
        steps = {round(abs(centre[b][axis] - centre[a][axis]), 3) for a, b in zip(found[edge], found[edge][1:])}
        if steps != {round(settings["pin_pitch"], 3)}:
            raise Failure(f"lef pins: the {edge} edge's pins stand {', '.join(map(str, sorted(steps)))} um apart, not "
                          f"{settings['pin_pitch']:g} um")

    # North offsets
    # The fabric side runs from the west end up to the core reset, and the core clock stands over the gap's
    # centre, both snapped to the track grid.
    north = found["north"]
    first = centre[north[0]][0]
    start = settings["fabric_pin_start"]
    if not start - TOLERANCE <= first < start + settings["track_pitch_x"]:
        raise Failure(f"lef pins: the north edge starts at {first:.2f} um, not at {start:g} um from the west end")
    fabric = north[:north.index("core_rst_n")]
    steps = {round(centre[b][0] - centre[a][0], 3) for a, b in zip(fabric, fabric[1:])}
    if steps != {round(settings["north_pin_spacing"], 3)}:
        raise Failure(f"lef pins: the fabric side's north pins stand {', '.join(map(str, sorted(steps)))} um apart, "
                      f"not {settings['north_pin_spacing']:g} um")
    track = settings["track_pitch_x"]
    clock_x = math.floor((width / 2 + settings["core_margin_x"]) / track + 1e-6) * track
    if not same(centre["core_clk"][0], clock_x):
        raise Failure(f"lef pins: core_clk stands at {centre['core_clk'][0]:.2f} um, not over the gap's centre at "
                      f"{clock_x:.2f} um")
    if outline == "L":
        offsets = {"west-facing": height / 2 - centre[found["west-facing"][0]][1],
                   "south-facing": width / 2 - centre[found["south-facing"][0]][0]}
        for edge, offset in offsets.items():
            pitch = settings["track_pitch_y" if edge == "west-facing" else "track_pitch_x"]
            if not settings["adc_pin_offset"] - TOLERANCE <= offset < settings["adc_pin_offset"] + pitch:
                raise Failure(f"lef pins: the {edge} edge starts {offset:.2f} um from the inner corner, not "
                              f"{settings['adc_pin_offset']:g} um")
    print(f"check_handoff: lef pins on the {outline}'s edges in the settings' order, "
          + ", ".join(f"{len(found[edge])} {edge}" for edge in EDGES[outline]))
    return found


# Edge pin order
def check_edge_table(folder, settings, width, height, boxes, found):
    outline = settings["outline"]
    with open(os.path.join(folder, "edge_pins.csv"), newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2 or any(len(row) < 6 for row in rows):
        raise Failure("pin order: no header and rows of at least six fields")

    # Hold the pins and their edges to the abstract
    listed = [row[0] for row in rows[1:]]
    wanted = [name for edge in EDGES[outline] for name in found[edge]]
    if sorted(listed) != sorted(wanted):
        stray = sorted(set(listed) - set(wanted)) or sorted(set(wanted) - set(listed)) or ["a pin twice"]
        raise Failure(f"pin order: {len(listed)} rows against {len(wanted)} pins of the abstract, first odd {stray[0]}")
    edge_of = {name: edge for edge in EDGES[outline] for name in found[edge]}
    for name, edge in (row[:2] for row in rows[1:]):
        if edge != edge_of[name]:
            raise Failure(f"pin order: {name} is listed on the {edge} edge, the abstract has it on the "
                          f"{edge_of[name]} edge of the {outline}")
    if listed != wanted:
        index = next(index for index, (a, b) in enumerate(zip(listed, wanted)) if a != b)
        raise Failure(f"pin order: row {index + 2} lists {listed[index]} where the abstract has {wanted[index]}")
    header = ["pin", "edge", "offset", "x", "y", "layer"] + (["offset_from"] if outline != "L" else [])
    if rows[0] != header:
        raise Failure(f"pin order: the header is {','.join(rows[0])}, the {outline}'s table has {','.join(header)}")

    # Hold each row to its abstract pin and to its edge's reference
    reference = {"west-facing": lambda x, y: height / 2 - y, "south-facing": lambda x, y: width / 2 - x,
                 "north": lambda x, y: x, "east": lambda x, y: y, "south": lambda x, y: x}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise Failure(f"pin order: row {number} has {len(row)} fields")
        name, edge, offset, x, y, layer = row[:6]
        layer_wanted, (x0, y0, x1, y1) = boxes[name]
        try:
            offset, x, y = float(offset), float(x), float(y)
        except ValueError:
            raise Failure(f"pin order: row {number} has an offset or position that is not a number")
        on_pin = x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE
        if layer != layer_wanted or not on_pin:
            raise Failure(f"pin order: {name} at ({x:.3f}, {y:.3f}) um on {layer} is off its abstract pin")
        if not same(offset, reference[edge](x, y)):
            raise Failure(f"pin order: {name}'s offset {offset:.3f} um does not count from its edge's reference")
        if outline != "L" and row[6] != OFFSET_FROM[edge]:
            raise Failure(f"pin order: {name} counts from '{row[6]}', not from the {OFFSET_FROM[edge]}")
    print(f"check_handoff: pin order lists all {len(listed)} pins of the abstract by edge, "
          + ("offsets from the inner corner on the notch edges" if outline == "L"
             else ", ".join(f"{edge} from the {OFFSET_FROM[edge]}" for edge in EDGES[outline])))


# Layout outline and pin labels
def read_layer_map(path):
    """The kit's GDS layer of the die area and of the pin labels of each routing layer."""
    labels = {}
    die = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "NAME" and fields[1].endswith("/PIN"):
                labels[(int(fields[2]), int(fields[3]))] = fields[1][:-4]
            elif len(fields) == 4 and fields[0] == "DIEAREA":
                die = (int(fields[2]), int(fields[3]))
    if not labels or die is None:
        raise Failure(f"gds: {path} maps no die area or pin labels")
    return die, labels


def gds_top(path, cell):
    """The polygons and texts of the top cell, in microns, by GDS layer and type."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"gds: cannot read {os.path.basename(path)}: {error}")
    top = layout.cell(cell)
    if top is None:
        raise Failure(f"gds: {os.path.basename(path)} has no cell {cell}")
    boundaries = []
    texts = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon():
                xy = [value * layout.dbu for point in shape.polygon.each_point_hull() for value in (point.x, point.y)]
                boundaries.append((key, xy))
            elif shape.is_text():
                position = shape.text_pos
                texts.append((key, shape.text_string, [position.x * layout.dbu, position.y * layout.dbu]))
    return boundaries, texts


def check_layout(folder, settings, width, height, shapes, layer_map):
    die_layer, label_layers = layer_map
    boundaries, texts = gds_top(os.path.join(folder, f"{settings['level']}.gds"), settings["design"])
    dies = [xy for key, xy in boundaries if key == die_layer]
    if len(dies) != 1:
        raise Failure(f"gds: {len(dies)} die areas in the top cell {settings['design']}")
    xs, ys = dies[0][0::2], dies[0][1::2]
    if not (same(min(xs), 0) and same(min(ys), 0) and same(max(xs), width) and same(max(ys), height)):
        raise Failure(f"gds: the die is {max(xs) - min(xs):.2f} x {max(ys) - min(ys):.2f} um, the abstract's "
                      f"{width:.2f} x {height:.2f} um")

    # Find every pin's label on its abstract shapes
    labels = {}
    for key, name, (x, y) in [text for text in texts if text[0] in label_layers]:
        labels.setdefault(name, []).append((label_layers[key], x, y))
    missing = sorted(set(shapes) - set(labels))
    stray = sorted(set(labels) - set(shapes))
    if missing or stray:
        raise Failure(f"gds: " + (f"no label on {missing[0]} ({len(missing)} such)" if missing
                                  else f"a label {stray[0]} that the abstract lacks ({len(stray)} such)"))
    for name, found in labels.items():
        for layer, x, y in found:
            if not any(layer == shape_layer and rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE
                       and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE for shape_layer, rect in shapes[name]):
                raise Failure(f"gds: the label {name} at ({x:.2f}, {y:.2f}) um on {layer} is off its abstract pin")
    print(f"check_handoff: gds die {width:.2f} x {height:.2f} um and {sum(map(len, labels.values()))} pin labels "
          f"on the abstract's pins")


# Delivered constraints
def run_timer(folder, settings, mode, corner, timer, logs):
    """Read the mode's constraints in a plain timer session at one corner and return its report."""
    what = f"{mode} constraints at {corner}"
    log_path = os.path.join(logs, f"check_sdc_{mode}_{corner}.log")
    level = settings["level"]
    env = dict(os.environ, CHECK_SDC=os.path.join(folder, f"{level}_{mode}.sdc"), CHECK_TOP=settings["design"],
               CHECK_LIBERTY=" ".join(timer["libraries"][corner]), CHECK_NETLIST=os.path.join(folder, f"{level}.v"),
               CHECK_SPEF=os.path.join(folder, f"{level}_{corner}.spef"))
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(timer["command"] + [CHECK_SDC], env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMER_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise Failure(f"{what}: the timer ran past {TIMER_LIMIT_S} s")
    except FileNotFoundError:
        raise Failure(f"{what}: no timer {timer['command'][0]}")
    lines = read(logs, os.path.basename(log_path)).splitlines()

    # Errors and warnings while reading
    starts = [index for index, line in enumerate(lines) if line.startswith("check_sdc: reading ")]
    ends = [index for index, line in enumerate(lines) if line.startswith("check_sdc: read ")]
    warnings = [line for line in lines[starts[0] + 1:ends[0] if ends else None]
                if re.match(r"(Warning|Error)\b", line)] if starts else []
    errors = [line[len("check_sdc: error: "):] for line in lines if line.startswith("check_sdc: error: ")]
    if errors or result.returncode != 0:
        raise Failure(f"{what}: {errors[0] if errors else f'the timer exited with {result.returncode}'}"
                      + (f", after {warnings[0]}" if warnings else ""))
    if len(starts) != 1 or len(ends) != 1 or "check_sdc: done" not in lines:
        raise Failure(f"{what}: the timer session did not run to its end, see {log_path}")
    if warnings:
        raise Failure(f"{what}: {len(warnings)} warnings while reading, first {warnings[0]}")

    # Clocks of the mode
    clocks = {}
    for line in lines:
        match = re.match(r"check_sdc: clock (\S+) period (\S+) on (.*)$", line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), match.group(3).strip())
    if set(clocks) != set(MODES[mode]):
        raise Failure(f"{what}: clocks {', '.join(sorted(clocks)) or 'none'}, not {', '.join(MODES[mode])}")
    for name, period in MODES[mode].items():
        if abs(clocks[name][0] - period) > 1e-6:
            raise Failure(f"{what}: {name} has a period of {clocks[name][0]:g} ns, not {period:g} ns")
        if clocks[name][1] != name:
            raise Failure(f"{what}: {name} is defined on '{clocks[name][1]}', not on its own port")
    slack = {}
    for line in lines:
        match = re.match(r"worst slack (max|min) (\S+)$", line)
        if match:
            slack[match.group(1)] = float(match.group(2))
    if set(slack) != {"max", "min"}:
        raise Failure(f"{what}: the timer reported no worst slack")
    return slack


def check_constraints(folder, settings, mode, timer, logs):
    slack = {corner: run_timer(folder, settings, mode, corner, timer, logs) for corner in CORNERS}

    # Port budgets resolved in the file
    text = read(folder, f"{settings['level']}_{mode}.sdc")
    for number, line in enumerate(text.splitlines(), 1):
        if re.search(r"(?:^|[\s{\"\[])/\w", line.split("#", 1)[0]):
            raise Failure(f"{mode} constraints: line {number} names a path of this machine: {line.strip()[:80]}")
    delays = re.findall(r"^set_(?:input|output)_delay\b.*$", text, re.M)
    unresolved = [line for line in delays if "-reference_pin [get_pins" not in line]
    if not delays or unresolved:
        raise Failure(f"{mode} constraints: {len(unresolved)} of {len(delays)} port delays lack a reference pin")
    print(f"check_handoff: {mode} constraints read cleanly, "
          + ", ".join(f"{clock} at {period:g} ns" for clock, period in MODES[mode].items())
          + f", {len(delays)} port delays against leaf pins")
    for corner, figures in slack.items():
        print(f"check_handoff: {mode} constraints at {corner}, worst setup slack {figures['max']:.3f} ns, "
              f"hold {figures['min']:.3f} ns")


def check(folder, settings, timer, layer_map, logs):
    cell, level = settings["design"], settings["level"]
    hold_limits = settings["adc_hold"]

    # Every view
    names = views(level)
    for name in names:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Failure(f"{name} is missing or empty")
    with open(os.path.join(folder, f"{level}.gds"), "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            raise Failure(f"{level}.gds does not begin with a GDS header")
    print(f"check_handoff: {len(names)} views of {level} in {folder}")

    # Netlist ports
    ports = netlist_ports(read(folder, f"{level}.v"), cell)
    if not ports:
        raise Failure("netlist: the top module has no ports")
    print(f"check_handoff: netlist top module {cell} has {len(ports)} port bits")

    # LEF pins
    lef = read(folder, f"{level}.lef")
    pins, layers = lef_pins(lef, cell)
    for supply, use in SUPPLIES.items():
        if pins.get(supply, ("", ""))[1] != use or layers.get(supply) != {"TopMetal1"}:
            raise Failure(f"lef: {supply} is not a {use} pin on TopMetal1 alone")
    signals = {name: direction for name, (direction, use) in pins.items() if name not in SUPPLIES}
    compare("lef", signals, ports)
    print(f"check_handoff: lef pins match the netlist, VDD and VSS on TopMetal1")

    # Outline and pin edges of the level
    (width, height), shapes, obstructions, overlap = lef_geometry(lef, cell)
    check_outline(settings, width, height, obstructions, overlap)
    boxes = pin_boxes(shapes)
    found = check_pin_edges(settings, width, height, boxes)
    check_edge_table(folder, settings, width, height, boxes, found)
    check_layout(folder, settings, width, height, shapes, layer_map)

    # Parasitics
    for corner in CORNERS:
        check_spef(folder, corner, cell, level)
    print("check_handoff: spef capacitance scaled x "
          + " and x ".join(str(facts["capacitance"]) for facts in CORNERS.values()))

    # Liberty views of each mode
    for mode in MODES:
        views_of_mode = {corner: check_liberty(read(folder, f"{level}_{mode}_{corner}.lib"), mode, corner, ports, cell,
                                               level)
                         for corner in CORNERS}
        delays = {corner: view[0] for corner, view in views_of_mode.items()}
        if delays["slow"].keys() != delays["fast"].keys():
            raise Failure(f"{mode} liberty: the views differ in their tgt_data arcs")
        slower = [name for name in delays["slow"] if delays["slow"][name][1] > delays["fast"][name][1]]
        if len(slower) != len(delays["slow"]):
            name = sorted(set(delays["slow"]) - set(slower))[0]
            raise Failure(f"{mode} liberty: {name} clock-to-output is {delays['slow'][name][1]:.3f} ns slow and "
                          f"{delays['fast'][name][1]:.3f} ns fast, so the fast view holds the slow corner")
        for name in sorted(delays["slow"], key=lambda bit: int(bit[9:-1]))[:3]:
            print(f"check_handoff: {mode} {name} clock-to-output {delays['slow'][name][0]:.3f} to "
                  f"{delays['slow'][name][1]:.3f} ns slow, {delays['fast'][name][0]:.3f} to "
                  f"{delays['fast'][name][1]:.3f} ns fast")
        print(f"check_handoff: {mode} clock-to-output slower at the slow corner on all {len(slower)} tgt_data bits")

        # Hold at the ADC pins against the integration notes, which give the functional figures
        if mode == "func":
            for corner, (_, hold) in views_of_mode.items():
                if hold > hold_limits[corner]:
                    raise Failure(f"{mode} {corner} liberty: the ADC pins need {hold:.3f} ns of hold, more than the "
                                  f"{hold_limits[corner]:.2f} ns that the integration notes publish")
                print(f"check_handoff: {mode} {corner} liberty ADC hold of {hold:.3f} ns is within the "
                      f"{hold_limits[corner]:.2f} ns that the integration notes publish")

    # Constraints of each mode
    for mode in MODES:
        check_constraints(folder, settings, mode, timer, logs)


# Broken copies
def pin_span(text, name):
    start = text.index(f'pin("{name}")')
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return start, position + 1
    raise ValueError(name)


def drop_pin(text, name):
    start, end = pin_span(text, name)
    return text[:start] + text[end:]


def edit_pin(text, name, old, new):
    start, end = pin_span(text, name)
    return text[:start] + text[start:end].replace(old, new) + text[end:]


def raise_hold(text, names, by):
    for name in names:
        start, end = pin_span(text, name)
        raised = []
        for timing in re.split(r"(?=\btiming\(\) \{)", text[start:end]):
            if "timing_type : hold_rising;" in timing:
                timing = re.sub(r"values\(([^;]*)\);", lambda match: "values(" + re.sub(
                    r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + by:.5f}",
                    match.group(1)) + ");", timing)
            raised.append(timing)
        text = text[:start] + "".join(raised) + text[end:]
    return text


def taller_abstract(text, rows, row_height):
    return re.sub(r"^(\s*SIZE \S+ BY )(\S+) ;", lambda match: f"{match.group(1)}{float(match.group(2)) + rows * row_height:.3f} ;",
                  text, count=1, flags=re.M)


def first_reference_to(text, pin):
    return re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", f"-reference_pin [get_pins {{{pin}}}]", text, count=1)


def pin_to_north(text, name):
    height = float(re.search(r"^\s*SIZE \S+ BY (\S+) ;", text, re.M).group(1))
    start = text.index(f"PIN {name}\n")
    end = text.index(f"END {name}\n", start)
    moved = re.sub(r"LAYER \S+ ;(\s*)RECT\s+(\S+) [^;]*;",
                   lambda match: f"LAYER Metal2 ;{match.group(1)}RECT {match.group(2)} {height - 1:.3f} "
                                 f"{float(match.group(2)) + 0.3:.3f} {height:.3f} ;", text[start:end], count=1)
    return text[:start] + moved + text[end:]


# A GDS string record (type 0x19, ASCII data), for the broken copy that renames a label
GDS_STRING_RECORD = 0x19


def rename_label(data, old, new):
    def record(name):
        padding = len(name) % 2
        return struct.pack(">HBB", 4 + len(name) + padding, GDS_STRING_RECORD, 6) + name.encode() + b"\0" * padding
    return data.replace(record(old), record(new))


def swap_rows(text, first, second):
    lines = text.split("\n")
    indices = [index for index, line in enumerate(lines) if line.split(",", 1)[0] in (first, second)]
    if len(indices) == 2:
        lines[indices[0]], lines[indices[1]] = lines[indices[1]], lines[indices[0]]
    return "\n".join(lines)


def broken_copies(level, other, row_height):
    """Each broken copy as what it shows, the view it replaces, the change and the reason it must fail for. A
    change is a function of the folder and the view's text, or the path of a file that stands in for the view."""
    return [
        ("a pin removed from the slow functional liberty", f"{level}_func_slow.lib",
         lambda folder, text: drop_pin(text, "tgt_valid"), "func slow liberty"),
        ("the slow view copied as the fast one", f"{level}_func_fast.lib",
         lambda folder, text: read(folder, f"{level}_func_slow.lib").replace(f"{level}_func_slow", f"{level}_func_fast")
         .replace("slow_1p08V_125C", "fast_1p32V_m40C").replace("voltage : 1.08;", "voltage : 1.32;")
         .replace("temperature : 125.0;", "temperature : -40.0;"),
         "fast view holds the slow corner"),
        ("the fabric clock's arcs taken off the fast liberty", f"{level}_func_fast.lib",
         lambda folder, text: text.replace('related_pin : "fabric_clk"', 'related_pin : "core_clk"'),
         "no timing arc of fabric_clk"),
        ("the slow liberty at the fast corner's conditions", f"{level}_func_slow.lib",
         lambda folder, text: text.replace("slow_1p08V_125C", "fast_1p32V_m40C"), "operating conditions"),
        ("the functional view delivered as the shift one", f"{level}_shift_slow.lib",
         lambda folder, text: read(folder, f"{level}_func_slow.lib").replace(f"{level}_func_slow",
                                                                              f"{level}_shift_slow"),
         "core_rst_n has timing arcs"),
        ("the last chain's scan input timed on the core clock", f"{level}_shift_fast.lib",
         lambda folder, text: edit_pin(text, "scan_in[7]", 'related_pin : "fabric_clk"', 'related_pin : "core_clk"'),
         "scan_in[7] has no"),
        ("the ADC pins needing 0.05 ns more hold in the slow liberty", f"{level}_func_slow.lib",
         lambda folder, text: raise_hold(text, ADC_PINS + ["adc_chirp"], 0.05), "that the integration notes publish"),
        ("the ADC pins needing 0.05 ns more hold in the fast liberty", f"{level}_func_fast.lib",
         lambda folder, text: raise_hold(text, ADC_PINS + ["adc_chirp"], 0.05), "that the integration notes publish"),
        ("the hold arcs of an ADC pin taken off the slow liberty", f"{level}_func_slow.lib",
         lambda folder, text: edit_pin(text, "adc_chirp", "timing_type : hold_rising",
                                       "timing_type : non_seq_hold_rising"),
         "on the 21 ADC pins"),
        ("a LEF pin turned round", f"{level}.lef",
         lambda folder, text: re.sub(r"(PIN tgt_ready\s*\n\s*DIRECTION )INPUT", r"\1OUTPUT", text),
         "tgt_ready is output"),
        ("the other level's abstract", f"{level}.lef", other[".lef"], "lef outline"),
        ("the abstract two rows taller", f"{level}.lef",
         lambda folder, text: taller_abstract(text, 2, row_height), f"rows of {level}"),
        ("an ADC pin moved onto the north edge of the abstract", f"{level}.lef",
         lambda folder, text: pin_to_north(text, "adc_i[0]"), "the north edge"),
        ("the other level's layout", f"{level}.gds", other[".gds"], "gds: the die is"),
        ("a pin label renamed in the layout", f"{level}.gds",
         lambda folder, data: rename_label(data, "adc_i[0]", "adc_x[0]"), "gds: no label on adc_i[0]"),
        ("the fast parasitics unscaled", f"{level}_fast.spef",
         lambda folder, text: text.replace("*C_UNIT 0.88 PF", "*C_UNIT 1 PF", 1), "fast spef"),
        ("functional constraints that source the sign-off helper", f"{level}_func.sdc",
         lambda folder, text: "source /opt/signoff/sdc.tcl\n" + text, "sources /opt/signoff/sdc.tcl"),
        ("shift constraints with a reference pin that the netlist lacks", f"{level}_shift.sdc",
         lambda folder, text: first_reference_to(text, "u_missing_register/CLK"), "'u_missing_register/CLK' not found"),
        ("the functional constraints delivered as the shift ones", f"{level}_shift.sdc",
         lambda folder, text: read(folder, f"{level}_func.sdc"), "not 40 ns"),
        ("the pin order missing", "edge_pins.csv", None, "edge_pins.csv is missing"),
        ("the other level's pin order", "edge_pins.csv", other[".csv"], "pin order"),
        ("two ADC pins swapped in the pin order", "edge_pins.csv",
         lambda folder, text: swap_rows(text, "adc_i[9]", "adc_i[8]"), "pin order: row"),
    ]


def check_broken(folder, settings, timer, layer_map, other, scratch_root):
    copies = broken_copies(settings["level"], other, settings["row_height"])
    failed = 0
    for what, name, change, reason in copies:
        with tempfile.TemporaryDirectory(dir=scratch_root) as scratch:
            for view in views(settings["level"]):
                if view != name:
                    os.symlink(os.path.abspath(os.path.join(folder, view)), os.path.join(scratch, view))
            if isinstance(change, str):
                os.symlink(os.path.abspath(change), os.path.join(scratch, name))
            elif change and name.endswith(".spef"):
                with open(os.path.join(folder, name)) as source, open(os.path.join(scratch, name), "w") as copy:
                    copy.write(change(folder, source.read(4096)))
                    shutil.copyfileobj(source, copy)
            elif change:
                binary = name.endswith(".gds")
                with open(os.path.join(folder, name), "rb" if binary else "r", errors=None if binary else "replace") \
                        as handle:
                    text = handle.read()
                changed = change(folder, text)
                if changed == text:
                    print(f"check_handoff: broken copy with {what} is unchanged")
                    failed += 1
                    continue
                with open(os.path.join(scratch, name), "wb" if binary else "w") as copy:
                    copy.write(changed)
            try:
                check_quietly(scratch, settings, timer, layer_map, scratch)
            except (Failure, OSError, ValueError) as error:
                if reason in str(error):
                    print(f"check_handoff: {what} fails as it must: {error}")
                    continue
                print(f"check_handoff: {what} fails for another reason: {error}")
            else:
                print(f"check_handoff: {what} passes where it must fail")
            failed += 1
    return len(copies), failed


def check_quietly(folder, settings, timer, layer_map, logs):
    stdout = sys.stdout
    sys.stdout = open(os.devnull, "w")
    try:
        check(folder, settings, timer, layer_map, logs)
    finally:
        sys.stdout.close()
        sys.stdout = stdout


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of the macro.")
    parser.add_argument("folder")
    parser.add_argument("--settings", required=True, help="the level's settings, one name and value a line")
    parser.add_argument("--layer-map", required=True, help="the kit's GDS layer map")
    parser.add_argument("--notes", required=True, help="the integration notes, which publish the ADC hold")
    parser.add_argument("--broken", action="store_true", help="check broken copies, each of which must fail")
    parser.add_argument("--other", action="append", default=[], metavar="FILE",
                        help="the other level's LEF, GDS and pin order, for the broken copies")
    parser.add_argument("--timer", required=True, help="command of a plain timer session, which runs a Tcl file")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="a cell or SRAM view of the kit for the timer, once a file")
    parser.add_argument("--scratch", default=tempfile.gettempdir(), help="folder for the timer logs and copies")
    args = parser.parse_args()
    libraries = {corner: [] for corner in CORNERS}
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        if corner not in libraries or not path:
            parser.error(f"--liberty {entry} is not CORNER=FILE with a corner of {', '.join(CORNERS)}")
        libraries[corner].append(path)
    empty = [corner for corner, paths in libraries.items() if not paths]
    if empty:
        parser.error(f"no --liberty views for the {' and '.join(empty)} corner")
    timer = {"command": shlex.split(args.timer), "libraries": libraries}
    os.makedirs(args.scratch, exist_ok=True)
    try:
        settings = read_settings(args.settings)
        settings["adc_hold"] = published_adc_hold(args.notes, settings["outline"])
        layer_map = read_layer_map(args.layer_map)
    except (Failure, OSError) as error:
        print(f"check_handoff: FAIL: {error}")
        sys.exit(1)
    print(f"check_handoff: {settings['level']} is the {settings['outline']} with its ADC pins on the "
          f"{settings['adc_pin_edge']} edge, from {args.settings}")

    # Broken copies
    # The other level's views must exist, since a copy that cannot be made would pass unseen.
    if args.broken:
        other = {os.path.splitext(path)[1]: path for path in args.other}
        absent = [suffix for suffix in (".lef", ".gds", ".csv") if not os.path.isfile(other.get(suffix, ""))]
        if absent:
            print(f"check_handoff: FAIL: no {', '.join(absent)} file of the other level among --other")
            sys.exit(1)
        print("check_handoff: the other level's views are "
              + ", ".join(other[suffix] for suffix in (".lef", ".gds", ".csv")))
        count, failed = check_broken(args.folder, settings, timer, layer_map, other, args.scratch)
        print(f"{count - failed} passed, {failed} failed")
        sys.exit(1 if failed else 0)
    try:
        check(args.folder, settings, timer, layer_map, args.scratch)
    except (Failure, OSError, ValueError) as error:
        print(f"check_handoff: FAIL: {error}")
        sys.exit(1)
    print("check_handoff: PASS")


if __name__ == "__main__":
    main()
