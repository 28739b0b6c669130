#!/usr/bin/env python3
"""Compare a block's LEF with a pin plan: outline, pins, their layers and places.

Usage: compare_lef.py [--order] LEF PLAN

PLAN is a pin table as make handoff writes it (flow/handoff_pins.tcl), for
example the released block's flow/pins_release_1_0.txt. Antenna figures are
not compared, since they follow the logic behind each pin. With --order, a
block on another outline is compared by the edge, order, direction and layer
of each pin only.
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


def edge_of(rect, size):
    layer, x, y, width, height = rect
    if x - width / 2 <= TOLERANCE:
        return 'west'
    if x + width / 2 >= size[0] - TOLERANCE:
        return 'east'
    if y - height / 2 <= TOLERANCE:
        return 'south'
    if y + height / 2 >= size[1] - TOLERANCE:
        return 'north'
    return 'inside'


def order(pins, size):
    """Pins by edge, from the south-west corner along each edge."""
    edges = {}
    for pin, found in pins.items():
        rect = sorted(found['rects'])[0]
        edge = edge_of(rect, size)
        place = rect[2] if edge in ('west', 'east') else rect[1]
        edges.setdefault(edge, []).append((place, pin, found['direction'], rect[0]))
    return {edge: [entry[1:] for entry in sorted(entries)] for edge, entries in edges.items()}


def compare_order(lef_size, lef_pins, plan_size, plan_pins):
    faults = []
    have = order(lef_pins, lef_size)
    wanted = order(plan_pins, plan_size)
    for edge in sorted(set(have) | set(wanted)):
        if have.get(edge, []) != wanted.get(edge, []):
            found = [entry[0] for entry in have.get(edge, [])]
            planned = [entry[0] for entry in wanted.get(edge, [])]
            first = next((i for i, pair in enumerate(zip(found, planned)) if pair[0] != pair[1]),
                         min(len(found), len(planned)))
            faults.append(f'{edge} edge: {len(found)} pins, planned {len(planned)}; '
                          f'first difference at place {first + 1}')
    return faults


def same(a, b):
    return a[0] == b[0] and all(abs(p - q) <= TOLERANCE for p, q in zip(a[1:], b[1:]))


def main():
    arguments = sys.argv[1:]
    by_order = '--order' in arguments
    arguments = [argument for argument in arguments if argument != '--order']
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    lef_size, lef_pins = read_lef(arguments[0])
    plan_size, plan_pins = read_plan(arguments[1])
    if by_order:
        faults = compare_order(lef_size, lef_pins, plan_size, plan_pins)
        print(f'outline {lef_size[0]} x {lef_size[1]} um, {len(lef_pins)} pins, by edge and order '
              f'against {arguments[1]}')
        for fault in faults:
            print(f'DIFFERS {fault}')
        print('LEF keeps the pin plan\'s order' if not faults else f'{len(faults)} differences')
        return 1 if faults else 0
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
          f'against {arguments[1]}')
    for fault in faults:
        print(f'DIFFERS {fault}')
    print('LEF matches the pin plan' if not faults else f'{len(faults)} differences')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
