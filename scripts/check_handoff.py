#!/usr/bin/env python3
# Hand-off check

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile

TOP = "wetland_demux"
CORNERS = {
    "slow": {"conditions": "slow_1p08V_125C", "voltage": 1.08, "temperature": 125.0, "capacitance": 1.12},
    "fast": {"conditions": "fast_1p32V_m40C", "voltage": 1.32, "temperature": -40.0, "capacitance": 0.88},
}
CLOCKS = ["core_clk", "fabric_clk"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Clock periods of each mode, and the clock of each scan chain
MODES = {
    "func": {"core_clk": 6.667, "fabric_clk": 13.25},
    "shift": {"core_clk": 40.0, "fabric_clk": 40.0},
}
SCAN_CLOCKS = {chain: "fabric_clk" if chain == 7 else "core_clk" for chain in range(8)}
RESETS = ["core_rst_n", "fabric_rst_n"]

VIEWS = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v",
         *(f"{TOP}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS),
         *(f"{TOP}_{corner}.spef" for corner in CORNERS), *(f"{TOP}_{mode}.sdc" for mode in MODES), "edge_pins.csv"]
CHECK_SDC = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "check_sdc.tcl")
TIMER_LIMIT_S = 900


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


def check_liberty(text, mode, corner, ports):
    facts = CORNERS[corner]
    what = f"{mode} {corner} liberty"
    library = children(liberty_groups(text), "library")
    if len(library) != 1:
        raise Failure(f"{what}: {len(library)} library groups")
    library = library[0]
    if library[1] != f"{TOP}_{mode}_{corner}":
        raise Failure(f"{what}: library {library[1]}, not {TOP}_{mode}_{corner}")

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
    cells = [cell for cell in children(library, "cell") if cell[1] == TOP]
    if len(cells) != 1:
        raise Failure(f"{what}: no cell {TOP}")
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


# Delivered constraints
def run_timer(folder, mode, corner, timer, logs):
    """Read the mode's constraints in a plain timer session at one corner and return its report."""
    what = f"{mode} constraints at {corner}"
    log_path = os.path.join(logs, f"check_sdc_{mode}_{corner}.log")
    env = dict(os.environ, CHECK_SDC=os.path.join(folder, f"{TOP}_{mode}.sdc"), CHECK_TOP=TOP,
               CHECK_LIBERTY=" ".join(timer["libraries"][corner]), CHECK_NETLIST=os.path.join(folder, f"{TOP}.v"),
               CHECK_SPEF=os.path.join(folder, f"{TOP}_{corner}.spef"))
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


def check_constraints(folder, mode, timer, logs):
    slack = {corner: run_timer(folder, mode, corner, timer, logs) for corner in CORNERS}

    # Port budgets resolved in the file
    text = read(folder, f"{TOP}_{mode}.sdc")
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


def check(folder, timer, logs):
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

    # Liberty views of each mode
    for mode in MODES:
        delays = {corner: check_liberty(read(folder, f"{TOP}_{mode}_{corner}.lib"), mode, corner, ports)
                  for corner in CORNERS}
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

    # Constraints of each mode
    for mode in MODES:
        check_constraints(folder, mode, timer, logs)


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


def first_reference_to(text, pin):
    return re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", f"-reference_pin [get_pins {{{pin}}}]", text, count=1)


BROKEN = [
    ("a pin removed from the slow functional liberty", f"{TOP}_func_slow.lib",
     lambda folder, text: drop_pin(text, "tgt_valid"), "func slow liberty"),
    ("the slow view copied as the fast one", f"{TOP}_func_fast.lib",
     lambda folder, text: read(folder, f"{TOP}_func_slow.lib").replace(f"{TOP}_func_slow", f"{TOP}_func_fast")
     .replace("slow_1p08V_125C", "fast_1p32V_m40C").replace("voltage : 1.08;", "voltage : 1.32;")
     .replace("temperature : 125.0;", "temperature : -40.0;"),
     "fast view holds the slow corner"),
    ("the fabric clock's arcs taken off the fast liberty", f"{TOP}_func_fast.lib",
     lambda folder, text: text.replace('related_pin : "fabric_clk"', 'related_pin : "core_clk"'),
     "no timing arc of fabric_clk"),
    ("the slow liberty at the fast corner's conditions", f"{TOP}_func_slow.lib",
     lambda folder, text: text.replace("slow_1p08V_125C", "fast_1p32V_m40C"), "operating conditions"),
    ("the functional view delivered as the shift one", f"{TOP}_shift_slow.lib",
     lambda folder, text: read(folder, f"{TOP}_func_slow.lib").replace(f"{TOP}_func_slow", f"{TOP}_shift_slow"),
     "core_rst_n has timing arcs"),
    ("the last chain's scan input timed on the core clock", f"{TOP}_shift_fast.lib",
     lambda folder, text: edit_pin(text, "scan_in[7]", 'related_pin : "fabric_clk"', 'related_pin : "core_clk"'),
     "scan_in[7] has no"),
    ("the hold arcs of an ADC pin taken off the slow liberty", f"{TOP}_func_slow.lib",
     lambda folder, text: edit_pin(text, "adc_chirp", "timing_type : hold_rising", "timing_type : non_seq_hold_rising"),
     "on the 21 ADC pins"),
    ("a LEF pin turned round", f"{TOP}.lef",
     lambda folder, text: re.sub(r"(PIN tgt_ready\s*\n\s*DIRECTION )INPUT", r"\1OUTPUT", text),
     "tgt_ready is output"),
    ("the fast parasitics unscaled", f"{TOP}_fast.spef",
     lambda folder, text: text.replace("*C_UNIT 0.88 PF", "*C_UNIT 1 PF", 1), "fast spef"),
    ("functional constraints that source the sign-off helper", f"{TOP}_func.sdc",
     lambda folder, text: "source /opt/signoff/sdc.tcl\n" + text, "sources /opt/signoff/sdc.tcl"),
    ("shift constraints with a reference pin that the netlist lacks", f"{TOP}_shift.sdc",
     lambda folder, text: first_reference_to(text, "u_missing_register/CLK"), "'u_missing_register/CLK' not found"),
    ("the functional constraints delivered as the shift ones", f"{TOP}_shift.sdc",
     lambda folder, text: read(folder, f"{TOP}_func.sdc"), "not 40 ns"),
    ("the pin order missing", "edge_pins.csv", None, "edge_pins.csv is missing"),
]


def check_broken(folder, timer, scratch_root):
    failed = 0
    for what, name, change, reason in BROKEN:
        with tempfile.TemporaryDirectory(dir=scratch_root) as scratch:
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
                check_quietly(scratch, timer, scratch)
            except (Failure, OSError, ValueError) as error:
                if reason in str(error):
                    print(f"check_handoff: {what} fails as it must: {error}")
                    continue
                print(f"check_handoff: {what} fails for another reason: {error}")
            else:
                print(f"check_handoff: {what} passes where it must fail")
            failed += 1
    return failed


def check_quietly(folder, timer, logs):
    stdout = sys.stdout
    sys.stdout = open(os.devnull, "w")
    try:
        check(folder, timer, logs)
    finally:
        sys.stdout.close()
        sys.stdout = stdout


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of the macro.")
    parser.add_argument("folder")
    parser.add_argument("--broken", action="store_true", help="check broken copies, each of which must fail")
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
    if args.broken:
        failed = check_broken(args.folder, timer, args.scratch)
        print(f"{len(BROKEN) - failed} passed, {failed} failed")
        sys.exit(1 if failed else 0)
    try:
        check(args.folder, timer, args.scratch)
    except (Failure, OSError, ValueError) as error:
        print(f"check_handoff: FAIL: {error}")
        sys.exit(1)
    print("check_handoff: PASS")


if __name__ == "__main__":
    main()
