#!/usr/bin/env python3
# ==========================================================================
# pin_order.py  West-edge pin order file of the node
# ==========================================================================
"""Write the node's west-edge pin order, south to north, from a node DEF."""

import argparse
import re
import sys

ORIENTATIONS = {
    'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x), 'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x),
}


def read_def(path):
    """Return units, die box and the pins of a DEF as dictionaries."""
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) for v in re.search(
        r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.S | re.M).group(1)
    pins = []
    for entry in re.split(r'^\s*- ', section, flags=re.M)[1:]:
        name = entry.split()[0].replace('\\', '')
        direction = re.search(r'\+ DIRECTION (\w+)', entry)
        use = re.search(r'\+ USE (\w+)', entry)
        shapes = []
        for port in entry.split('+ PORT')[1:] or [entry]:
            place = re.search(r'\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', port)
            if not place:
                continue
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orient]
            for layer, x0, y0, x1, y1 in re.findall(
                    r'\+ LAYER (\w+)(?: [^()]*)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port):
                a = turn(int(x0), int(y0))
                b = turn(int(x1), int(y1))
                shapes.append((layer, px + min(a[0], b[0]), py + min(a[1], b[1]),
                               px + max(a[0], b[0]), py + max(a[1], b[1])))
        pins.append({'name': name,
                     'direction': direction.group(1) if direction else 'INOUT',
                     'use': use.group(1) if use else 'SIGNAL',
                     'shapes': shapes})
    return units, die, pins


def edge_of(shape, die):
    """Name the die edge that a pin shape touches, or None."""
    _, x0, y0, x1, y1 = shape
    if x0 <= die[0]:
        return 'west'
    if x1 >= die[2]:
        return 'east'
    if y0 <= die[1]:
        return 'south'
    if y1 >= die[3]:
        return 'north'
    return None


def west_order(path):
    """Signal pins as (y in um, name, direction, layer, edge), south to north."""
    units, die, pins = read_def(path)
    rows = []
    for pin in pins:
        if pin['use'] in ('POWER', 'GROUND') or not pin['shapes']:
            continue
        shape = pin['shapes'][0]
        y = (shape[2] + shape[4]) / 2 / units
        rows.append((y, pin['name'], pin['direction'], shape[0], edge_of(shape, die)))
    return units, die, sorted(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', nargs='?', default='build/node/floorplan.def',
                        help='node DEF with placed pins')
    parser.add_argument('-o', '--output', default='build/node/pin_order.txt')
    args = parser.parse_args()

    units, die, rows = west_order(args.def_file)
    stray = [name for _, name, _, _, edge in rows if edge != 'west']
    if stray:
        sys.exit(f'pins off the west edge: {" ".join(stray[:10])}')
    with open(args.output, 'w') as out:
        out.write('# stilbite_node west-edge pins, south to north\n')
        out.write(f'# die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, '
                  f'y is the pin centre above the south edge\n')
        out.write(f'# {"index":>5}  {"port":<24} {"direction":<9} {"layer":<5} {"y_um":>9}\n')
        for index, (y, name, direction, layer, _) in enumerate(rows):
            out.write(f'  {index:>5}  {name:<24} {direction:<9} {layer:<5} {y - die[1] / units:>9.3f}\n')
    print(f'{len(rows)} pins written to {args.output}')


if __name__ == '__main__':
    main()
