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


# Cells with two inputs that are not interchangeable, and those two pins
UNEQUAL_PINS = {
    "sg13g2_nand2b_1": ("A_N", "B"),
    "sg13g2_nor2b_1": ("A", "B_N"),
    "sg13g2_a21oi_1": ("A1", "B1"),
    "sg13g2_o21ai_1": ("A1", "B1"),
    "sg13g2_mux2_1": ("A0", "S"),
}


def swap_inputs(text, unit):
    """Swap two inputs that are not interchangeable of the first such gate on a net of the unit."""
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(2), match.group(4), match.group(6)
        pins = pins_of(body)
        if cell not in UNEQUAL_PINS or not in_unit(pins, unit):
            continue
        first, second = UNEQUAL_PINS[cell]
        if pins[first] == pins[second]:
            continue
        print(f"break_netlist: {name} ({cell}) has its inputs {first} {pins[first]} and {second} {pins[second]} swapped")
        raw = dict(PIN.findall(body))
        other = {first: second, second: first}
        swapped = PIN.sub(lambda item: f".{item.group(1)}({raw[other[item.group(1)]]})"
                          if item.group(1) in other else item.group(0), body)
        start, end = match.span(6)
        return text[:start] + swapped + text[end:]
    raise SystemExit(f"break_netlist: no gate with inputs that are not interchangeable on a net of {unit}")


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
