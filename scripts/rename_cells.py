#!/usr/bin/env python3
# ==========================================================================
# rename_cells.py  Cell names of one hand-off view
# ==========================================================================
"""Copy a hand-off view with the design's cells renamed, such as
stilbite_tile to stilbite_tile_m3."""

import argparse
import os
import re
import struct
import sys

# GDS record types
STRNAME = 0x06
SNAME = 0x12
ASCII = 0x06
ENDLIB = 0x04

# Places of a cell name in each text view, with the name as {old}
RULES = {
    '.lef': [r'^(MACRO ){old}$', r'^(\s*FOREIGN ){old}(?= )', r'^(END ){old}$'],
    '.lib': [r'^(library \(\s*"?){old}(?=_\w+"?\s*\))', r'^(\s*cell \(\s*"?){old}(?="?\s*\))'],
    '.v': [r'^(module ){old}(?=[\s(])', r'^(\s*){old}(?=\s+\\?\S+\s*\()'],
    '.spef': [r'^(\*DESIGN "){old}(?=")', r'(\*D ){old}(?!\w)'],
    '.sdc': [r'(?<![\w.])(){old}(?![\w.])', r'(?<![\w.])(){old}(?=_\w+\.lib\b)'],
    '.txt': [r'^(# ){old}(?= )'],
}


# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------
def name_record(kind, name):
    data = name.encode('ascii')
    if len(data) % 2:
        data += b'\0'
    return struct.pack('>HBB', len(data) + 4, kind, ASCII) + data


def rename_gds(source, target, names):
    """Rewrite the structure names and references, and copy every other
    record as it stands, so the layout keeps its cell order and shapes."""
    with open(source, 'rb') as file:
        data = file.read()
    old_names = {old.encode('ascii'): new for old, new in names.items()}
    counts = {old: [0, 0] for old in names}
    chunks = []
    kept = 0
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from('>HB', data, position)
        if length < 4:
            sys.exit(f'rename_cells: {source}: record of {length} bytes at {position}')
        if kind in (STRNAME, SNAME):
            name = data[position + 4:position + length].rstrip(b'\0')
            if name in old_names:
                new = old_names[name]
                counts[name.decode()][kind == SNAME] += 1
                chunks.append(data[kept:position])
                chunks.append(name_record(kind, new))
                kept = position + length
        position += length
        if kind == ENDLIB:
            break
    chunks.append(data[kept:])
    with open(target, 'wb') as file:
        for chunk in chunks:
            file.write(chunk)
    return {old: f'{defined} defined, {placed} placed' for old, (defined, placed) in counts.items()
            if defined or placed}


# --------------------------------------------------------------------------
# Text views
# --------------------------------------------------------------------------
def rename_text(source, target, names, kind):
    with open(source) as file:
        text = file.read()
    counts = {}
    for old, new in names.items():
        for rule in RULES[kind]:
            text, count = re.subn(rule.format(old=re.escape(old)), lambda m: m.group(1) + new, text,
                                  flags=re.M)
            if count:
                counts[old] = counts.get(old, 0) + count
    with open(target, 'w') as file:
        file.write(text)
    return {old: f'{count} time{"s" if count > 1 else ""}' for old, count in counts.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('source', help='view as the flow names it')
    parser.add_argument('target')
    parser.add_argument('--cell', action='append', required=True, metavar='OLD=NEW',
                        help='cell to rename, once for each cell')
    parser.add_argument('--format', choices=['.gds'] + sorted(RULES),
                        help='view format, by default the extension of the source')
    args = parser.parse_args()

    names = dict(pair.split('=', 1) for pair in args.cell)
    kind = args.format or os.path.splitext(args.source)[1]
    if kind == '.gds':
        counts = rename_gds(args.source, args.target, names)
    elif kind in RULES:
        counts = rename_text(args.source, args.target, names, kind)
    else:
        sys.exit(f'rename_cells: no rules for {args.source}')

    # A view that names none of the cells came from the wrong file
    if not counts:
        os.remove(args.target)
        sys.exit(f'rename_cells: {args.source} names none of {", ".join(names)}')
    view = os.path.basename(re.sub(r'\.new$', '', args.target))
    print(f'rename_cells: {view}: ' + ', '.join(f'{old} to {names[old]} {text}' for old, text in counts.items()))


if __name__ == '__main__':
    main()
