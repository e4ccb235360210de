#!/usr/bin/env python3
"""IR-drop feed points at the chip's M8 crossings"""

import argparse
import re
import sys

BEGIN = "# Feed points for static IR drop, written by scripts/ir_sources.py from the routed DEF"
END = "# End of the feed points"


def read_straps(def_path, layer):
    """Return {net: [(x_um, y_low_um, y_high_um), ...]} for the vertical stripes of one layer."""
    straps = {}
    units = None
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and f" {layer} " in line and "STRIPE" in line:
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", line)
                if len(points) != 2 or "*" in points[0]:
                    continue
                (x0, y0), (x1, y1) = points
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if x0 != x1:
                    continue
                low, high = sorted((int(y0), int(y1)))
                straps.setdefault(net, []).append((int(x0), low, high))
    if units is None:
        sys.exit("ir_sources: no UNITS line in the DEF")
    return {name: [(x / units, low / units, high / units) for x, low, high in sorted(found)]
            for name, found in straps.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--toml", default="signoff/elblag_vtx.common.toml")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pitch", type=float, default=24.0, help="pitch of one net's M8 straps, um")
    parser.add_argument("--nets", default="VDD:12,VSS:24", help="net and offset of its first M8 strap, um")
    args = parser.parse_args()

    # Find the block's top straps
    straps = read_straps(args.def_path, args.layer)
    lines = [BEGIN, "# (M8 straps of each net every %g um, crossing the block's %s straps)." % (args.pitch, args.layer),
             "[power]"]
    for item in args.nets.split(","):
        net, offset = item.split(":")
        if not straps.get(net):
            sys.exit(f"ir_sources: no {args.layer} stripe of net {net} in {args.def_path}")

        # Put one feed point on each strap at each crossing
        points = []
        for x, low, high in straps[net]:
            y = float(offset)
            while y <= high:
                if y >= low:
                    points.append(f'["{args.layer}", {x:.3f}, {y:.3f}]')
                y += args.pitch
        print(f"ir_sources: {net}: {len(straps[net])} straps, {len(points)} feed points")
        lines.append(f"sources.{net} = [")
        lines += [f"  {point}," for point in points]
        lines.append("]")
    lines.append(END)

    # Replace the old block of the configuration
    with open(args.toml) as handle:
        text = handle.read()
    block = "\n".join(lines) + "\n"
    if BEGIN in text:
        head, rest = text.split(BEGIN, 1)
        if END not in rest:
            sys.exit(f"ir_sources: {args.toml} has the start of the feed points but not their end")
        tail = rest.split(END, 1)[1].lstrip("\n")
        text = head + block + ("\n" + tail if tail else "")
    else:
        text = text.rstrip("\n") + "\n\n" + block
    with open(args.toml, "w") as handle:
        handle.write(text)
    print(f"ir_sources: wrote the feed points into {args.toml}")


if __name__ == "__main__":
    main()
