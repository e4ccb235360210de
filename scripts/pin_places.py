#!/usr/bin/env python3
"""Elblag-VTX pin places of a routed layout, as place_pin commands"""

import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+ .*\+ USE SIGNAL")
LAYER = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"^\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF whose signal pins are kept")
    parser.add_argument("--source", required=True, help="what the DEF is, for the header")
    parser.add_argument("--skip", nargs="*", default=[], help="pins that the floorplan places itself")
    args = parser.parse_args()

    # Read the signal pins
    units = None
    pins = []
    name = None
    shape = None
    with open(args.def_file) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            found = PIN.match(line)
            if found:
                name, shape = found.group(1), None
                continue
            found = LAYER.match(line)
            if found and name:
                shape = found.groups()
                continue
            found = PLACED.match(line)
            if found and name and shape:
                pins.append((name, shape, int(found.group(1)), int(found.group(2))))
                name = None
            if line.startswith("END PINS"):
                break
    if not units or not pins:
        print(f"pin_places: no units or no signal pins in {args.def_file}", file=sys.stderr)
        return 1

    # Write one command a pin
    print("# Elblag-VTX pin places")
    print(f"# Written by scripts/pin_places.py from {args.source}; do not edit by hand.")
    print()
    kept = 0
    for name, (layer, x0, y0, x1, y1), x, y in pins:
        if name in args.skip:
            continue
        width = (int(x1) - int(x0)) / units
        height = (int(y1) - int(y0)) / units
        print(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x / units:g} {y / units:g}}} "
              f"-pin_size {{{width:g} {height:g}}}")
        kept += 1
    print(f"pin_places: {kept} pins written", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
