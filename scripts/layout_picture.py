#!/usr/bin/env python3
# Layout picture by unit

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units of the picture
# Each names the top-level instances of its modules, and every named cell must fall in one of them.
UNITS = [
    ("channelizer", "#e69f00", ["u_adc_input", "u_chan_polyphase", "u_chan_dft8", "u_coef_bank"]),
    ("FFT engine and port rows", "#0072b2", ["u_fft_engine", "u_fft_banks"]),
    ("power lanes and peak detector", "#56b4e9", ["u_peak_detect"]),
    ("peak table", "#d55e00", ["u_peak_table"]),
    ("assignment unit", "#cc79a7", ["u_assign_unit", "u_adjacency_ram"]),
    ("FIFO and stream", "#009e73", ["u_target_fifo"]),
    ("AXI and registers", "#7b3294", ["u_axi_lite_slave", "u_cdc_handshake", "u_csr", "u_core_reset_sync",
                                      "u_fabric_reset_sync", "u_core_mark_sync"]),
]
OTHER = ("other cells", "#c4c4c4")
ADDED = ("cells added by the change", "#000000")

# Cells outside the units
# The clock trees, port buffers, fill and antenna cells serve the whole block.
SHARED_CELL = re.compile(r"^(FILLER_|ANTENNA_|clkbuf_|sram_clock_|input\d+$|output\d+$)")
FILL_MASTER = re.compile(r"^sg13g2_fill_\d+$")

# Macro labels
MACRO_LABELS = [
    (r"^u_fft_banks\.u_bank(\d)\.", "bank {0}"),
    (r"^u_adjacency_ram\.", "adjacency RAM"),
    (r"^u_target_fifo\.", "target FIFO"),
]

# Picture sizes
WIDTH_PIXELS = 800
MARGIN_UM = 30
TEXT_UM = 37
MACRO_TEXT_UM = 34
NOTE_TEXT_UM = 32
LEGEND_INSET_UM = 50
LEGEND_STEP_UM = 70
CLOSING_UM = 5
ADDED_MARK_UM = 2

# Draw text in the viewer's plain outline font, since the fixed font does not scale.
TEXT_FONT = 2


def fail(message):
    sys.exit(f"layout_picture: {message}")


def read_lef(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
    return sizes, outputs


def read_def(path):
    units = die = notch = None
    components = {}
    nets = []
    section = None
    connections = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", text)]
                elif text.startswith(("COMPONENTS ", "NETS ", "BLOCKAGES ")):
                    section = text.split()[0]
                continue
            if text.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                                 text)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "BLOCKAGES" and text.startswith("- PLACEMENT RECT ( 0 0 )"):
                notch = [int(value) for value in re.findall(r"-?\d+", text)]
            elif section == "NETS":
                # Pins come before the first attribute, and routing follows it.
                if text.startswith("- "):
                    connections = []
                    nets.append(connections)
                if connections is not None:
                    connections.extend(re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0]))
                    if "+" in text or text.endswith(";"):
                        connections = None
    if not units or not die or not components or not nets:
        fail(f"{path} has no units, die area, components or nets")
    return units, die, notch[2:] if notch else None, components, nets


def assign_units(components, nets, outputs):
    owner = {prefix: name for name, _, prefixes in UNITS for prefix in prefixes}
    unit = {}
    named = collections.Counter()
    for cell, (master, *_) in components.items():
        if "." in cell:
            prefix = cell.split(".")[0]
            if prefix not in owner:
                fail(f"cell {cell} is under {prefix}, which no unit names")
            unit[cell] = owner[prefix]
            if not master.startswith("RM_"):
                named[prefix] += 1
        elif SHARED_CELL.match(cell):
            unit[cell] = OTHER[0]
    for name, _, prefixes in UNITS:
        for prefix in prefixes:
            if not named[prefix]:
                fail(f"unit {name}: no cell under {prefix}")

    # Find each net's driver and loads
    driver = []
    reads = collections.defaultdict(list)
    drives = collections.defaultdict(list)
    loads = []
    for index, connections in enumerate(nets):
        source = None
        sinks = []
        for cell, pin in connections:
            if cell == "PIN":
                continue
            if pin in outputs[components[cell][0]]:
                source = cell
            else:
                sinks.append(cell)
        driver.append(source)
        loads.append(sinks)
        for sink in sinks:
            reads[sink].append(index)
        if source:
            drives[source].append(index)

    # Give unnamed logic the unit of the nearest register it feeds
    # Synthesis names registers, clock gates, ties and macros only, so gates and repair buffers are found
    # by walking back from them, and what feeds no register by walking forward from its sources.
    frontier = collections.deque(cell for cell in components if unit.get(cell, OTHER[0]) != OTHER[0])
    while frontier:
        cell = frontier.popleft()
        for index in reads[cell]:
            source = driver[index]
            if source and source not in unit:
                unit[source] = unit[cell]
                frontier.append(source)
    frontier = collections.deque(cell for cell in components if unit.get(cell, OTHER[0]) != OTHER[0])
    while frontier:
        cell = frontier.popleft()
        for index in drives[cell]:
            for sink in loads[index]:
                if sink not in unit:
                    unit[sink] = unit[cell]
                    frontier.append(sink)
    unplaced = [cell for cell in components if cell not in unit]
    for cell in unplaced:
        unit[cell] = OTHER[0]
    return unit, named, len(unplaced)


def color(text):
    return int(text[1:], 16)


def add_text(shapes, text, x, y, height, center=False):
    label = db.DText(text, db.DTrans(x, y))
    label.size = height
    label.font = TEXT_FONT
    label.valign = db.DText.VAlignCenter
    label.halign = db.DText.HAlignCenter if center else db.DText.HAlignLeft
    shapes.insert(label)


def main():
    parser = argparse.ArgumentParser(description="draw the placed cells of a DEF coloured by unit")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF, repeated")
    parser.add_argument("--added-since", metavar="DEF", help="mark the cells that are not in this earlier DEF")
    parser.add_argument("def_file")
    parser.add_argument("png")
    args = parser.parse_args()

    # Read the cells and the layout
    sizes, outputs = read_lef(args.lef)
    units, die, notch, components, nets = read_def(args.def_file)
    print(f"layout_picture: {args.def_file}, {len(components)} components, {len(nets)} nets")
    missing = sorted({master for master, *_ in components.values()} - set(sizes))
    if missing:
        fail(f"no LEF size for {', '.join(missing)}")

    # Sort the cells into units
    unit, named, unreached = assign_units(components, nets, outputs)
    counts = collections.Counter(unit[cell] for cell, (master, *_) in components.items()
                                 if not master.startswith("RM_"))
    for name, _, prefixes in UNITS:
        listed = ", ".join(f"{prefix} {named[prefix]}" for prefix in prefixes)
        total = sum(named[prefix] for prefix in prefixes)
        print(f"layout_picture: {name}: {counts[name]} cells, {total} of them named ({listed})")
    print(f"layout_picture: {OTHER[0]}: {counts[OTHER[0]]} cells, {unreached} of them reached from no unit")

    # Find the cells of a change
    # Fill is left out, since the change only moves it aside.
    added = set()
    if args.added_since:
        earlier = read_def(args.added_since)[3]
        added = {cell for cell, (master, *_) in components.items()
                 if cell not in earlier and not FILL_MASTER.match(master)}
        if not added:
            fail(f"no cell of {args.def_file} is new since {args.added_since}")
        print(f"layout_picture: {len(added)} cells added since {args.added_since}")

    # Draw the cells, one layer a unit
    dbu = 1.0 / units
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("picture")
    legend = [(name, fill) for name, fill, _ in UNITS] + [OTHER] + ([ADDED] if added else [])
    regions = {name: db.Region() for name, _ in legend}
    macros = []
    for cell, (master, x, y, orient) in components.items():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if master.startswith("RM_"):
            macros.append((cell, box))
        else:
            regions[unit[cell]].insert(box)
        if cell in added:
            regions[ADDED[0]].insert(box.enlarged(round(ADDED_MARK_UM * units)))

    # Close each unit's small gaps and lay the units over the whole cell area in grey
    # A cell or gap narrower than a pixel would otherwise be drawn a pixel wide, which speckles the units.
    closing = round(CLOSING_UM * units)
    for name, _, _ in UNITS:
        regions[OTHER[0]] += regions[name]
        regions[name] = regions[name].sized(closing).sized(-closing)
    layers = {}
    for number, (name, _) in enumerate(legend, 1):
        layers[name] = layout.layer(number, 0)
        top.shapes(layers[name]).insert(regions[name].merged())

    # Draw the outline, an L where the layout blocks a notch at the origin
    left, bottom, right, upper = die
    outline_layer = layout.layer(20, 0)
    if notch:
        notch_x, notch_y = notch
        top.shapes(outline_layer).insert(db.Polygon([
            db.Point(notch_x, bottom), db.Point(right, bottom), db.Point(right, upper), db.Point(left, upper),
            db.Point(left, notch_y), db.Point(notch_x, notch_y)]))
    else:
        top.shapes(outline_layer).insert(db.Box(left, bottom, right, upper))

    # Draw the macros with their names
    macro_layer = layout.layer(21, 0)
    text_layer = layout.layer(22, 0)
    texts = top.shapes(text_layer)
    for pattern, text in MACRO_LABELS:
        hits = [(cell, box) for cell, box in macros if re.match(pattern, cell)]
        if not hits:
            fail(f"no macro matches {pattern}")
        for cell, box in hits:
            top.shapes(macro_layer).insert(box)
            center = box.center()
            add_text(texts, text.format(*re.match(pattern, cell).groups()), center.x * dbu, center.y * dbu,
                     MACRO_TEXT_UM, center=True)
            macros.remove((cell, box))
    if macros:
        fail(f"macro {macros[0][0]} has no label")

    # Draw the legend in the notch, or in columns below a rectangle
    # Close up the rows when a longer legend would reach the note at the bottom.
    frame_bottom = bottom * dbu - MARGIN_UM
    if notch:
        x = left * dbu + LEGEND_INSET_UM
        y = notch_y * dbu - LEGEND_INSET_UM - TEXT_UM / 2
        room = y - (bottom * dbu + LEGEND_INSET_UM + NOTE_TEXT_UM + TEXT_UM)
        step = min(LEGEND_STEP_UM, room / (len(legend) - 1))
        for name, _ in legend:
            swatch = db.DBox(x, y - TEXT_UM / 2, x + 1.6 * TEXT_UM, y + TEXT_UM / 2)
            top.shapes(layers[name]).insert(swatch.to_itype(dbu))
            add_text(texts, name, x + 2.2 * TEXT_UM, y, TEXT_UM)
            y -= step
        add_text(texts, "notch for the ADC correction block", x, bottom * dbu + LEGEND_INSET_UM, NOTE_TEXT_UM)
    else:
        rows = (len(legend) + 1) // 2
        column_width = (right - left) * dbu / 2
        for index, (name, _) in enumerate(legend):
            x = left * dbu + (index // rows) * column_width
            y = bottom * dbu - LEGEND_INSET_UM - TEXT_UM / 2 - (index % rows) * LEGEND_STEP_UM
            swatch = db.DBox(x, y - TEXT_UM / 2, x + 1.6 * TEXT_UM, y + TEXT_UM / 2)
            top.shapes(layers[name]).insert(swatch.to_itype(dbu))
            add_text(texts, name, x + 2.2 * TEXT_UM, y, TEXT_UM)
        frame_bottom = bottom * dbu - LEGEND_INSET_UM - (rows - 1) * LEGEND_STEP_UM - 1.5 * TEXT_UM

    # Set up the view
    # Layers listed later are drawn on top.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(outline_layer, "#ffffff", "#000000", 2)]
    styles += [(layers[name], fill, fill, 0) for name, fill in reversed(legend) if name != ADDED[0]]
    styles += [(layers[name], fill, fill, 0) for name, fill in legend if name == ADDED[0]]
    styles += [(macro_layer, "#f4f4f4", "#000000", 2), (text_layer, "#000000", "#000000", 0)]
    for index, fill, frame, width in styles:
        info = layout.get_info(index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}"
        node.fill_color = color(fill)
        node.frame_color = color(frame)
        node.dither_pattern = 0
        node.width = width
        view.insert_layer(view.end_layers(), node)

    # Save the picture
    frame = db.DBox(left * dbu - MARGIN_UM, frame_bottom, right * dbu + MARGIN_UM, upper * dbu + MARGIN_UM)
    height_pixels = round(WIDTH_PIXELS * frame.height() / frame.width())
    view.save_image_with_options(args.png, WIDTH_PIXELS, height_pixels, 0, 3, 0, frame, False)
    print(f"layout_picture: generated {args.png} ({WIDTH_PIXELS} x {height_pixels} pixels) from {args.def_file}")


if __name__ == "__main__":
    main()
