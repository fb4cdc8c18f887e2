#!/usr/bin/env python3
"""Broken copies of a netlist for the equivalence check"""

import argparse
import re
import sys
from pathlib import Path

# One cell instance: type, name and pin list up to its semicolon
INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)(\s+)(\S+)(\s*\()(.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def pins_of(body):
    return {name: net.strip() for name, net in PIN.findall(body)}


def in_unit(pins, unit):
    """A net of the instance or register named, by its escaped hierarchical name"""
    return any(re.match(rf"\\{re.escape(unit)}[.\[ ]", net + " ") for net in pins.values())


def change_cell(text, unit):
    """Turn the first two-input AND on a net of the unit into an OR with the same pins."""
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(2), match.group(4), match.group(6)
        pins = pins_of(body)
        if cell != "sg13g2_and2_1" or not in_unit(pins, unit) or pins["A"] == pins["B"]:
            continue
        print(f"break_netlist: {name} changed from sg13g2_and2_1 to sg13g2_or2_1 (A {pins['A']}, B {pins['B']})")
        start, end = match.span(2)
        return text[:start] + "sg13g2_or2_1" + text[end:]
    raise SystemExit(f"break_netlist: no two-input AND on a net of {unit}")


def swap_inputs(text, unit):
    """Swap the inverted and the plain input of the first NAND with one inverted input on a net of the unit."""
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(2), match.group(4), match.group(6)
        pins = pins_of(body)
        if cell != "sg13g2_nand2b_1" or not in_unit(pins, unit) or pins["A_N"] == pins["B"]:
            continue
        print(f"break_netlist: {name} (sg13g2_nand2b_1) has its inputs A_N {pins['A_N']} and B {pins['B']} swapped")
        raw = {pin: net for pin, net in PIN.findall(body)}
        swapped = PIN.sub(lambda item: f".{item.group(1)}({raw['B' if item.group(1) == 'A_N' else 'A_N']})"
                          if item.group(1) in ("A_N", "B") else item.group(0), body)
        start, end = match.span(6)
        return text[:start] + swapped + text[end:]
    raise SystemExit(f"break_netlist: no NAND with an inverted input on a net of {unit}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cell", "swap"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--unit", required=True, help="instance whose nets the gate touches")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    broken = change_cell(text, args.unit) if args.fault == "cell" else swap_inputs(text, args.unit)
    if broken == text:
        sys.exit("break_netlist: the copy is unchanged")
    Path(args.output).write_text(broken)


if __name__ == "__main__":
    main()
