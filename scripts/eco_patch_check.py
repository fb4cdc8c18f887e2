#!/usr/bin/env python3
"""ECO netlist patch check"""

import argparse
import json
import re
import sys
import tempfile
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import Netlist, Prover, Stimulus, endpoints, read_liberty, simulate, source_key, trace_identity  # noqa: E402

GENERATOR = "scripts/eco_patch_check.py"
START = time.monotonic()


def say(message):
    print(f"eco_patch_check: [{time.monotonic() - START:7.1f} s] {message}", flush=True)


def fail(message):
    print(f"eco_patch_check: ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def verilog_name(name, buses):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", name)
    if match and match.group(1) in buses:
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def apply_patch(layout_path, layout, patch, out_path):
    """Write the routed netlist with the patch applied, new flops as plain flops on their clock roots."""
    text = Path(layout_path).read_text()

    def net_of(reference):
        if isinstance(reference, str):
            return verilog_name(reference, layout.buses)
        if "const" in reference:
            return f"1'b{reference['const']}"
        inst, pin = reference["driver"].rsplit("/", 1)
        instance = layout.instances.get(inst)
        if instance is None or pin not in instance.pins:
            fail(f"patch names {reference['driver']}, which the layout lacks")
        if layout.driver.get(instance.pins[pin]) != (inst, pin):
            fail(f"{reference['driver']} does not drive a net in the layout")
        return verilog_name(instance.pins[pin], layout.buses)

    # Move the endpoints
    edits = []
    for endpoint in patch["endpoints"]:
        head = re.compile(r"\s" + re.escape(verilog_name(endpoint["inst"], {})) + r"\s*\(")
        found = list(head.finditer(text))
        if len(found) != 1:
            fail(f"instance {endpoint['inst']} found {len(found)} times in {layout_path}")
        start = found[0].start()
        end = text.index(";", start)
        statement = text[start:end]
        pin = re.compile(r"\." + re.escape(endpoint["pin"]) + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)")
        pins = list(pin.finditer(statement))
        if len(pins) != 1:
            fail(f"pin {endpoint['pin']} of {endpoint['inst']} found {len(pins)} times")
        replaced = statement[:pins[0].start()] + f".{endpoint['pin']}({net_of(endpoint['net'])})" + statement[pins[0].end():]
        edits.append((start, end, replaced))
    for start, end, replaced in sorted(edits, reverse=True):
        text = text[:start] + replaced + text[end:]

    # Declare the new nets after the last declaration, since some are read by existing instances
    declarations = []
    for name in patch["nets"]:
        if name in layout.driver or name in layout.declared:
            fail(f"new net {name} exists in the layout")
        declarations.append(f" wire {verilog_name(name, {})};")
    last = None
    for last in re.finditer(r"^\s*(?:wire|input|output)\s[^;]*;", text, re.M):
        pass
    if last is None:
        fail(f"no declarations in {layout_path}")
    text = text[:last.end()] + "\n" + "\n".join(declarations) + text[last.end():]

    # Add the gates and registers
    lines = ["  // added by " + GENERATOR]
    for cell in patch["cells"]:
        pins = ", ".join(f".{pin}({net_of(reference)})" for pin, reference in cell["pins"].items())
        lines.append(f" {cell['master']} {verilog_name(cell['name'], {})} ({pins});")
    for register in patch["registers"]:
        clock = register["clock"]
        if clock["gate"]:
            gate = layout.instances[clock["gate"]]
            clock_net = verilog_name(gate.pins["GCLK"], layout.buses)
        else:
            clock_net = verilog_name(clock["port"], layout.buses)
        pins = [f".{pin}({net_of(reference)})" for pin, reference in register["pins"].items()]
        pins.append(f".CLK({clock_net})")
        lines.append(f" {register['master']} {verilog_name(register['name'], {})} ({', '.join(pins)});")
    position = text.rindex("endmodule")
    text = text[:position] + "\n".join(lines) + "\n" + text[position:]
    text = f"// generated-by: {GENERATOR} from {layout_path} and the netlist patch\n" + text
    Path(out_path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Apply the ECO patch to the routed netlist and prove it equal to the new netlist.")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released routed database")
    parser.add_argument("--patch", required=True, help="patch.json")
    parser.add_argument("--liberty", required=True, nargs="+", action="extend")
    parser.add_argument("--out", required=True, help="patched netlist to write")
    parser.add_argument("--report", required=True, help="check report to write")
    parser.add_argument("--scratch", default=None, help="folder for proof files")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--scan-output", action="append", default=None)
    args = parser.parse_args()

    for path in [args.new, args.layout, args.patch] + args.liberty:
        if not Path(path).is_file():
            fail(f"no file {path}")
    library = {}
    for path in args.liberty:
        read_liberty(path, library)
    patch = json.loads(Path(args.patch).read_text())
    layout = Netlist(args.layout)
    layout.bind(library)
    say(f"applying {args.patch} to {args.layout}")
    apply_patch(args.layout, layout, patch, args.out)
    say(f"wrote {args.out}")

    # Read both netlists back
    patched = Netlist(args.out)
    patched.bind(library)
    new = Netlist(args.new)
    new.bind(library)
    say(f"patched: {len(patched.instances)} instances, new: {len(new.instances)} instances")
    patched_registers = {name for name, kind in patched.kind.items() if kind == "ff"}
    new_registers = {name for name, kind in new.kind.items() if kind == "ff"}
    if patched_registers != new_registers:
        fail(f"register sets differ: {sorted(patched_registers ^ new_registers)[:10]}")

    # Pair every endpoint
    scan_outputs = set(args.scan_output or ["scan_out"])
    patched_points = endpoints(patched)
    new_points = endpoints(new)
    if set(patched_points) != set(new_points):
        fail(f"endpoint sets differ: {sorted(set(patched_points) ^ set(new_points))[:10]}")
    clock_keys, logic_keys, skipped = [], [], []
    for key in sorted(new_points):
        if not key[0] and re.sub(r"\[\d+\]$", "", key[1]) in scan_outputs:
            skipped.append(key)
        elif key[1] == "CLK":
            clock_keys.append(key)
        else:
            logic_keys.append(key)
    clock_differs = [key for key in clock_keys
                     if source_key(patched, trace_identity(patched, patched_points[key]))
                     != source_key(new, trace_identity(new, new_points[key]))]
    say(f"{len(clock_keys)} clock pins compared, {len(clock_differs)} differ")

    # Simulate, then prove every logic endpoint
    stimulus = Stimulus(7, 1 << 15, 1 << 12)
    patched_signature, _ = simulate(patched, stimulus)
    new_signature, _ = simulate(new, stimulus)
    simulated_differs = [key for key in logic_keys
                         if patched_signature[patched_points[key]] != new_signature[new_points[key]]]
    say(f"{len(logic_keys)} logic endpoints simulated, {len(simulated_differs)} differ")
    if args.scratch:
        scratch = Path(args.scratch)
    else:
        scratch_folder = tempfile.TemporaryDirectory(prefix="eco_patch_check_")
        scratch = Path(scratch_folder.name)
    prover = Prover(scratch, args.jobs)
    pairs = [(patched_points[key], new_points[key]) for key in logic_keys if key not in simulated_differs]
    verdicts = prover.prove(pairs, patched, new, "check")
    counts = Counter(verdicts.values())
    say(f"{len(set(pairs))} distinct endpoint pairs proved: {dict(counts)}")
    failures = [key for key in logic_keys if key in simulated_differs
                or verdicts[(patched_points[key], new_points[key])] != "equal"]

    lines = [f"# generated-by: {GENERATOR}", "",
             f"Patched netlist {args.out} against {args.new}, register by register.", "",
             f"  registers paired by name          {len(new_registers)}",
             f"  clock pins compared               {len(clock_keys)}, {len(clock_differs)} differ",
             f"  logic endpoints (D, RESET_B, clock-gate enables, macro inputs, outputs)  {len(logic_keys)}",
             f"  scan outputs left out             {len(skipped)}",
             f"  simulation vectors                {stimulus.width}, {len(simulated_differs)} endpoints differ",
             f"  distinct pairs proved by cec      {len(set(pairs))}: {dict(sorted(counts.items()))}",
             f"  cec calls                         {prover.calls}, {prover.seconds:.1f} s",
             "", "Failing endpoints", ""]
    lines += [f"  {inst or 'port'}/{pin}" for inst, pin in clock_differs + failures] or ["  none"]
    verdict = "PASS" if not clock_differs and not failures else "FAIL"
    lines += ["", f"Result: {verdict}"]
    Path(args.report).write_text("\n".join(lines) + "\n")
    say(f"result {verdict}, written to {args.report}")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
