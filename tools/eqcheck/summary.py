#!/usr/bin/env python3
"""Equivalence report summary"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--label", required=True)
    parser.add_argument("--expect", choices=["proof", "counterexample"], default="proof")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        code = report["exit_code"]
        comparison = report["comparison"]
        seconds = report["resources"]["wall_s"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"{args.label}: no readable report {args.report} ({error})")

    # A proof
    points = comparison.get("compare_points_compared", 0)
    if args.expect == "proof":
        if code != 0 or verdict != "EQUIVALENT":
            sys.exit(f"{args.label}: FAIL {verdict} (exit {code}): {report.get('why', '')}")
        print(f"{args.label}: proved, {points} compare points in {seconds:.0f} s")
        for assumption in report.get("assumes", []):
            print(f"{args.label}:   assuming {assumption}")
        return

    # A counterexample
    differences = comparison.get("differences") or []
    if code != 1 or not differences:
        sys.exit(f"{args.label}: FAIL no counterexample, {verdict} (exit {code}): {report.get('why', '')}")
    first = differences[0]
    if not isinstance(first, dict) or "golden" not in first or not first.get("witness"):
        sys.exit(f"{args.label}: FAIL a difference without a trace: {first}")
    print(f"{args.label}: counterexample as it must, in {seconds:.0f} s: {first['golden']} differs "
          f"after {first.get('frames', '?')} frames of the trace")


if __name__ == "__main__":
    main()
