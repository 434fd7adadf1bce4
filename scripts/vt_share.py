#!/usr/bin/env python3
# ============================================================================
# vt_share.py  SLVT share of the standard cells
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, finish, parse_netlist  # noqa: E402

LIMIT = 0.25
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def def_masters(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), flags=re.M)
    if len(masters) != declared:
        raise CheckError(f"{path}: read {len(masters)} of {declared} components")
    return masters


def netlist_masters(path):
    modules = parse_netlist(path, {})
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{path}: {len(tops)} top modules")
    return [master for master, _, _ in modules[tops[0]].instances], tops[0]


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of each netlist or DEF.")
    parser.add_argument("layouts", nargs="+", help="netlist (.v) or DEF (.def) of a level")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--name", default="vt_share")
    args = parser.parse_args()

    try:
        over = []
        print(f"{'level':<16} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT share':>11}")
        for layout in args.layouts:
            path = Path(layout)
            if not path.is_file():
                raise CheckError(f"no file {path}")
            if ".def" in path.suffixes:
                masters, level = def_masters(path), path.name
            else:
                masters, level = netlist_masters(path)
            counts = Counter()
            for master in masters:
                match = STANDARD_CELL.match(master)
                if not match or PHYSICAL_CELL.match(master):
                    continue
                counts[match.group(1)] += 1
            total = sum(counts.values())
            if total == 0:
                raise CheckError(f"{path} holds no standard cell")
            share = counts["SL"] / total
            print(f"{level:<16} {total:>8} {counts['R']:>8} {counts['L']:>8} {counts['SL']:>8} {100 * share:>10.1f}%")
            if share > args.limit:
                over.append(f"{level} {100 * share:.1f}%")
        if over:
            raise CheckError(f"SLVT share above {100 * args.limit:.0f}%: {', '.join(over)}")
    except CheckError as error:
        finish(args.name, str(error))
    except Exception as error:
        finish(args.name, f"crashed: {type(error).__name__}: {error}")
    finish(args.name, None)


if __name__ == "__main__":
    main()
