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

# A pin belongs to an inner edge if it starts within this distance of the notch obstruction, in microns.
EDGE_REACH = 1.0


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        sys.exit(f"edge_pins: no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    # Find the notch
    # It is the blockage at the origin, which every layer carries.
    notch = None
    for x0, y0, x1, y1 in re.findall(r"- LAYER \S+ RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                     section(text, "BLOCKAGES")):
        if int(x0) == 0 and int(y0) == 0:
            notch = (int(x1) / units, int(y1) / units)
    if notch is None:
        sys.exit("edge_pins: no notch blockage at the origin")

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
    return notch, pins


def main():
    parser = argparse.ArgumentParser(description="Write the order of the pins along every edge.")
    parser.add_argument("def_file")
    parser.add_argument("csv_file", nargs="?")
    parser.add_argument("--names", choices=["north", "east", "west-facing", "south-facing"],
                        help="print only the pin names of one edge in order, one a line")
    args = parser.parse_args()
    if not args.names and not args.csv_file:
        sys.exit("edge_pins: give a table to write, or --names EDGE")

    (notch_x, notch_y), pins = read_def(args.def_file)
    if not args.names:
        print(f"edge_pins: notch blocked up to ({notch_x:.2f}, {notch_y:.2f}) um, {len(pins)} signal pin shapes")

    # Sort the notch pins from the inner corner outwards, the north pins from west to east and the east
    # pins from south to north
    die_x = max(row[4] for row in pins)
    die_y = max(row[5] for row in pins)
    west_facing = []
    south_facing = []
    north = []
    east = []
    for name, layer, x0, y0, x1, y1 in pins:
        if y1 >= die_y - EDGE_REACH:
            north.append((name, "north", (x0 + x1) / 2, y1, layer))
        elif x1 >= die_x - EDGE_REACH:
            east.append((name, "east", x1, (y0 + y1) / 2, layer))
        elif notch_x <= x0 <= notch_x + EDGE_REACH and y1 <= notch_y + EDGE_REACH:
            west_facing.append((name, "west-facing", x0, (y0 + y1) / 2, layer))
        elif notch_y <= y0 <= notch_y + EDGE_REACH and x1 <= notch_x + EDGE_REACH:
            south_facing.append((name, "south-facing", (x0 + x1) / 2, y0, layer))
    west_facing.sort(key=lambda row: -row[3])
    south_facing.sort(key=lambda row: -row[2])
    north.sort(key=lambda row: row[2])
    east.sort(key=lambda row: row[3])
    if args.names:
        rows = {"north": north, "east": east, "west-facing": west_facing, "south-facing": south_facing}[args.names]
        if not rows:
            sys.exit(f"edge_pins: no pin on the {args.names} edge")
        print("\n".join(row[0] for row in rows))
        return
    if not west_facing or not south_facing:
        sys.exit(f"edge_pins: {len(west_facing)} west-facing and {len(south_facing)} south-facing pins, "
                 "both edges must carry pins")

    # Measure each pin's centre from the inner corner along its edge
    corner_x = min(row[2] for row in west_facing)
    corner_y = min(row[3] for row in south_facing)
    print(f"edge_pins: inner corner at ({corner_x:.2f}, {corner_y:.2f}) um")
    if not north or not east:
        sys.exit(f"edge_pins: {len(north)} north and {len(east)} east pins, both edges must carry pins")

    # Write the table
    with open(args.csv_file, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "edge", "offset", "x", "y", "layer"])
        for name, edge, x, y, layer in west_facing + south_facing + north + east:
            offset = {"west-facing": corner_y - y, "south-facing": corner_x - x, "north": x, "east": y}[edge]
            writer.writerow([name, edge, f"{offset:.3f}", f"{x:.3f}", f"{y:.3f}", layer])
    for rows in (west_facing, south_facing, north, east):
        names = rows[0][0] if len(rows) == 1 else f"{rows[0][0]} to {rows[-1][0]}"
        print(f"edge_pins: {len(rows)} on the {rows[0][1]} edge, {names}")
    print(f"edge_pins: wrote {args.csv_file}")


if __name__ == "__main__":
    main()
