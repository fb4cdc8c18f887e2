#!/usr/bin/env python3
# Hand-off check

import argparse
import os
import re
import shutil
import sys
import tempfile

TOP = "wetland_demux"
VIEWS = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_slow.lib", f"{TOP}_fast.lib", f"{TOP}_slow.spef",
         f"{TOP}_fast.spef", f"{TOP}_func.sdc", f"{TOP}_shift.sdc", f"{TOP}_shared.tcl", "edge_pins.csv"]
CORNERS = {
    "slow": {"conditions": "slow_1p08V_125C", "voltage": 1.08, "temperature": 125.0, "capacitance": 1.12},
    "fast": {"conditions": "fast_1p32V_m40C", "voltage": 1.32, "temperature": -40.0, "capacitance": 0.88},
}
CLOCKS = ["core_clk", "fabric_clk"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Failure(Exception):
    pass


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
def netlist_ports(text):
    module = re.search(rf"^module {TOP}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Failure(f"netlist: no module {TOP}")
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for direction, high, low, names in re.findall(pattern, module.group(1), re.M):
        for name in names.split(","):
            for bit in bits(name.strip(), (high, low) if high else None):
                ports[bit] = direction
    return ports


# LEF pins
def lef_pins(text):
    macro = re.search(rf"^MACRO {TOP}\b(.*?)^END {TOP}\b", text, re.M | re.S)
    if not macro:
        raise Failure(f"lef: no macro {TOP}")
    pins = {}
    layers = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s", macro.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        pins[name] = (direction.group(1).lower() if direction else "", use.group(1) if use else "SIGNAL")
        layers[name] = set(re.findall(r"LAYER (\S+) ;", body))
    if not re.search(r"^\s*SIZE [\d.]+ BY [\d.]+ ;", macro.group(1), re.M):
        raise Failure("lef: the macro has no size")
    if not re.search(r"^\s*OBS\b", macro.group(1), re.M):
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


def table_values(group):
    """Every number of a timing group's delay tables."""
    numbers = []
    for table in group[3]:
        if table[0] in ("cell_rise", "cell_fall"):
            for line in table[2]:
                if line.startswith("values"):
                    numbers += [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", line)]
    return numbers


def check_liberty(text, corner, ports):
    facts = CORNERS[corner]
    library = children(liberty_groups(text), "library")
    if len(library) != 1:
        raise Failure(f"{corner} liberty: {len(library)} library groups")
    library = library[0]

    # Operating conditions
    conditions = children(library, "operating_conditions")
    if not conditions or conditions[0][1] != facts["conditions"]:
        found = conditions[0][1] if conditions else "none"
        raise Failure(f"{corner} liberty: operating conditions {found}, not {facts['conditions']}")
    voltage = float(attribute(conditions[0], "voltage"))
    temperature = float(attribute(conditions[0], "temperature"))
    if abs(voltage - facts["voltage"]) > 1e-6 or abs(temperature - facts["temperature"]) > 1e-6:
        raise Failure(f"{corner} liberty: {voltage} V and {temperature} C, not {facts['voltage']} V and "
                      f"{facts['temperature']} C")
    if attribute(library, "default_operating_conditions") != facts["conditions"]:
        raise Failure(f"{corner} liberty: default operating conditions are not {facts['conditions']}")

    # Pins
    cells = [cell for cell in children(library, "cell") if cell[1] == TOP]
    if len(cells) != 1:
        raise Failure(f"{corner} liberty: no cell {TOP}")
    cell = cells[0]
    pins = {}
    for group in children(cell, "pin") + [pin for bus in children(cell, "bus") for pin in children(bus, "pin")]:
        pins[group[1]] = group
    directions = {name: attribute(group, "direction") for name, group in pins.items()}
    compare(f"{corner} liberty", directions, ports)
    supplies = {group[1] for group in children(cell, "pg_pin")}
    if supplies != set(SUPPLIES):
        raise Failure(f"{corner} liberty: supply pins {sorted(supplies)}, not {sorted(SUPPLIES)}")

    # Arcs of each clock
    arcs = {clock: 0 for clock in CLOCKS}
    for name, group in pins.items():
        for timing in children(group, "timing"):
            related = attribute(timing, "related_pin")
            if related in arcs and name != related:
                arcs[related] += 1
    for clock, count in arcs.items():
        if count == 0:
            raise Failure(f"{corner} liberty: no timing arc of {clock}")
    print(f"check_handoff: {corner} liberty at {facts['conditions']}, {len(pins)} pins, "
          + ", ".join(f"{count} arcs of {clock}" for clock, count in arcs.items()))

    # Clock to output of the target stream
    delays = {}
    for name, group in pins.items():
        if name.startswith("tgt_data["):
            values = [value for timing in children(group, "timing")
                      if attribute(timing, "related_pin") == "core_clk"
                      and attribute(timing, "timing_type") == "rising_edge"
                      for value in table_values(timing)]
            if not values:
                raise Failure(f"{corner} liberty: {name} has no clock-to-output arc")
            delays[name] = (min(values), max(values))
    return delays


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


def check_spef(folder, corner):
    with open(os.path.join(folder, f"{TOP}_{corner}.spef")) as handle:
        head = [handle.readline() for _ in range(20)]
    design = [line for line in head if line.startswith("*DESIGN ")]
    unit = [line for line in head if line.startswith("*C_UNIT ")]
    if not design or TOP not in design[0]:
        raise Failure(f"{corner} spef: not of {TOP}")
    scale = CORNERS[corner]["capacitance"]
    if not unit or abs(float(unit[0].split()[1]) - scale) > 1e-6:
        raise Failure(f"{corner} spef: capacitance unit {unit[0].strip() if unit else 'missing'}, "
                      f"expected x {scale}")


def check(folder):
    # Every view
    for name in VIEWS:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Failure(f"{name} is missing or empty")
    with open(os.path.join(folder, f"{TOP}.gds"), "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            raise Failure(f"{TOP}.gds does not begin with a GDS header")
    print(f"check_handoff: {len(VIEWS)} views in {folder}")

    # Netlist ports
    ports = netlist_ports(read(folder, f"{TOP}.v"))
    if not ports:
        raise Failure("netlist: the top module has no ports")
    print(f"check_handoff: netlist top module has {len(ports)} port bits")

    # LEF pins
    pins, layers = lef_pins(read(folder, f"{TOP}.lef"))
    for supply, use in SUPPLIES.items():
        if pins.get(supply, ("", ""))[1] != use or layers.get(supply) != {"TopMetal1"}:
            raise Failure(f"lef: {supply} is not a {use} pin on TopMetal1 alone")
    signals = {name: direction for name, (direction, use) in pins.items() if name not in SUPPLIES}
    compare("lef", signals, ports)
    print(f"check_handoff: lef pins match the netlist, VDD and VSS on TopMetal1")

    # Parasitics
    for corner in CORNERS:
        check_spef(folder, corner)
    print("check_handoff: spef capacitance scaled x "
          + " and x ".join(str(facts["capacitance"]) for facts in CORNERS.values()))

    # Liberty views
    delays = {corner: check_liberty(read(folder, f"{TOP}_{corner}.lib"), corner, ports) for corner in CORNERS}
    if delays["slow"].keys() != delays["fast"].keys():
        raise Failure("liberty: the views differ in their tgt_data arcs")
    slower = [name for name in delays["slow"] if delays["slow"][name][1] > delays["fast"][name][1]]
    if len(slower) != len(delays["slow"]):
        name = sorted(set(delays["slow"]) - set(slower))[0]
        raise Failure(f"liberty: {name} clock-to-output is {delays['slow'][name][1]:.3f} ns slow and "
                      f"{delays['fast'][name][1]:.3f} ns fast, so the fast view holds the slow corner")
    for name in sorted(delays["slow"], key=lambda bit: int(bit[9:-1]))[:3]:
        print(f"check_handoff: {name} clock-to-output {delays['slow'][name][0]:.3f} to "
              f"{delays['slow'][name][1]:.3f} ns slow, {delays['fast'][name][0]:.3f} to "
              f"{delays['fast'][name][1]:.3f} ns fast")
    print(f"check_handoff: clock-to-output slower at the slow corner on all {len(slower)} tgt_data bits")


# Broken copies
def drop_pin(text, name):
    start = text.index(f'pin("{name}")')
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[:start] + text[position + 1:]
    raise ValueError(name)


BROKEN = [
    ("a pin removed from the slow liberty", f"{TOP}_slow.lib", lambda folder, text: drop_pin(text, "tgt_valid"),
     "slow liberty"),
    ("the slow view copied as the fast one", f"{TOP}_fast.lib",
     lambda folder, text: read(folder, f"{TOP}_slow.lib").replace("slow_1p08V_125C", "fast_1p32V_m40C")
     .replace("voltage : 1.08;", "voltage : 1.32;").replace("temperature : 125.0;", "temperature : -40.0;"),
     "fast view holds the slow corner"),
    ("the fabric clock's arcs taken off the fast liberty", f"{TOP}_fast.lib",
     lambda folder, text: text.replace('related_pin : "fabric_clk"', 'related_pin : "core_clk"'),
     "no timing arc of fabric_clk"),
    ("the slow liberty at the fast corner's conditions", f"{TOP}_slow.lib",
     lambda folder, text: text.replace("slow_1p08V_125C", "fast_1p32V_m40C"), "operating conditions"),
    ("a LEF pin turned round", f"{TOP}.lef",
     lambda folder, text: re.sub(r"(PIN tgt_ready\s*\n\s*DIRECTION )INPUT", r"\1OUTPUT", text),
     "tgt_ready is output"),
    ("the fast parasitics unscaled", f"{TOP}_fast.spef",
     lambda folder, text: text.replace("*C_UNIT 0.88 PF", "*C_UNIT 1 PF", 1), "fast spef"),
    ("the pin order missing", "edge_pins.csv", None, "edge_pins.csv is missing"),
]


def check_broken(folder):
    failed = 0
    for what, name, change, reason in BROKEN:
        with tempfile.TemporaryDirectory() as scratch:
            for view in VIEWS:
                if view != name:
                    os.symlink(os.path.abspath(os.path.join(folder, view)), os.path.join(scratch, view))
            if change:
                if name.endswith(".spef"):
                    with open(os.path.join(folder, name)) as source, open(os.path.join(scratch, name), "w") as copy:
                        copy.write(change(folder, source.read(4096)))
                        shutil.copyfileobj(source, copy)
                else:
                    text = read(folder, name)
                    changed = change(folder, text)
                    if changed == text:
                        print(f"check_handoff: broken copy with {what} is unchanged")
                        failed += 1
                        continue
                    with open(os.path.join(scratch, name), "w") as copy:
                        copy.write(changed)
            try:
                check_quietly(scratch)
            except (Failure, OSError, ValueError) as error:
                if reason in str(error):
                    print(f"check_handoff: {what} fails as it must: {error}")
                    continue
                print(f"check_handoff: {what} fails for another reason: {error}")
            else:
                print(f"check_handoff: {what} passes where it must fail")
            failed += 1
    return failed


def check_quietly(folder):
    stdout = sys.stdout
    sys.stdout = open(os.devnull, "w")
    try:
        check(folder)
    finally:
        sys.stdout.close()
        sys.stdout = stdout


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of the macro.")
    parser.add_argument("folder")
    parser.add_argument("--broken", action="store_true", help="check broken copies, each of which must fail")
    args = parser.parse_args()
    if args.broken:
        failed = check_broken(args.folder)
        print(f"{len(BROKEN) - failed} passed, {failed} failed")
        sys.exit(1 if failed else 0)
    try:
        check(args.folder)
    except (Failure, OSError, ValueError) as error:
        print(f"check_handoff: FAIL: {error}")
        sys.exit(1)
    print("check_handoff: PASS")


if __name__ == "__main__":
    main()
