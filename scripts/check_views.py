#!/usr/bin/env python3
# ==========================================================================
# check_views.py  Read-back check of the hand-off views
# ==========================================================================
"""Read every hand-off view of the tile and the node back once."""

import argparse
import fnmatch
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import read_def  # noqa: E402

LIB_CORNERS = {'slow': (0.63, 100.0), 'typical': (0.70, 25.0), 'fast': (0.77, 0.0)}
SPEF_CORNERS = ('slow', 'fast')
MODES = ('func', 'shift')
SPINE = ('chain_in_', 'load_', 'prior_', 'chain_out_')
TOLERANCE = 0.0015

faults = []


def fault(view, text):
    faults.append(f'{view}: {text}')


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as file:
        return file.read()


# --------------------------------------------------------------------------
# Cell names
# --------------------------------------------------------------------------
# Each configuration names its cells with its own suffix (stilbite_tile,
# stilbite_tile_m3), and a library name or file name follows it with _slow.
CELL_NAME = re.compile(r'(?<!\w)stilbite_(tile|node)(_m\d+)?(?![0-9A-Za-z])')


def foreign_names(text, suffix):
    """Names of another configuration's cells in a text, with the line of
    the first and the count of each."""
    found = {}
    for match in CELL_NAME.finditer(text):
        if (match.group(2) or '') != suffix:
            name = match.group(0)
            if name not in found:
                found[name] = [text.count('\n', 0, match.start()) + 1, 0]
            found[name][1] += 1
    return found


def check_names(view, text, suffix):
    for name, (line, count) in sorted(foreign_names(text, suffix).items()):
        fault(view, f'names {name} {count} time{"s" if count > 1 else ""}, first on line {line}')


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------
def read_lef(path, design):
    text = read_text(path)
    macro = re.search(rf'^MACRO {design}\n(.*?)^END {design}', text, re.S | re.M)
    if not macro:
        raise ValueError(f'no MACRO {design}')
    body = macro.group(1)
    width, height = (float(v) for v in re.search(r'SIZE ([\d.]+) BY ([\d.]+)', body).groups())
    pins = {}
    for name, block in re.findall(r'^  PIN (\S+)\n(.*?)^  END \1', body, re.S | re.M):
        use = re.search(r'USE (\w+)', block)
        direction = re.search(r'DIRECTION (\w+)', block)
        rects = []
        layer = None
        for line in block.splitlines():
            found = re.match(r'\s*LAYER (\S+) ;', line)
            if found:
                layer = found.group(1)
            found = re.match(r'\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;', line)
            if found:
                rects.append((layer, *(float(v) for v in found.groups())))
        pins[name] = {'use': use.group(1) if use else 'SIGNAL',
                      'direction': direction.group(1) if direction else 'INOUT',
                      'rects': rects}
    return width, height, pins


def signal_pins(pins):
    return {name for name, pin in pins.items() if pin['use'] not in ('POWER', 'GROUND')}


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------
def read_liberty(path):
    text = read_text(path)
    library = re.search(r'^library \("?(\w+)"?\)', text, re.M).group(1)
    cell = re.search(r'^\s*cell \("?(\w+)"?\)', text, re.M).group(1)
    voltage = float(re.search(r'nom_voltage : ([\d.]+)', text).group(1))
    temperature = float(re.search(r'nom_temperature : (-?[\d.]+)', text).group(1))
    pins = {}
    inserted = {}
    for found in re.finditer(r'^\s*pin\("([^"]+)"\) \{\n\s*direction : (\w+);', text, re.M):
        pins[found.group(1)] = found.group(2)
    for found in re.finditer(r'^\s*bus\("([^"]+)"\) \{\n\s*bus_type : \w+;\n\s*direction : (\w+);', text, re.M):
        pins.pop(found.group(1), None)
    for found in re.finditer(r'timing_type : (max|min)_clock_tree_path;.*?values\("([^"]+)"', text, re.S):
        start = text.rfind('pin("', 0, found.start()) + 5
        pin = text[start:text.index('"', start)]
        inserted.setdefault(pin, {})[found.group(1)] = float(found.group(2).split(',')[0])
    clocks = set(re.findall(r'pin\("(\w+)"\) \{\n\s*direction : input;\n\s*clock : true;', text))
    return {'library': library, 'cell': cell, 'voltage': voltage, 'temperature': temperature,
            'pins': pins, 'clocks': clocks, 'inserted': inserted}


# --------------------------------------------------------------------------
# Verilog netlist
# --------------------------------------------------------------------------
def read_netlist(path, design):
    text = read_text(path)
    start = re.search(rf'^module {design}\b', text, re.M)
    if not start:
        raise ValueError(f'no module {design}')
    body = text[start.start():text.index('endmodule', start.start())]
    ports = set()
    for kind, width, names in re.findall(r'^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.replace(',', ' ').split():
            if width:
                high, low = (int(v) for v in width[1:-1].split(':'))
                ports.update(f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    instances = {}
    for cell, name, connections in re.findall(
            r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S | re.M):
        if cell in ('input', 'output', 'inout', 'wire', 'assign', 'module'):
            continue
        instances[name.lstrip('\\')] = (cell, set(re.findall(r'\.(\w+)\s*\(', connections)))
    return ports, instances


# --------------------------------------------------------------------------
# SDC
# --------------------------------------------------------------------------
QUERY = re.compile(r'\[get_(ports|pins|cells|clocks|nets|lib_cells)\s+((?:-\S+\s+)*)(\{[^}]*\}|[^\]\s]+)\]')


def literal(pattern):
    return ''.join({'[': '[[]', ']': '[]]'}.get(char, char) for char in pattern)


def check_sdc(view, path, ports, instances):
    text = read_text(path)
    clocks = set(re.findall(r'create_clock -name (\S+)', text))
    cell_types = {cell for cell, _ in instances.values()}
    pins = None
    unmatched = []
    for kind, _, patterns in QUERY.findall(text):
        for pattern in patterns.strip('{}').split():
            glob = literal(pattern)
            if kind == 'ports':
                hit = pattern in ports or any(fnmatch.fnmatchcase(p, glob) for p in ports)
            elif kind == 'clocks':
                hit = any(fnmatch.fnmatchcase(c, glob) for c in clocks)
            elif kind == 'cells':
                hit = pattern in instances or any(fnmatch.fnmatchcase(i, glob) for i in instances)
            elif kind == 'lib_cells':
                name = pattern.split('/')[-1]
                hit = any(fnmatch.fnmatchcase(c, literal(name)) for c in cell_types)
            elif kind == 'pins':
                # A macro's bus pin is connected as a whole, so its bit is
                # matched by the bus name; the bit is not checked against the
                # macro's bus width.
                instance, _, pin = pattern.rpartition('/')
                bus = re.sub(r'\[\d+\]$', '', pin)
                if instance in instances:
                    hit = pin in instances[instance][1] or bus in instances[instance][1]
                else:
                    if pins is None:
                        pins = [f'{i}/{p}' for i, (_, names) in instances.items() for p in names]
                    bus_glob = literal(f'{instance}/{bus}')
                    hit = any(fnmatch.fnmatchcase(p, glob) or fnmatch.fnmatchcase(p, bus_glob) for p in pins)
            else:
                hit = True
            if not hit:
                unmatched.append(f'get_{kind} {pattern}')
    if not clocks:
        fault(view, 'no create_clock')
    for query in sorted(set(unmatched))[:10]:
        fault(view, f'{query} matches nothing in the netlist')


# --------------------------------------------------------------------------
# One level
# --------------------------------------------------------------------------
def check_level(level, folder, build, suffix=''):
    design = f'stilbite_{level}{suffix}'
    tile = f'stilbite_tile{suffix}'
    base = os.path.join(folder, design)
    names = ['.gds', '.lef', '.v', '_lvs.v'] + [f'_{c}.lib' for c in LIB_CORNERS] + \
            [f'_{c}.spef' for c in SPEF_CORNERS] + [f'_{m}.sdc' for m in MODES]
    if level == 'node':
        names.append('_pins.txt')

    # Files left by another configuration
    if os.path.isdir(folder):
        for name in sorted(os.listdir(folder)):
            if foreign_names(name, suffix):
                fault(name, 'is named for the cell of another configuration')
    missing = [design + n for n in names if not os.path.isfile(base + n)]
    for name in missing:
        fault(level, f'{name} is missing')
    if missing:
        return

    # Cell names of every view
    for name in names:
        if name == '.gds':
            continue
        text = read_text(base + name)
        check_names(design + name, text, suffix)
        if name == '.lef':
            foreign = re.findall(r'^\s*FOREIGN (\S+)', text, re.M)
            if foreign != [design]:
                fault(design + name, f'FOREIGN {" ".join(foreign) or "missing"}')
        elif name.endswith('.sdc'):
            current = re.findall(r'^current_design (\S+)', text, re.M)
            if current != [design]:
                fault(design + name, f'current_design {" ".join(current) or "missing"}')
        elif name.endswith('.spef') and level == 'node':
            if not re.search(rf'^\*I \S+ \w \*D {tile}$', text, re.M):
                fault(design + name, f'no pin of a {tile} instance')
        elif name == '_pins.txt':
            if not text.startswith(f'# {design} '):
                fault(design + name, f'heading {text.splitlines()[0] if text else "missing"}')

    # Abstract against the final DEF
    width, height, lef_pins = read_lef(base + '.lef', design)
    units, die, def_pins = read_def(os.path.join(build, level + suffix, 'final.def'))
    die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    if abs(width - die_width) > TOLERANCE or abs(height - die_height) > TOLERANCE:
        fault('lef', f'{design} is {width} x {height} um, the final DEF {die_width} x {die_height} um')
    def_signals = {p['name']: p for p in def_pins if p['use'] not in ('POWER', 'GROUND')}
    lef_signals = signal_pins(lef_pins)
    for name in sorted(lef_signals ^ set(def_signals))[:10]:
        fault('lef', f'{design} pin {name} is in only one of LEF and final DEF')
    for name in sorted(lef_signals & set(def_signals)):
        layer, x0, y0, x1, y1 = def_signals[name]['shapes'][0]
        shape = (layer, (x0 - die[0]) / units, (y0 - die[1]) / units,
                 (x1 - die[0]) / units, (y1 - die[1]) / units)
        rect = lef_pins[name]['rects'][0]
        if rect[0] != shape[0] or any(abs(a - b) > TOLERANCE for a, b in zip(rect[1:], shape[1:])):
            fault('lef', f'{design} pin {name} lies at {rect}, the final DEF at {shape}')
    supplies = {name for name, pin in lef_pins.items() if pin['use'] in ('POWER', 'GROUND')}
    if supplies != {'VDD', 'VSS'}:
        fault('lef', f'{design} supply pins are {sorted(supplies)}, not VDD and VSS')

    # Pin order against the abstract
    if level == 'node':
        rows = [line.split() for line in open(base + '_pins.txt') if not line.startswith('#') and line.strip()]
        listed = [row[1] for row in rows]
        by_height = sorted(lef_signals, key=lambda n: (lef_pins[n]['rects'][0][2] + lef_pins[n]['rects'][0][4]) / 2)
        if listed != by_height:
            first = next((i for i, (a, b) in enumerate(zip(listed, by_height)) if a != b), min(len(listed), len(by_height)))
            fault('pins', f'order differs from the LEF at row {first} ({len(listed)} rows, {len(by_height)} LEF pins)')
        for row in rows:
            name, y = row[1], float(row[4])
            if name in lef_pins:
                rect = lef_pins[name]['rects'][0]
                if abs((rect[2] + rect[4]) / 2 - y) > TOLERANCE:
                    fault('pins', f'{name} is listed at {y} um, the LEF has {(rect[2] + rect[4]) / 2:.3f} um')
        off_west = [n for n in lef_signals if lef_pins[n]['rects'][0][1] > TOLERANCE]
        for name in sorted(off_west)[:10]:
            fault('pins', f'{name} is not on the west edge')
        spans = []
        for prefix in SPINE:
            places = [i for i, name in enumerate(listed) if name.startswith(prefix)]
            spans.append((min(places), max(places)) if places else None)
        if None in spans or any(spans[i][1] > spans[i + 1][0] for i in range(len(spans) - 1)):
            fault('pins', 'the interfaces are not in the order chain in, load, priors, chain out')

    # Liberty corners against the abstract
    views = {}
    for corner, (voltage, temperature) in LIB_CORNERS.items():
        path = f'{base}_{corner}.lib'
        view = os.path.basename(path)
        lib = views[corner] = read_liberty(path)
        if lib['library'] != f'{design}_{corner}' or lib['cell'] != design:
            fault(view, f'library {lib["library"]}, cell {lib["cell"]}')
        if abs(lib['voltage'] - voltage) > 1e-3 or abs(lib['temperature'] - temperature) > 1e-3:
            fault(view, f'{lib["voltage"]} V and {lib["temperature"]} C, not the {corner} corner')
        for name in sorted(set(lib['pins']) ^ lef_signals)[:10]:
            fault(view, f'pin {name} is in only one of Liberty and LEF')
        for name, direction in lib['pins'].items():
            if name in lef_pins and direction.upper() != lef_pins[name]['direction']:
                fault(view, f'pin {name} is {direction} here and {lef_pins[name]["direction"]} in the LEF')
        if not lib['clocks']:
            fault(view, 'no clock pin')
        for clock in lib['clocks']:
            if set(lib['inserted'].get(clock, {})) != {'min', 'max'}:
                fault(view, f'clock pin {clock} carries no insertion delay')
    for clock in views['slow']['clocks']:
        delays = [views[c]['inserted'].get(clock, {}).get('max', 0) for c in ('fast', 'typical', 'slow')]
        if not delays[0] < delays[1] < delays[2]:
            fault(design, f'insertion delay of {clock} is {delays} ps at fast, typical and slow, '
                          'so a view holds another corner')

    # Netlists and constraints
    ports, instances = read_netlist(base + '.v', design)
    for name in sorted(ports ^ lef_signals)[:10]:
        fault(f'{design}.v', f'port {name} is in only one of netlist and LEF')
    lvs_ports, lvs_instances = read_netlist(base + '_lvs.v', design)
    if lvs_ports - ports != {'VDD', 'VSS'}:
        fault(f'{design}_lvs.v', f'supply ports {sorted(lvs_ports - ports)}, not VDD and VSS')
    lost = set(instances) - set(lvs_instances)
    if lost:
        fault(f'{design}_lvs.v', f'{len(lost)} instances of the netlist are missing, such as {min(lost)}')
    tiles = sorted(name for name, (cell, _) in instances.items() if cell == tile)
    if level == 'node':
        lvs_tiles = sorted(name for name, (cell, _) in lvs_instances.items() if cell == tile)
        if not tiles:
            fault(f'{design}.v', f'no instance of {tile}')
        if lvs_tiles != tiles:
            fault(f'{design}_lvs.v', f'{len(lvs_tiles)} instances of {tile}, the netlist {len(tiles)}')
    for mode in MODES:
        check_sdc(f'{design}_{mode}.sdc', f'{base}_{mode}.sdc', ports, instances)

    # Parasitics
    for corner in SPEF_CORNERS:
        view = f'{design}_{corner}.spef'
        with open(f'{base}_{corner}.spef') as file:
            head = file.read(4096)
        found = re.search(r'^\*DESIGN "?(\w+)"?', head, re.M)
        if not found or found.group(1) != design:
            fault(view, f'*DESIGN is {found.group(1) if found else "missing"}')

    # Layout
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(base + '.gds')
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fault(f'{design}.gds', f'top cells {tops}')
    else:
        box = layout.top_cell().dbbox()
        if abs(box.width() - width) > TOLERANCE or abs(box.height() - height) > TOLERANCE:
            fault(f'{design}.gds', f'{box.width()} x {box.height()} um against the LEF {width} x {height} um')

    # The node holds the tile's layout as one cell, placed at every tile
    # instance of the netlist
    own = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith('stilbite_'))
    expected = sorted([design, tile] if level == 'node' else [design])
    if own != expected:
        fault(f'{design}.gds', f'design cells {" ".join(own)}, not {" ".join(expected)}')
    if level == 'node' and layout.has_cell(tile):
        placed = sum(parent.child_inst().cell_inst.size() for parent in layout.cell(tile).each_parent_inst())
        if placed != len(tiles):
            fault(f'{design}.gds', f'{tile} placed {placed} times, the netlist has {len(tiles)} instances')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder', nargs='?', default='build/handoff')
    parser.add_argument('--build', default='build', help='build tree with each level\'s final DEF')
    parser.add_argument('--level', choices=('tile', 'node'), action='append')
    parser.add_argument('--variant', default='', help='derivative such as m3, whose folders are tile_m3 and node_m3')
    args = parser.parse_args()

    suffix = f'_{args.variant}' if args.variant else ''
    for level in args.level or ('tile', 'node'):
        try:
            check_level(level, os.path.join(args.folder, level + suffix), args.build, suffix)
        except (OSError, ValueError, AttributeError) as error:
            fault(level, f'cannot be read: {error}')
    for line in faults:
        print(f'check_views: {line}')
    if faults:
        sys.exit(f'check_views: {len(faults)} mismatch{"es" if len(faults) > 1 else ""}')
    print(f'check_views: {", ".join(level + suffix for level in args.level or ("tile", "node"))} views agree')


if __name__ == '__main__':
    main()
