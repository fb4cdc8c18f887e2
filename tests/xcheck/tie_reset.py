#!/usr/bin/env python3
# Reset tie-off for the negative test

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
RESET = re.compile(r"\.RESET_B\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description="write a copy of a netlist with the reset pins of one unit tied high")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--unit", default="u_core_reset_sync", help="instance name prefix of the flops to tie")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    # Collect the reset pins of the unit's flops
    edits = []
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        if not name.startswith(args.unit + ".") and not name.startswith(args.unit + "/"):
            continue
        end = text.index(";", match.end())
        pin = RESET.search(text, match.end(), end)
        if pin:
            edits.append((pin.start(1), pin.end(1), name, pin.group(1).strip()))
    if not edits:
        sys.exit(f"tie_reset: no flop of {args.unit} with a reset pin in {args.netlist}")

    # Tie them high, last first so that earlier spans stay valid
    for start, end, name, net in reversed(edits):
        text = text[:start] + "1'b1" + text[end:]
        print(f"tie_reset: RESET_B of {name} tied high, was {net}", file=sys.stderr)

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
