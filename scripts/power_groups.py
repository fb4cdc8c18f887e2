#!/usr/bin/env python3
# Power by group

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

LIBERTY_TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/)
  | (?P<open>(?P<group>[A-Za-z_][\w.]*)\s*\((?P<group_name>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<attribute>(?P<key>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;)
  | (?P<complex>[A-Za-z_][\w.]*\s*\([^)]*\)\s*;)
""", re.S | re.X)

DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_END = re.compile(r"(?:^|\s)[+;]")
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)\.")


class Failure(Exception):
    pass


class Cell:
    def __init__(self):
        self.pins = {}
        self.sequential = False
        self.memory = False
        self.clock_gate = False

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.get("direction") == "output"]

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.get("direction") == "input"]

    def clock_pins(self):
        return [name for name, pin in self.pins.items()
                if pin.get("clock") == "true" or pin.get("clock_gate_clock_pin") == "true"]

    def is_buffer_or_inverter(self):
        outputs = self.outputs()
        inputs = self.inputs()
        if len(outputs) != 1 or len(inputs) != 1:
            return False
        function = re.sub(r"[\s()]", "", self.pins[outputs[0]].get("function", ""))
        return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")


def unquote(text):
    return text.strip().strip('"').strip()


def read_liberty(path, cells):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read the Liberty file {path}: {error.strerror}")
    text = text.replace("\\\n", " ")

    # Walk the groups, keeping the cell and pin that each attribute lies in
    stack = []
    cell = None
    for token in LIBERTY_TOKEN.finditer(text):
        if token.group("open"):
            group = token.group("group")
            name = unquote(token.group("group_name"))
            stack.append((group, name))
            if group == "cell":
                cell = cells.setdefault(name, Cell())
            elif group in ("pin", "bus") and len(stack) > 1 and stack[-2][0] == "cell":
                cell.pins.setdefault(name, {})
            elif group in ("ff", "latch", "ff_bank", "latch_bank") and cell is not None:
                cell.sequential = True
            elif group == "memory" and cell is not None:
                cell.memory = True
        elif token.group("close"):
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            group, _ = stack.pop()
            if group == "cell":
                cell = None
        elif token.group("attribute") and cell is not None:
            key = token.group("key")
            value = unquote(token.group("value"))
            if key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif len(stack) > 1 and stack[-1][0] in ("pin", "bus") and stack[-2][0] == "cell":
                cell.pins[stack[-1][1]][key] = value
    if stack:
        raise Failure(f"{path}: the file ends inside group {stack[-1][0]}")


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the power table {path}: {error.strerror}")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{path}: the first line is not the header {' '.join(header)}")

    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(header)}: {line[:80]!r}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: a power field is not a number: {line[:80]!r}")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise Failure(f"{path}:{number}: a power field is not finite: {line[:80]!r}")
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            raise Failure(f"{path}:{number}: the total {total:g} W is not the sum of its parts")
        rows.append((fields[0], fields[1], total))
    if not rows:
        raise Failure(f"{path}: the table has no rows")
    return rows


def read_reported_total(path):
    try:
        report = json.loads(Path(path).read_text())
        return float(report["figures"]["power_mw"]), report
    except OSError as error:
        raise Failure(f"cannot read the sign-off report {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path}: no power figure (figures.power_mw)")


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read the layout {path}: {error.strerror}")

    # Keep the components and the connections of every net, skipping the wiring
    components = {}
    pin_net = {}
    net_pins = defaultdict(list)
    section = None
    statement = None
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("END "):
                section = None
                continue
            if re.match(r"(COMPONENTS|NETS)\s+\d+\s*;", text):
                section = text.split()[0]
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                fields = text.split()
                components[fields[1].replace("\\", "")] = fields[2]
                continue
            if section != "NETS":
                continue
            if text.startswith("- "):
                statement = text
            elif statement is not None:
                statement += " " + text
            else:
                continue

            # Take the connections, which end at the first option or the semicolon
            if NET_END.search(statement):
                connections = NET_END.split(statement)[0]
                name = statement.split()[1]
                for instance, pin in DEF_CONNECTION.findall(connections):
                    instance = instance.replace("\\", "")
                    pin_net[(instance, pin)] = name
                    net_pins[name].append((instance, pin))
                statement = None
    if not components or not net_pins:
        raise Failure(f"{path}: no components or nets found")
    return components, pin_net, net_pins


def trace_clock_trees(components, pin_net, net_pins, cells):
    # Walk back from every clock pin through buffers, inverters and clock gates
    # Tie cells hold the test clocks of the SRAMs, so a driver without inputs ends a walk.
    tree = set()
    foreign = set()
    pending = []
    sinks = 0
    for instance, cell_name in components.items():
        cell = cells.get(cell_name)
        if cell is None or cell.is_buffer_or_inverter():
            continue
        for pin in cell.clock_pins():
            if (instance, pin) in pin_net:
                pending.append(pin_net[(instance, pin)])
                sinks += 1

    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in net_pins[net]:
            if instance == "PIN":
                continue
            cell = cells.get(components.get(instance))
            if cell is None or pin not in cell.outputs() or not cell.inputs():
                continue
            if cell.clock_gate or cell.is_buffer_or_inverter():
                tree.add(instance)
                inputs = cell.clock_pins() if cell.clock_gate else cell.inputs()
                pending.extend(pin_net[(instance, name)] for name in inputs if (instance, name) in pin_net)
            else:
                foreign.add(instance)
    return tree, foreign, sinks, seen


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off power table of a layout by group.")
    parser.add_argument("--table", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the same layout")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--report", help="report.json of the same run (default: beside the power folder)")
    parser.add_argument("--bank-unit", default="u_fft_banks")
    parser.add_argument("--bank-estimate-mw", type=float, default=23.8,
                        help="the banks' power estimated from the macro's energies per access")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    print(f"power: {len(cells)} cells in {len(args.liberty)} Liberty files")

    rows = read_table(args.table)
    total_w = sum(row[2] for row in rows)
    report_path = args.report or Path(args.table).resolve().parent.parent / "report.json"
    reported_mw, report = read_reported_total(report_path)
    if not math.isclose(total_w * 1e3, reported_mw, rel_tol=1e-6, abs_tol=1e-6):
        raise Failure(f"the rows add up to {total_w * 1e3:.4f} mW, the sign-off report gives {reported_mw:.4f} mW")
    print(f"power: {len(rows)} rows, {total_w * 1e3:.3f} mW, as the sign-off report gives")

    # Check that the layout is the one that was measured
    components, pin_net, net_pins = read_def(args.layout)
    print(f"power: {len(components)} components and {len(net_pins)} nets in {args.layout}")
    for instance, cell_name, _ in rows:
        if components.get(instance) != cell_name:
            raise Failure(f"{instance} ({cell_name}) is not in the layout as that cell: the table and the DEF differ")
        if cell_name not in cells:
            raise Failure(f"cell {cell_name} of {instance} is in no Liberty file given")

    tree, foreign, sinks, clock_nets = trace_clock_trees(components, pin_net, net_pins, cells)
    gates = sum(1 for instance in tree if cells[components[instance]].clock_gate)
    print(f"power: clock trees traced back from {sinks} clock pins, over {len(clock_nets)} nets: "
          f"{len(tree) - gates} buffers and inverters, {gates} clock gates")
    if foreign:
        print(f"power: {len(foreign)} other cells drive clock nets and count with their own group, "
              f"such as {sorted(foreign)[0]}")

    # Sort every row into its group
    groups = defaultdict(lambda: [0, 0.0])
    srams = defaultdict(lambda: [0, 0.0])
    registers = defaultdict(lambda: [0, 0.0])
    buffers = [0, 0.0]
    for instance, cell_name, power in rows:
        cell = cells[cell_name]
        unit_match = UNIT.match(instance)
        unit = unit_match.group(1) if unit_match else "top level"
        if cell.memory:
            group = "SRAMs"
            srams[unit][0] += 1
            srams[unit][1] += power
        elif instance in tree or cell.clock_gate:
            group = "clock trees"
        elif cell.sequential:
            group = "registers"
            registers[unit][0] += 1
            registers[unit][1] += power
        else:
            group = "logic"
            if cell.is_buffer_or_inverter():
                buffers[0] += 1
                buffers[1] += power
        groups[group][0] += 1
        groups[group][1] += power

    # Print the tables
    def line(name, count, power, indent=0):
        print(f"{' ' * indent}{name:<{34 - indent}} {count:>7} {power * 1e3:>9.3f} {100 * power / total_w:>6.1f}%")

    print()
    print(f"{'group':<34} {'cells':>7} {'mW':>9} {'share':>7}")
    for name in ("SRAMs", "clock trees", "registers", "logic"):
        line(name, *groups[name])
        if name == "SRAMs":
            for unit, (count, power) in sorted(srams.items(), key=lambda item: -item[1][1]):
                line(unit, count, power, indent=2)
        if name == "logic":
            line("buffers and inverters", *buffers, indent=2)
    line("total", len(rows), total_w)

    print()
    print(f"{'registers by unit':<34} {'cells':>7} {'mW':>9} {'share':>7}")
    for unit, (count, power) in sorted(registers.items(), key=lambda item: -item[1][1]):
        line(unit, count, power)

    print()
    banks = srams.get(args.bank_unit, [0, 0.0])
    print(f"power: {args.bank_unit}: {banks[0]} SRAMs, {banks[1] * 1e3:.2f} mW measured, "
          f"{args.bank_estimate_mw:.1f} mW estimated from the energy per access")
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            print(f"power: sign-off figure: {item.get('text')}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
