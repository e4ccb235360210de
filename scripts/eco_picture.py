#!/usr/bin/env python3
"""Layout picture of an ECO with its cells marked."""

import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description='Mark the cells of an ECO on a picture of its layout')
parser.add_argument('def_path', help='DEF of the ECO layout')
parser.add_argument('picture', help='picture of the whole die, as the layout tool saved it')
parser.add_argument('output', help='picture to write')
parser.add_argument('--prefix', required=True, help='name prefix of the ECO cells')
parser.add_argument('--links', help='file whose first word a line names a new register')
parser.add_argument('--width', type=int, default=1200, help='width of the picture written, pixels')
args = parser.parse_args()

# Read the die and the places of the ECO's cells
marked = set()
if args.links:
    marked = {line.split()[0] for line in open(args.links) if line.strip()}
units = die = None
cells = []
in_components = False
pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)')
for line in open(args.def_path):
    words = line.split()
    if not words:
        continue
    if words[0] == 'UNITS':
        units = int(words[3])
    elif words[0] == 'DIEAREA':
        numbers = [int(word) for word in re.findall(r'-?\d+', line)]
        die = (numbers[0], numbers[1], numbers[2], numbers[3])
    elif words[0] == 'COMPONENTS':
        in_components = True
    elif words[:2] == ['END', 'COMPONENTS']:
        break
    elif in_components:
        match = pattern.match(line)
        if not match:
            continue
        name = match.group(1).replace('\\', '')
        if (name.startswith(args.prefix) and '_fill_' not in name) or name in marked:
            cells.append((int(match.group(3)), int(match.group(4))))
if units is None or die is None:
    print('eco_picture: FAIL  the DEF has no UNITS or DIEAREA line')
    sys.exit(1)
if not cells:
    print(f'eco_picture: FAIL  no cell of the ECO found in {args.def_path}')
    sys.exit(1)

# Scale the picture and draw a ring round each cell
height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
draws = []
for x, y in cells:
    px = (x - die[0]) / (die[2] - die[0]) * args.width
    py = height - (y - die[1]) / (die[3] - die[1]) * height
    draws.append(f'circle {px:.1f},{py:.1f} {px + 3:.1f},{py:.1f}')
command = ['convert', args.picture, '-resize', f'{args.width}x{height}!', '-fill', 'none', '-stroke', 'red',
           '-strokewidth', '1.5']
for draw in draws:
    command += ['-draw', draw]
command += ['-colors', '64', args.output]
subprocess.run(command, check=True)
print(f'eco_picture: {len(cells)} cells of the ECO marked on {args.output}')
