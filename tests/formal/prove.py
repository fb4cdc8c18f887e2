#!/usr/bin/env python3
"""Mutant proofs"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
PROOFS = REPOSITORY / "tests" / "formal"
EXPECTED = ("proof", "counterexample")


class Failure(Exception):
    pass


def read_cases(folder):
    cases = []
    for number, line in enumerate((folder / "cases.txt").read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[1] not in EXPECTED:
            raise Failure(f"{folder.name}/cases.txt:{number}: expected 'PATCH proof' or 'PATCH counterexample'")
        patch = REPOSITORY / fields[0]
        if not patch.is_file():
            raise Failure(f"{folder.name}/cases.txt:{number}: no patch {fields[0]}")
        cases.append((patch, fields[1]))
    if not cases:
        raise Failure(f"{folder.name}/cases.txt lists no case")
    return cases


def mutate(patch, copy):
    """Copy the RTL to copy/rtl and apply the mutant, which must apply and change the copy."""
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(REPOSITORY / "rtl", copy / "rtl")
    result = subprocess.run(["patch", "-p1", "--batch", "--no-backup-if-mismatch", "-d", str(copy),
                             "-i", str(patch)], capture_output=True, text=True)
    if result.returncode:
        raise Failure(f"{patch.name} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    changed = subprocess.run(["diff", "-rq", str(REPOSITORY / "rtl"), str(copy / "rtl")], capture_output=True, text=True)
    if changed.returncode != 1:
        raise Failure(f"{patch.name} left the copy of the RTL unchanged")


def prepare(folder, patch, work):
    """Lay out the reference, the patched copy, the shared models and the proof's files."""
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    shutil.copytree(REPOSITORY / "rtl", work / "reference" / "rtl")
    mutate(patch, work / "mutant")
    if (PROOFS / "models").is_dir():
        shutil.copytree(PROOFS / "models", work / "models")
    for item in folder.iterdir():
        if item.is_file():
            shutil.copy(item, work / item.name)


def depth_of(sby_file):
    match = re.search(r"^\s*depth\s+(\d+)", sby_file.read_text(), re.M)
    if not match:
        raise Failure(f"{sby_file} states no depth")
    return int(match.group(1))


def steps_reached(log_text):
    """Deepest step of the base case, and the induction's last step tried (it counts down from the depth)."""
    reached = {}
    steps = re.findall(r"engine_\d+\.basecase: ##\s+\S+\s+Checking assumptions in step (\d+)", log_text)
    if steps:
        reached["base case"] = max(int(step) for step in steps)
    steps = re.findall(r"engine_\d+\.induction: ##\s+\S+\s+Trying induction in step (\d+)", log_text)
    if steps:
        reached["induction"] = min(int(step) for step in steps)
    return reached


def run_sby(name, work, timeout):
    log = work / "sby.log"
    started = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=work, stdout=handle, stderr=subprocess.STDOUT)
        reported = started
        while process.poll() is None:
            time.sleep(2)
            now = time.monotonic()
            if now - started > timeout:
                process.kill()
                process.wait()
                return "TIMEOUT", now - started, log.read_text()
            if now - reported >= 60:
                reached = steps_reached(log.read_text())
                shown = ", ".join(f"{kind} step {step}" for kind, step in reached.items()) or "starting"
                print(f"prove: {name}: {now - started:.0f} s, {shown}", flush=True)
                reported = now
    text = log.read_text()
    done = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    return (done[-1] if done else "CRASH"), time.monotonic() - started, text


def first_failure(text):
    """The summary's first failed assertion of a base-case counterexample."""
    match = re.search(r"summary: counterexample trace \[basecase\]: (\S+)\s*\n.*?summary:\s+(failed assertion .*)", text)
    return (match.group(2).strip(), match.group(1)) if match else (None, None)


def judge(expect, status, seconds, text, depth, work):
    reached = steps_reached(text)
    shown = ", ".join(f"{kind} step {step}" for kind, step in reached.items()) or "no step"
    found, trace = first_failure(text)
    if expect == "proof":
        if status == "PASS" and re.search(r"returned pass for induction", text):
            return f"proved by k-induction at depth {depth} in {seconds:.0f} s"
        if status == "FAIL" and found:
            raise Failure(f"counterexample where a proof was expected, {found}, trace {work / trace}")
        if status == "TIMEOUT":
            raise Failure(f"undecided, stopped after {seconds:.0f} s at {shown} of depth {depth}")
        if status in ("UNKNOWN", "PASS"):
            raise Failure(f"undecided, k-induction did not close at depth {depth} ({shown})")
        raise Failure(f"the prover stopped with {status}, log {work / 'sby.log'}")
    if status == "FAIL" and found and (work / trace).is_file():
        return f"counterexample as it must, {found}, in {seconds:.0f} s"
    if status == "PASS":
        raise Failure("proved where a counterexample was expected, so the miter does not see this mutant")
    raise Failure(f"no counterexample, the prover stopped with {status} after {seconds:.0f} s ({shown})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/formal", help="folder of the work folders")
    parser.add_argument("--timeout", type=int, default=1200, help="wall-clock limit of one case in seconds")
    parser.add_argument("--mutate", nargs=2, metavar=("PATCH", "COPY"),
                        help="only copy the RTL to COPY/rtl with the mutant PATCH applied, for the bench")
    parser.add_argument("proofs", nargs="*", help="proof folders of tests/formal, all by default")
    args = parser.parse_args()

    if args.mutate:
        patch, copy = (Path(item).resolve() for item in args.mutate)
        try:
            mutate(patch, copy)
        except Failure as error:
            sys.exit(f"prove: {error}")
        return

    if shutil.which("sby") is None:
        sys.exit("prove: no SymbiYosys (sby) on PATH")
    folders = [PROOFS / name for name in args.proofs] if args.proofs else \
        sorted(path.parent for path in PROOFS.glob("*/cases.txt"))
    if not folders:
        sys.exit("prove: no proof folder with a cases.txt")

    started = time.monotonic()
    results = []
    for folder in folders:
        try:
            cases = read_cases(folder)
        except Failure as error:
            results.append((folder.name, "FAIL", str(error)))
            print(f"prove: {folder.name}: FAIL {error}", flush=True)
            continue
        for patch, expect in cases:
            name = f"{folder.name}/{patch.stem}"
            work = Path(args.out).resolve() / folder.name / patch.stem
            print(f"prove: {name}: expecting a {expect}", flush=True)
            try:
                prepare(folder, patch, work)
                depth = depth_of(work / "proof.sby")
                status, seconds, text = run_sby(name, work, args.timeout)
                verdict = judge(expect, status, seconds, text, depth, work)
                results.append((name, "PASS", verdict))
                print(f"prove: {name}: PASS {verdict}", flush=True)
            except Failure as error:
                results.append((name, "FAIL", str(error)))
                print(f"prove: {name}: FAIL {error}", flush=True)

    # Summarize
    failed = [name for name, verdict, _ in results if verdict != "PASS"]
    print(f"prove: {len(results) - len(failed)} of {len(results)} cases as expected in {time.monotonic() - started:.0f} s")
    if failed:
        print(f"prove: FAIL {' '.join(failed)}")
        sys.exit(1)
    print("prove: PASS")


if __name__ == "__main__":
    main()
