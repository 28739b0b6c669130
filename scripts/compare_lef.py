#!/usr/bin/env python3
"""Compare a block's LEF with a pin plan: outline, pins, their layers and places.

Usage: compare_lef.py LEF PLAN

PLAN is a pin table as make handoff writes it (flow/handoff_pins.tcl), for
example the released block's flow/pins_release_1_0.txt. Antenna figures are
not compared, since they follow the logic behind each pin.
"""

import re
import sys

TOLERANCE = 0.0005


def read_lef(path):
    size = None
    pins = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'SIZE':
            size = (float(words[1]), float(words[3]))
        elif words[0] == 'PIN':
            name = words[1]
            pins[name] = {'direction': None, 'rects': []}
        elif name and words[0] == 'DIRECTION':
            pins[name]['direction'] = words[1].lower()
        elif name and words[0] == 'LAYER' and len(words) == 3:
            layer = words[1]
        elif name and words[0] == 'RECT':
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            pins[name]['rects'].append((layer, (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0))
        elif name and words[0] == 'END' and len(words) > 1 and words[1] == name:
            name = None
    if size is None:
        raise SystemExit(f'{path}: no SIZE line')
    return size, pins


def read_plan(path):
    size = None
    pins = {}
    for line in open(path):
        match = re.search(r'die ([\d.]+) x ([\d.]+) um', line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
        words = line.split()
        if len(words) != 9 or line.startswith('#') or words[0] == 'edge':
            continue
        edge, _, pin, direction, layer, x, y, width, height = words
        pins.setdefault(pin, {'direction': direction, 'rects': []})
        pins[pin]['rects'].append((layer, float(x), float(y), float(width), float(height)))
    if size is None or not pins:
        raise SystemExit(f'{path}: no die size or no pins')
    return size, pins


def same(a, b):
    return a[0] == b[0] and all(abs(p - q) <= TOLERANCE for p, q in zip(a[1:], b[1:]))


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    lef_size, lef_pins = read_lef(sys.argv[1])
    plan_size, plan_pins = read_plan(sys.argv[2])
    faults = []
    if any(abs(a - b) > TOLERANCE for a, b in zip(lef_size, plan_size)):
        faults.append(f'outline {lef_size[0]} x {lef_size[1]} um, planned {plan_size[0]} x {plan_size[1]} um')
    for pin in sorted(set(plan_pins) - set(lef_pins)):
        faults.append(f'{pin}: planned, not in the LEF')
    for pin in sorted(set(lef_pins) - set(plan_pins)):
        faults.append(f'{pin}: in the LEF, not planned')
    shapes = 0
    for pin in sorted(set(plan_pins) & set(lef_pins)):
        planned = plan_pins[pin]
        found = lef_pins[pin]
        if planned['direction'] != found['direction']:
            faults.append(f'{pin}: direction {found["direction"]}, planned {planned["direction"]}')
        wanted = sorted(planned['rects'])
        have = sorted(found['rects'])
        if len(wanted) != len(have) or not all(same(a, b) for a, b in zip(wanted, have)):
            faults.append(f'{pin}: shapes {have}, planned {wanted}')
        shapes += len(have)
    print(f'outline {lef_size[0]} x {lef_size[1]} um, {len(lef_pins)} pins with {shapes} shapes, '
          f'against {sys.argv[2]}')
    for fault in faults:
        print(f'DIFFERS {fault}')
    print('LEF matches the pin plan' if not faults else f'{len(faults)} differences')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
