#!/usr/bin/env python3
# ============================================================================
# move_node_pin.py  Node pin placed on the east edge
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Move one pin of a node DEF to the east edge, in place.")
    parser.add_argument("def_file")
    parser.add_argument("--pin", default="status_error")
    args = parser.parse_args()

    path = Path(args.def_file)
    text = path.read_text()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        sys.exit(f"{path} has no DIEAREA")
    east = int(die.group(3))

    # The shape is centred on the placement point, so the pin keeps its size
    pin = re.compile(rf"(^\s*- {re.escape(args.pin)} \+ NET .*?\+ LAYER \S+ \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)"
                     rf"\s*\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) )(\w+)", re.M | re.S)
    match = pin.search(text)
    if not match:
        sys.exit(f"no placed pin {args.pin}")
    half = (int(match.group(3)) - int(match.group(2))) // 2
    x = east - half
    print(f"{args.pin} moved from x {int(match.group(4)) / 1000} to x {x / 1000} um, on the east edge")
    path.write_text(text[:match.start(4)] + str(x) + text[match.end(4):])


if __name__ == "__main__":
    main()
