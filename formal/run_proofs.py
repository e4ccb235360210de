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
    source = work / mutation["file"]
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

    # Change the proof's copy of the RTL itself, for a proof that reads the unit from rtl/
    if mutation.get("in_place", False):
        source.write_text(text)
        return

    # Rename the module so that both copies can sit in one miter
    header = f"module {mutation['module']}"
    if text.count(header + " ") + text.count(header + "\n") != 1:
        raise RuntimeError(f"module {mutation['module']} not found once in {mutation['file']}")
    name = mutation.get("rename", mutation["module"] + "_mutant")
    text = text.replace(header, "module " + name, 1)

    target = work / "mutant" / (name + ".sv")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)


def run_proof(name, out, mutation_file, timeout, tasks):
    folder = PROOFS / name
    if not list(folder.glob("*.sby")):
        raise RuntimeError(f"no proof in formal/{name}")
    work = out / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Lay out the RTL, the proof files and the mutated copy. A mutation in place comes on top of
    # the proof's own, and any other mutation replaces it.
    shutil.copytree(ROOT / "rtl", work / "rtl")
    for item in folder.iterdir():
        if item.is_file():
            shutil.copy(item, work / item.name)
    mutations = []
    if mutation_file is not None:
        mutations.append(json.loads(Path(mutation_file).read_text()))
    own = folder / "mutation.json"
    if own.exists() and (not mutations or mutations[0].get("in_place", False)):
        mutations.append(json.loads(own.read_text()))
    for mutation in mutations:
        make_mutant(mutation, work)

    # Run the proof and read its verdict
    sby_files = sorted(work.glob("*.sby"))
    if len(sby_files) != 1:
        raise RuntimeError(f"{name}: expected one .sby file, found {len(sby_files)}")
    names = task_names(sby_files[0])
    if tasks:
        unknown = [task for task in tasks if task not in names]
        if unknown:
            raise RuntimeError(f"{name} has no task {', '.join(unknown)}")
        names = tasks
    start = time.monotonic()
    with open(work / "sby.log", "w") as log:
        try:
            job = subprocess.Popen(["sby", "-f", "--prefix", "run", "--sequential", sby_files[0].name] + tasks,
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
    for task in names:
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
    parser.add_argument("--mutation", type=Path, help="mutation to use instead of the proof's own, or in place")
    parser.add_argument("--tasks", type=lambda text: text.split(","), default=[],
                        help="tasks of the proof to run, separated by commas, all unless given")
    parser.add_argument("proofs", nargs="*")
    args = parser.parse_args()

    names = args.proofs or sorted(p.name for p in PROOFS.iterdir() if list(p.glob("*.sby")))
    if (args.mutation is not None or args.tasks) and len(names) != 1:
        parser.error("--mutation and --tasks need exactly one proof")

    failed = 0
    for name in names:
        print(f"[formal] {name}: running", flush=True)
        try:
            verdict, elapsed = run_proof(name, args.out.resolve(), args.mutation, args.timeout, args.tasks)
        except RuntimeError as error:
            verdict, elapsed = f"ERROR ({error})", 0.0
        print(f"[formal] {name}: {verdict} in {elapsed:.0f} s", flush=True)
        if verdict != "PASS":
            failed += 1

    print(f"formal: {len(names) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
