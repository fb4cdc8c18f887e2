#!/usr/bin/env python3
"""Equivalence job writer"""

import argparse
import re
import shutil
from pathlib import Path

# Findings that leave values open in the reference
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def strip_ports(text, ports):
    """Turn the named outputs into internal wires."""
    for port in ports:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            raise SystemExit(f"make_job: {port} is not a port of the netlist")
        kept = ", ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){port}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
        if not count:
            raise SystemExit(f"make_job: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="working folder, without symbolic links")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    run = Path(args.run)
    if run.resolve() != run.absolute():
        raise SystemExit(f"make_job: {run} passes through a symbolic link")
    inputs = run / "in"
    if not (inputs / "ref.v").exists():
        raise SystemExit(f"make_job: write the reference to {inputs / 'ref.v'} first")

    # Copy the candidate without its scan outputs
    print(f"make_job: candidate {args.netlist}, removing {', '.join(args.remove_port) or 'no port'}")
    text = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(strip_ports(text, args.remove_port))

    # Copy the synthesis stages as hints
    hints = []
    if args.stages:
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(args.stages, inputs / "stages")
        hints = ["in/stages"]

    # Read the reference findings
    findings = inputs / "ref.findings"
    kinds = set()
    if findings.exists():
        kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip() and not line.startswith("#")}
    golden_x = "dont_care" if kinds & OPEN_VALUES else "free"
    print(f"make_job: reference findings {sorted(kinds) or 'none'}, golden_x {golden_x}")

    # Write the job
    def listed(values):
        return "[" + ", ".join(f"'{value}'" for value in values) + "]"

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {listed(args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if hints:
        lines.append(f"hints: {listed(hints)}")
    lines += [
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    (run / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"make_job: wrote {run / 'job.yaml'}")


if __name__ == "__main__":
    main()
