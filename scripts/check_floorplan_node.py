#!/usr/bin/env python3
# ==========================================================================
# check_floorplan_node.py  Floorplan targets of the placed node
# ==========================================================================
"""Hold a node DEF to the floorplan targets of the plan."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import read_def, west_order  # noqa: E402

STRIP_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 3.0
CHANNEL_MAX_UM = 10.0
RATIO_RANGE = (1.15, 1.25)
SIGNAL_TOP_LAYER = 7
SUPPLY_LAYER = 'M9'
ARRAY_COLUMNS = 4

# West-edge groups from south to north; a bus is listed as name[*]
PIN_ORDER = [
    'chain_in_valid', 'chain_in_data[*]', 'chain_in_credit', 'chain_in_sender_up', 'chain_in_receiver_up',
    'fabric_clk', 'fabric_rst_n',
    'load_tvalid', 'load_tready', 'load_tdata[*]', 'load_tlast',
    'core_clk', 'core_rst_n',
    'prior_tvalid', 'prior_tready', 'prior_tdata[*]', 'prior_tlast',
    'scan_en', 'test_mode', 'scan_in[*]', 'scan_out[*]', 'status_error',
    'chain_out_valid', 'chain_out_data[*]', 'chain_out_credit', 'chain_out_sender_up', 'chain_out_receiver_up',
]

FILLERS = re.compile(r'^(FILLER|DECAP)')


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                name = words[1]
            elif words[:1] == ['SIZE'] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path, units):
    text = open(path).read()
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M).group(1)
    parts = []
    for entry in re.findall(r'- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)', section):
        name, master, x, y, orient = entry
        parts.append({'name': name.replace('\\', ''), 'master': master,
                      'x': int(x) / units, 'y': int(y) / units, 'orient': orient})
    nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    routed = set(re.findall(r'(?:ROUTED|NEW) (M\d+)', nets.group(1))) if nets else set()
    return parts, routed


def expected_order(names):
    def bit(name):
        match = re.search(r'\[(\d+)\]$', name)
        return int(match.group(1)) if match else 0
    order = []
    for pattern in PIN_ORDER:
        regex = re.compile(re.escape(pattern).replace(r'\[\*\]', r'\[\d+\]') + '$')
        order += sorted((n for n in names if regex.match(n)), key=bit)
    return order


def main():
    flow_home = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', nargs='?', default='build/node/place.def', help='placed node DEF')
    parser.add_argument('--lef', action='append', default=[],
                        help='LEF with macro sizes (tile abstract, SRAMs, cells); may repeat')
    args = parser.parse_args()

    lefs = args.lef or (glob.glob('build/tile/*.lef') +
                        glob.glob(f'{flow_home}/platforms/asap7/lef/fakeram_256x*.lef') +
                        glob.glob(f'{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef'))
    sizes = read_sizes(lefs)
    units, die, pins = read_def(args.def_file)
    parts, routed = read_components(args.def_file, units)
    die_um = [v / units for v in die]
    results = []

    def report(name, passed, text):
        results.append(passed)
        print(f'{"PASS" if passed else "FAIL"}  {name:<14} {text}')

    def box(part):
        width, height = sizes[part['master']]
        if part['orient'] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return part['x'], part['y'], part['x'] + width, part['y'] + height

    missing = sorted({p['master'] for p in parts} - set(sizes))
    if missing:
        sys.exit(f'no LEF size for {" ".join(missing)}')

    tiles = sorted((p for p in parts if re.match(r'u_tile_\d+$', p['name'])), key=lambda p: p['name'])
    srams = [p for p in parts if p['master'].startswith('fakeram')]
    cells = [p for p in parts if p not in tiles and p not in srams and not FILLERS.match(p['master'])]

    # Outline
    width, height = die_um[2] - die_um[0], die_um[3] - die_um[1]
    ratio = width / height
    report('outline', RATIO_RANGE[0] <= ratio <= RATIO_RANGE[1],
           f'{width:.3f} x {height:.3f} um, ratio {ratio:.3f} (range {RATIO_RANGE[0]} to {RATIO_RANGE[1]})')

    # Strip utilization
    strip_east = max(box(p)[2] for p in srams)
    strip_area = (strip_east - die_um[0]) * height
    sram_area = sum(sizes[p['master']][0] * sizes[p['master']][1] for p in srams)
    cell_area = sum(sizes[p['master']][0] * sizes[p['master']][1] for p in cells if box(p)[0] < strip_east)
    utilization = 100 * (sram_area + cell_area) / strip_area
    report('utilization', abs(utilization - STRIP_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f'{utilization:.1f}% over the {strip_east - die_um[0]:.3f} um strip '
           f'(SRAMs {sram_area:.0f} um2, cells {cell_area:.0f} um2, target {STRIP_UTILIZATION}% '
           f'+- {UTILIZATION_TOLERANCE})')

    # Macro orientation and places
    faults = []
    for part in srams:
        x0, _, x1, _ = box(part)
        if 'prior' in part['name']:
            if part['orient'] != 'FN' or x0 - die_um[0] > 1.0:
                faults.append(f'{part["name"]} {part["orient"]} at x {x0:.3f}')
        elif part['orient'] != 'N' or abs(x1 - strip_east) > 1e-3:
            faults.append(f'{part["name"]} {part["orient"]} at x {x0:.3f}')
    rows = sorted({round(p['y'], 1) for p in tiles})
    columns = sorted({round(box(p)[0], 0) for p in tiles})
    for index, part in enumerate(tiles):
        row = rows.index(round(part['y'], 1))
        step = index % ARRAY_COLUMNS
        column = ARRAY_COLUMNS - 1 - step if row % 2 else step
        orient = 'FN' if row % 2 else 'N'
        if row != index // ARRAY_COLUMNS or columns.index(round(box(part)[0], 0)) != column \
                or part['orient'] != orient:
            faults.append(f'{part["name"]} row {row + 1} column {columns.index(round(box(part)[0], 0)) + 1} '
                          f'{part["orient"]}')
    report('macros', len(tiles) == 16 and len(srams) == 10 and not faults,
           f'{len(tiles)} tiles in serpentine, {len(srams)} SRAMs in their columns'
           + (f'; wrong: {", ".join(faults)}' if faults else ''))

    # Channels
    boxes = [box(p) for p in tiles]
    widths = []
    for row in rows:
        members = sorted(b for b, p in zip(boxes, tiles) if round(p['y'], 1) == row)
        widths += [b[0] - a[2] for a, b in zip(members, members[1:])]
    bands = [(min(b[1] for b, p in zip(boxes, tiles) if round(p['y'], 1) == row),
              max(b[3] for b, p in zip(boxes, tiles) if round(p['y'], 1) == row)) for row in rows]
    widths += [b[0] - a[1] for a, b in zip(bands, bands[1:])]
    gap = min(b[0] for b in boxes) - strip_east
    margin = die_um[2] - max(b[2] for b in boxes)
    report('channels', bool(widths) and max(widths) <= CHANNEL_MAX_UM + 1e-6,
           f'{min(widths):.3f} to {max(widths):.3f} um (at most {CHANNEL_MAX_UM}); '
           f'west gap {gap:.3f} um, east margin {margin:.3f} um')

    # Pin sides and order
    _, _, order = west_order(args.def_file)
    names = [name for _, name, _, _, _ in order]
    stray = [name for _, name, _, _, edge in order if edge != 'west']
    expected = expected_order(names)
    unknown = sorted(set(names) - set(expected))
    first_wrong = next((f'{a} where {b} belongs' for a, b in zip(names, expected) if a != b), '')
    report('pins', not stray and not unknown and names == expected,
           f'{len(names)} signal pins on the west edge in spine order'
           + (f'; off the edge: {" ".join(stray[:5])}' if stray else '')
           + (f'; not in the order: {" ".join(unknown[:5])}' if unknown else '')
           + (f'; first out of order: {first_wrong}' if first_wrong else ''))

    # Routing layers
    def level(layer):
        return int(layer[1:]) if re.match(r'M\d+$', layer) else 99
    signal_layers = {s[0] for p in pins if p['use'] not in ('POWER', 'GROUND') for s in p['shapes']}
    supply_layers = {s[0] for p in pins if p['use'] in ('POWER', 'GROUND') for s in p['shapes']}
    high = sorted(layer for layer in signal_layers | routed if level(layer) > SIGNAL_TOP_LAYER)
    report('layers', not high and supply_layers == {SUPPLY_LAYER},
           f'signal pins on {" ".join(sorted(signal_layers))}, routing on '
           f'{" ".join(sorted(routed, key=level)) or "none yet"}, supply pins on {" ".join(sorted(supply_layers))}')

    sys.exit(0 if all(results) else 1)


if __name__ == '__main__':
    main()
