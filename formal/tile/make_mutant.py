#!/usr/bin/env python3
# ============================================================================
# make_mutant.py  Result store with one filter write enable inverted
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SOURCE = ROOT / "rtl" / "tile" / "tile_result_store.sv"
WRITE = "assign value_write = filter_valid && filter_re == 4'(n) && filter_slot == 2'(slot);"


def main():
    parser = argparse.ArgumentParser(description="Write the mutated result store for the equivalence proof.")
    parser.add_argument("output")
    parser.add_argument("--slot", type=int, default=1)
    parser.add_argument("--filter", type=int, default=11)
    args = parser.parse_args()

    text = SOURCE.read_text()
    if text.count(WRITE) != 1:
        sys.exit(f"{SOURCE}: the filter write enable is not found once")

    # Only the register of one slot and RE takes the mutated enable
    mutated = (f"assign value_write = (slot == {args.slot} && n == {args.filter})\n"
               "        ? !(filter_valid && filter_re == 4'(n)) && filter_slot == 2'(slot)\n"
               "        : filter_valid && filter_re == 4'(n) && filter_slot == 2'(slot);")
    text = text.replace(WRITE, mutated)
    text, renamed = re.subn(r"^module tile_result_store\b", "module tile_result_store_mutant", text, flags=re.M)
    if renamed != 1:
        sys.exit(f"{SOURCE}: module tile_result_store is not found once")
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
