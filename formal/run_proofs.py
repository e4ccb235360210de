#!/usr/bin/env python3
"""Formal proofs of the RTL"""

import argparse
import json
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PROOFS = Path(__file__).resolve().parent


def make_mutant(mutation, work):
    source = ROOT / mutation["file"]
    lines = source.read_text().splitlines(keepends=True)

    # Change single lines, each checked against the text it expects
    for edit in mutation.get("edits", []):
        number = edit["line"]
        if number > len(lines) or lines[number - 1].strip() != edit["from"]:
            raise RuntimeError(f"{mutation['file']}:{number} no longer reads '{edit['from']}'")
        indent = lines[number - 1][: len(lines[number - 1]) - len(lines[number - 1].lstrip())]
        lines[number - 1] = indent + edit["to"] + "\n"

    # Replace text that recurs, checked against its count
    text = "".join(lines)
    for change in mutation.get("replace", []):
        found = text.count(change["from"])
        if found != change["count"]:
            raise RuntimeError(f"{mutation['file']}: '{change['from']}' found {found} times, expected {change['count']}")
        text = text.replace(change["from"], change["to"])

    # Rename the module so that both copies can sit in one miter
    header = f"module {mutation['module']}"
    if text.count(header + " ") + text.count(header + "\n") != 1:
        raise RuntimeError(f"module {mutation['module']} not found once in {mutation['file']}")
    name = mutation.get("rename", mutation["module"] + "_mutant")
    text = text.replace(header, "module " + name, 1)

    target = work / "mutant" / (name + ".sv")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)


def run_proof(name, out, mutation_file, timeout):
    folder = PROOFS / name
    if not list(folder.glob("*.sby")):
        raise RuntimeError(f"no proof in formal/{name}")
    work = out / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Lay out the RTL, the mutated copy and the proof files
    shutil.copytree(ROOT / "rtl", work / "rtl")
    if mutation_file is None and (folder / "mutation.json").exists():
        mutation_file = folder / "mutation.json"
    if mutation_file is not None:
        make_mutant(json.loads(Path(mutation_file).read_text()), work)
    for item in folder.iterdir():
        if item.is_file():
            shutil.copy(item, work / item.name)

    # Run the proof and read its verdict
    sby_files = sorted(work.glob("*.sby"))
    if len(sby_files) != 1:
        raise RuntimeError(f"{name}: expected one .sby file, found {len(sby_files)}")
    start = time.monotonic()
    with open(work / "sby.log", "w") as log:
        try:
            job = subprocess.Popen(["sby", "-f", "--prefix", "run", "--sequential", sby_files[0].name],
                                   cwd=work, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise RuntimeError(f"sby did not start: {error}")
        try:
            job.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Stop the solvers with sby, which run in its own process group
            os.killpg(job.pid, signal.SIGTERM)
            job.wait()
            return "TIMEOUT", time.monotonic() - start
    elapsed = time.monotonic() - start

    # Every task must end as its .sby file expects, and a missing status counts as an error.
    # sby returns 0 only for an expected status, which is PASS unless the task sets expect.
    verdicts = []
    for task in task_names(sby_files[0]):
        status = work / ("run_" + task if task else "run") / "status"
        fields = status.read_text().split() if status.exists() else ["ERROR", "1"]
        expected = fields[1:2] == ["0"]
        verdict = fields[0]
        if verdict != "PASS" and expected:
            verdict = f"{verdict} (expected)"
        elif verdict == "PASS" and not expected:
            verdict = "PASS (not expected)"
        print(f"[formal] {name} {task or 'run'}: {verdict}", flush=True)
        verdicts.append("PASS" if expected else verdict)
    failed = [v for v in verdicts if v != "PASS"]
    return (failed[0] if failed else "PASS"), elapsed


def task_names(sby_file):
    names = []
    in_tasks = False
    for line in sby_file.read_text().splitlines():
        if line.startswith("["):
            in_tasks = line.strip() == "[tasks]"
        elif in_tasks and line.strip():
            names.append(line.split()[0])
    return names or [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--mutation", type=Path, help="mutation to use instead of the proof's own")
    parser.add_argument("proofs", nargs="*")
    args = parser.parse_args()

    names = args.proofs or sorted(p.name for p in PROOFS.iterdir() if list(p.glob("*.sby")))
    if args.mutation is not None and len(names) != 1:
        parser.error("--mutation needs exactly one proof")

    failed = 0
    for name in names:
        print(f"[formal] {name}: running", flush=True)
        try:
            verdict, elapsed = run_proof(name, args.out.resolve(), args.mutation, args.timeout)
        except RuntimeError as error:
            verdict, elapsed = f"ERROR ({error})", 0.0
        print(f"[formal] {name}: {verdict} in {elapsed:.0f} s", flush=True)
        if verdict != "PASS":
            failed += 1

    print(f"formal: {len(names) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
