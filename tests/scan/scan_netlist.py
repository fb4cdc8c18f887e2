#!/usr/bin/env python3
# Scan netlist helper

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
SCAN_DATA = re.compile(r"\.SCD\(([^()]*)\)")


def read(path):
    with open(path) as netlist:
        return netlist.read()


# Find every kit cell instance
def instances(text):
    for match in INSTANCE.finditer(text):
        end = text.index(";", match.end())
        yield match.group(1), match.group(2), match.start(), end


# List the SCD connections in file order
def scan_pins(text):
    pins = []
    for cell, name, start, end in instances(text):
        if not cell.startswith("sg13g2_sdf"):
            continue
        match = SCAN_DATA.search(text, start, end)
        if match is None:
            sys.exit(f"scan_netlist: {name} has no SCD connection")
        pins.append((name, match.start(1), match.end(1), match.group(1).strip()))
    return pins


def count(args):
    text = read(args.netlist)
    scan = plain = 0
    for cell, name, start, end in instances(text):
        if cell.startswith("sg13g2_sdf"):
            scan += 1
        elif re.match(r"sg13g2_df", cell):
            plain += 1
            print(f"scan_netlist: {name} ({cell}) is not a scan flop", file=sys.stderr)
    if scan == 0:
        sys.exit(f"scan_netlist: no scan flop in {args.netlist}")
    if plain:
        sys.exit(f"scan_netlist: {plain} flops of {args.netlist} are not scan flops")
    print(scan)


def edit(args):
    text = read(args.netlist)
    # Leave chain heads alone so that the fault lies inside a chain
    pins = [pin for pin in scan_pins(text) if not pin[3].startswith("scan_in")]
    if len(pins) < 2:
        sys.exit(f"scan_netlist: {args.netlist} has too few stitched scan flops to break")
    if args.mode == "cut":
        name, start, end, net = pins[len(pins) // 2]
        text = text[:start] + text[end:]
        print(f"scan_netlist: cut SCD of {name} from {net}", file=sys.stderr)
    else:
        first = pins[len(pins) // 3]
        second = pins[2 * len(pins) // 3]
        edits = sorted([(first[1], first[2], second[3]), (second[1], second[2], first[3])], reverse=True)
        for start, end, net in edits:
            # An escaped name ends at white space, so keep one after it.
            text = text[:start] + net + " " + text[end:]
        print(f"scan_netlist: swapped SCD of {first[0]} ({first[3]}) and {second[0]} ({second[3]})",
              file=sys.stderr)
    with open(args.output, "w") as output:
        output.write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    counting = commands.add_parser("count", help="print the number of scan flops")
    counting.add_argument("netlist")
    counting.set_defaults(run=count)
    for mode in ("cut", "swap"):
        breaking = commands.add_parser(mode, help=f"write a copy with one scan connection {mode}")
        breaking.add_argument("netlist")
        breaking.add_argument("output")
        breaking.set_defaults(run=edit, mode=mode)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
