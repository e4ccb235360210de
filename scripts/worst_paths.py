#!/usr/bin/env python3
"""Elblag-VTX worst-path table"""

import re
import sys

SETUP_COUNT = 10
HOLD_COUNT = 5
ROW = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^]\s+)?(.*)$")
PIN = re.compile(r"^(\S+)/([A-Za-z0-9_]+) \(")


def fail(message):
    print(f"worst_paths: {message}", file=sys.stderr)
    sys.exit(1)


def split_paths(lines, source):
    """Yield (kind, block) for each path of a report, kind max or min."""
    kind = None
    block = []
    for line in lines:
        if line.startswith("@@ paths "):
            kind = line.split()[2]
            continue
        if line.startswith("Startpoint:"):
            if kind is None:
                fail(f"{source}: a path before any '@@ paths' marker")
            block = [line]
            continue
        if block:
            block.append(line)
            if "slack (" in line:
                yield kind, block
                block = []


def instance_of(description):
    match = PIN.match(description)
    return match.group(1) if match else None


def read_path(kind, block, source):
    text = "\n".join(block)
    start = re.search(r"^Startpoint: (\S+)", text, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", text, re.M).group(1)
    group = re.search(r"^Path Group: (.+)$", text, re.M).group(1).strip()
    slack = float(re.search(r"(-?[0-9.]+)\s+slack \(", text).group(1))

    rows = []
    capture = False
    for line in block:
        if "data arrival time" in line:
            capture = True
            continue
        match = ROW.match(line)
        if not match or "data required time" in line:
            continue
        rows.append((capture, float(match.group(1)), float(match.group(2)), match.group(4).strip()))
    launch_rows = [row for row in rows if not row[0]]
    capture_rows = [row for row in rows if row[0]]
    if not launch_rows:
        fail(f"{source}: path to {end} has no launch section")

    # Find where the data starts
    # An input port's data starts after its external delay, which counts from the reference
    # register's clock arrival. A register's data starts at its clock pin.
    launch_arrival = 0.0
    data_from = None
    for index, (_, delay, time, description) in enumerate(launch_rows):
        if description == "input external delay":
            launch_arrival = launch_rows[index - 1][2] if index > 0 else 0.0
            data_from = index + 1
            break
    if data_from is None:
        for index, (_, delay, time, description) in enumerate(launch_rows):
            if instance_of(description) == start.split("/")[0] or description.startswith(start + "/"):
                launch_arrival = time
                data_from = index + 1
                break
    if data_from is None:
        fail(f"{source}: path from {start} to {end}: start not found")
    data = launch_rows[data_from:]
    data_start = launch_rows[data_from - 1][2]
    data_delay = data[-1][2] - data_start if data else 0.0

    # Share the data path between wires and cells
    # A pin whose next row is on the same instance is an input, and its delay is the wire into it.
    wire = 0.0
    for index, (_, delay, time, description) in enumerate(data):
        instance = instance_of(description)
        following = instance_of(data[index + 1][3]) if index + 1 < len(data) else None
        if description.endswith("(out)") or (instance is not None and instance != following
                                             and index > 0 and instance != instance_of(data[index - 1][3])):
            wire += delay
        elif instance is not None and instance == following:
            wire += delay

    # Find the capture clock's arrival
    capture_arrival = None
    edge = None
    for index, (_, delay, time, description) in enumerate(capture_rows):
        if re.match(r"clock \S+ \((rise|fall) edge\)", description) and edge is None:
            edge = time
        elif description == "output external delay":
            capture_arrival = capture_rows[index - 1][2] - (edge or 0.0)
            break
        elif edge is not None and (instance_of(description) == end or description.startswith(end + "/")):
            capture_arrival = time - edge
            break

    return {
        "kind": kind, "group": group, "slack": slack, "start": start, "end": end,
        "launch": launch_arrival, "capture": capture_arrival,
        "wire": 100.0 * wire / data_delay if data_delay > 0 else 0.0,
    }


def main():
    if len(sys.argv) < 3:
        fail("usage: worst_paths.py RUN REPORT...")
    run = sys.argv[1]
    print(f".. Written by scripts/worst_paths.py from sign-off run {run}; do not edit.")
    print()
    for source in sys.argv[2:]:
        with open(source) as handle:
            lines = handle.read().splitlines()
        header = [line for line in lines if line.startswith("@@ mode ")]
        if not header or not any(line == "@@ end" for line in lines):
            fail(f"{source}: the report is cut short or has no header")
        mode, corner = header[0].split()[2], header[0].split()[4]
        paths = [read_path(kind, block, source) for kind, block in split_paths(lines, source)]
        setup = sorted((p for p in paths if p["kind"] == "max"), key=lambda p: p["slack"])[:SETUP_COUNT]
        hold = sorted((p for p in paths if p["kind"] == "min"), key=lambda p: p["slack"])[:HOLD_COUNT]
        if len(setup) < SETUP_COUNT or len(hold) < HOLD_COUNT:
            fail(f"{source}: {len(setup)} setup and {len(hold)} hold paths, fewer than asked")
        print(f"{mode}, {corner}")
        print("-" * len(f"{mode}, {corner}"))
        print()
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        print("   * - Check\n     - Slack (ps)\n     - Start\n     - End\n     - Launch clock (ps)\n"
              "     - Capture clock (ps)\n     - Wire share")
        for path in setup + hold:
            capture = "" if path["capture"] is None else f"{path['capture']:.1f}"
            check = "setup" if path["kind"] == "max" else "hold"
            print(f"   * - {check}\n     - {path['slack']:.1f}\n     - ``{path['start']}``\n"
                  f"     - ``{path['end']}``\n     - {path['launch']:.1f}\n     - {capture}\n"
                  f"     - {path['wire']:.0f}%")
        print()
        print(f"worst_paths: {mode} {corner}: worst setup {setup[0]['slack']:.1f} ps, worst hold "
              f"{hold[0]['slack']:.1f} ps", file=sys.stderr)


if __name__ == "__main__":
    main()
