#!/usr/bin/env python3
# Edge pin order

import argparse
import csv
import re
import sys

# Shape transforms of the DEF orientations
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# A pin belongs to an edge if it starts within this distance of it, in microns.
EDGE_REACH = 1.0

# Edges of each outline, in the order of the table
EDGES = {
    "L": ["west-facing", "south-facing", "north", "east"],
    "rectangle": ["south", "north", "east"],
}

# Offset reference of each edge of the rectangle
# The L's table keeps release 2.0's columns, and the integration notes give its references.
OFFSET_FROM = {"south": "southwest corner", "north": "northwest corner", "east": "southeast corner"}


def section(text, name, needed=True):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        if needed:
            sys.exit(f"edge_pins: no {name} section")
        return ""
    return match.group(1)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            name, _, value = line.strip().partition(" ")
            settings[name] = value
    if settings.get("outline") not in EDGES:
        sys.exit(f"edge_pins: {path} gives no outline of {' or '.join(EDGES)}")
    return settings


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit("edge_pins: no rectangular die area")
    die = tuple(int(value) / units for value in die.groups())

    # Find the notch
    # It is the blockage at the origin, which every layer carries.
    notch = None
    for x0, y0, x1, y1 in re.findall(r"- LAYER \S+ RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                     section(text, "BLOCKAGES", needed=False)):
        if int(x0) == 0 and int(y0) == 0:
            notch = (int(x1) / units, int(y1) / units)

    # Place every pin shape
    pins = []
    for entry in section(text, "PINS").split(";\n"):
        name = re.match(r"\s*- (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not name or not place:
            continue
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\S+)(?: [^(]*)?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            corners = [ORIENT[orient](int(x), int(y)) for x, y in ((x0, y0), (x1, y1))]
            xs = sorted(origin_x + x for x, _ in corners)
            ys = sorted(origin_y + y for _, y in corners)
            pins.append((name.group(1), layer, xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units))
    return die, notch, pins


# Place a pin on the north or east edge, which both outlines share
def outer_edge_row(name, layer, x0, y0, x1, y1, right, top):
    if y1 >= top - EDGE_REACH:
        return (name, "north", (x0 + x1) / 2, y1, layer)
    if x1 >= right - EDGE_REACH:
        return (name, "east", x1, (y0 + y1) / 2, layer)
    return None


# Sort the notch pins from the inner corner outwards, the north pins from west to east and the east pins from
# south to north
def sort_l(die, notch, pins):
    notch_x, notch_y = notch
    die_x, die_y = die[2], die[3]
    edges = {edge: [] for edge in EDGES["L"]}
    for name, layer, x0, y0, x1, y1 in pins:
        row = outer_edge_row(name, layer, x0, y0, x1, y1, die_x, die_y)
        if row:
            edges[row[1]].append(row)
        elif notch_x <= x0 <= notch_x + EDGE_REACH and y1 <= notch_y + EDGE_REACH:
            edges["west-facing"].append((name, "west-facing", x0, (y0 + y1) / 2, layer))
        elif notch_y <= y0 <= notch_y + EDGE_REACH and x1 <= notch_x + EDGE_REACH:
            edges["south-facing"].append((name, "south-facing", (x0 + x1) / 2, y0, layer))
        else:
            sys.exit(f"edge_pins: {name} at ({x0:.2f}, {y0:.2f}) um is on no edge of the L")
    edges["west-facing"].sort(key=lambda row: -row[3])
    edges["south-facing"].sort(key=lambda row: -row[2])
    edges["north"].sort(key=lambda row: row[2])
    edges["east"].sort(key=lambda row: row[3])
    return edges


# Measure each pin's centre along its edge, on the notch edges from the inner corner
def offsets_l(edges):
    corner_x = min(row[2] for row in edges["west-facing"])
    corner_y = min(row[3] for row in edges["south-facing"])
    print(f"edge_pins: inner corner at ({corner_x:.2f}, {corner_y:.2f}) um")
    return {"west-facing": lambda x, y: corner_y - y, "south-facing": lambda x, y: corner_x - x,
            "north": lambda x, y: x, "east": lambda x, y: y}


# Sort the south and north pins from west to east and the east pins from south to north
def sort_rectangle(die, pins):
    left, bottom, right, top = die
    edges = {edge: [] for edge in EDGES["rectangle"]}
    for name, layer, x0, y0, x1, y1 in pins:
        row = outer_edge_row(name, layer, x0, y0, x1, y1, right, top)
        if row:
            edges[row[1]].append(row)
        elif y0 <= bottom + EDGE_REACH:
            edges["south"].append((name, "south", (x0 + x1) / 2, y0, layer))
        else:
            sys.exit(f"edge_pins: {name} at ({x0:.2f}, {y0:.2f}) um is on no edge with pins")
    for rows in edges.values():
        rows.sort(key=lambda row: row[3] if row[1] == "east" else row[2])
    return edges


# Measure each pin's centre along its edge from the die's corner at the edge's west or south end
def offsets_rectangle(die):
    left, bottom = die[0], die[1]
    print(f"edge_pins: offsets from ({left:.2f}, {bottom:.2f}) um, west to east on the south and north edges and "
          f"south to north on the east edge")
    return {"south": lambda x, y: x - left, "north": lambda x, y: x - left, "east": lambda x, y: y - bottom}


def main():
    parser = argparse.ArgumentParser(description="Write the order of the pins along every edge.")
    parser.add_argument("def_file")
    parser.add_argument("csv_file", nargs="?")
    parser.add_argument("--settings", required=True, help="the level's settings extract, which names the outline")
    parser.add_argument("--names", choices=sorted({edge for edges in EDGES.values() for edge in edges}),
                        help="print only the pin names of one edge in order, one a line")
    args = parser.parse_args()
    if not args.names and not args.csv_file:
        sys.exit("edge_pins: give a table to write, or --names EDGE")
    outline = read_settings(args.settings)["outline"]
    if args.names and args.names not in EDGES[outline]:
        sys.exit(f"edge_pins: the {outline} has no {args.names} edge")

    # Read the outline
    die, notch, pins = read_def(args.def_file)
    if outline == "L" and notch is None:
        sys.exit("edge_pins: no notch blockage at the origin of the L")
    if outline == "rectangle" and notch is not None:
        sys.exit(f"edge_pins: a notch blockage up to ({notch[0]:.2f}, {notch[1]:.2f}) um in the rectangle")
    if not args.names:
        if notch:
            print(f"edge_pins: notch blocked up to ({notch[0]:.2f}, {notch[1]:.2f}) um, {len(pins)} signal pin shapes")
        else:
            print(f"edge_pins: rectangle {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(pins)} signal pin "
                  f"shapes")

    # Sort the pins along their edges
    edges = sort_l(die, notch, pins) if outline == "L" else sort_rectangle(die, pins)
    if args.names:
        if not edges[args.names]:
            sys.exit(f"edge_pins: no pin on the {args.names} edge")
        print("\n".join(row[0] for row in edges[args.names]))
        return
    empty = [edge for edge, rows in edges.items() if not rows]
    if empty:
        sys.exit(f"edge_pins: no pin on the {' or '.join(empty)} edge of the {outline}")

    # Write the table
    offsets = offsets_l(edges) if outline == "L" else offsets_rectangle(die)
    with open(args.csv_file, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "edge", "offset", "x", "y", "layer"] + (["offset_from"] if outline != "L" else []))
        for edge in EDGES[outline]:
            for name, _, x, y, layer in edges[edge]:
                row = [name, edge, f"{offsets[edge](x, y):.3f}", f"{x:.3f}", f"{y:.3f}", layer]
                writer.writerow(row + ([OFFSET_FROM[edge]] if outline != "L" else []))
    for edge in EDGES[outline]:
        rows = edges[edge]
        names = rows[0][0] if len(rows) == 1 else f"{rows[0][0]} to {rows[-1][0]}"
        print(f"edge_pins: {len(rows)} on the {edge} edge, {names}")
    print(f"edge_pins: wrote {args.csv_file}")


if __name__ == "__main__":
    main()
