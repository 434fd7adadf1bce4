#!/usr/bin/env python3
# ============================================================================
# area_breakdown.py  Routed area of one level by part
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import Netlist, classify, liberty_list, read_liberty  # noqa: E402
from scan_shift import CheckError, finish  # noqa: E402

NAME = "area_breakdown"
TOLERANCE = 1e-6

PHYSICAL = [("TAPCELL", "taps"), ("DECAP", "decap cells"), ("FILLER", "filler cells")]


# ============================================================================
# Inputs
# ============================================================================
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Die, core (the rows' extent) and every placed component with its box."""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                                                      text, re.M).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise CheckError(f"{path} has no ROW")
    levels = sorted({int(row[1]) for row in rows})
    steps = [upper - lower for lower, upper in zip(levels, levels[1:])]
    if not steps:
        raise CheckError(f"{path} has one row, so its height is unknown")
    row_height = min(steps) / units
    core = [1e18, 1e18, -1e18, -1e18]
    for x, y, _, count_x, _, step_x, _ in rows:
        x, y = int(x) / units, int(y) / units
        width = int(count_x) * int(step_x) / units
        core = [min(core[0], x), min(core[1], y), max(core[2], x + width), max(core[3], y + row_height)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    parts = []
    for entry in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        name, master, rest = entry.groups()
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not place:
            raise CheckError(f"{path}: component {name} is not placed")
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        parts.append((name.replace("\\", ""), master, (x, y, x + width, y + height)))
    return die, core, parts


# ============================================================================
# Parts
# ============================================================================
def link_drivers(netlist):
    """Cells that drive a tile's ring and chain outputs and its stop output."""
    found = set()
    if not any(net.startswith("ring_out_") for net in netlist.output_ports):
        return found
    for net in netlist.output_ports:
        if not re.match(r"^(ring_out_|chain_out_|chain_in_stop)", net):
            continue
        if net in netlist.driver:
            found.add(netlist.driver[net][0])
    return found


def part_of(name, master, netlist, part, drivers):
    for prefix, label in PHYSICAL:
        if master.startswith(prefix):
            return "physical", label
    if master.startswith("fakeram"):
        return "macro", "SRAM macros"
    if "_ASAP7_" not in master:
        return "macro", "tile macros"
    if name in drivers:
        return "repair", "link drivers"
    kind, label, _ = part[name]
    if kind == "flops":
        return "registers", "registers " + label.removeprefix("flops ")
    if kind in ("logic", "named"):
        return "logic", label
    if kind == "repair" and label in ("input port buffers", "output port buffers", "scan output buffers"):
        return "repair", "port buffers"
    if name.startswith("u_clk_delay"):
        return "clock tree", "clock delay line"
    return kind, label


def breakdown(def_path, netlist_path, lefs, liberty_folder):
    sizes = read_sizes(lefs)
    die, core, placed = read_def(def_path, sizes)
    liberty = read_liberty(liberty_list(Path(liberty_folder)) if liberty_folder else liberty_list(Path("/nonexistent")))
    netlist = Netlist(netlist_path, liberty)
    rows = [(name, master, [0.0, 0.0, 0.0, 0.0]) for name, master, _ in placed
            if not any(master.startswith(prefix) for prefix, _ in PHYSICAL)]
    part, _, _ = classify(rows, netlist)
    drivers = link_drivers(netlist)

    # A node's top cells are counted in the strip, west of the SRAM columns'
    # east edge, and elsewhere (gap, channels and margins)
    srams = [box for _, master, box in placed if master.startswith("fakeram")]
    strip_east = max(box[2] for box in srams) if srams else None
    areas = defaultdict(lambda: [0.0, 0, 0.0])
    kinds = {}
    for name, master, box in placed:
        kind, label = part_of(name, master, netlist, part, drivers)
        area = (box[2] - box[0]) * (box[3] - box[1])
        areas[label][0] += area
        areas[label][1] += 1
        if strip_east is not None and box[0] < strip_east:
            areas[label][2] += area
        kinds[label] = kind
    return die, core, areas, kinds, strip_east


# ============================================================================
# Printing
# ============================================================================
ORDER = ["macro", "registers", "logic", "clock tree", "clock gate", "latch", "hold", "repair", "tie", "spare",
         "physical"]


def print_table(level, die, core, areas, kinds, strip_east):
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(entry[0] for label, entry in areas.items() if kinds[label] not in ("macro", "physical"))
    taps = areas.get("taps", [0.0, 0, 0.0])[0]
    used = sum(entry[0] for entry in areas.values())
    print(f"{level}: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um = {die_area:.1f} um2, "
          f"core {core_area:.1f} um2")
    strip = strip_east is not None
    if strip:
        strip_area = (strip_east - die[0]) * (die[3] - die[1])
        print(f"strip {strip_east - die[0]:.3f} um wide = {strip_area:.1f} um2")
    print(f"{'part':<40} {'um2':>10} {'cells':>8} {'% core':>7}" + (f" {'in strip':>10}" if strip else ""))
    print("-" * (68 + 11 * strip))
    for kind in ORDER:
        labels = sorted((label for label in areas if kinds[label] == kind), key=lambda label: -areas[label][0])
        for label in labels:
            area, count, inside = areas[label]
            print(f"{label:<40} {area:>10.1f} {count:>8} {100 * area / core_area:>6.1f}%"
                  + (f" {inside:>10.1f}" if strip else ""))
    empty = core_area - used
    print(f"{'core that no cell covers':<40} {empty:>10.1f} {'':>8} {100 * empty / core_area:>6.1f}%")
    print("-" * (68 + 11 * strip))
    print(f"{'standard cells, taps and fill aside':<40} {cells:>10.1f}")
    if strip:
        inside = sum(entry[2] for label, entry in areas.items()
                     if kinds[label] not in ("physical",) or label == "taps")
        print(f"{'strip: SRAMs, cells and taps':<40} {inside:>10.1f} {'':>8} {100 * inside / strip_area:>6.1f}%")
    else:
        print(f"{'utilization, cells and taps / core':<40} {100 * (cells + taps) / core_area:>9.1f}%")
    if used > core_area * (1 + TOLERANCE) and not strip:
        raise CheckError(f"cells cover {used:.1f} um2 of a {core_area:.1f} um2 core")


# ============================================================================
# Main
# ============================================================================
def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Routed area of one level by part.")
    parser.add_argument("level", help="name printed in the title")
    parser.add_argument("def_file", help="final DEF of the level")
    parser.add_argument("netlist", help="final netlist of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF with macro sizes, besides the kit's")
    parser.add_argument("--signoff", help="sign-off folder of the level, for its Liberty list")
    parser.add_argument("--name", default=NAME)
    args = parser.parse_args()

    try:
        lefs = args.lef + glob.glob(f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef") + \
            glob.glob(f"{flow_home}/platforms/asap7/lef/fakeram_256x*.lef")
        die, core, areas, kinds, strip_east = breakdown(args.def_file, args.netlist, lefs, args.signoff)
        print_table(args.level, die, core, areas, kinds, strip_east)
    except CheckError as error:
        finish(args.name, str(error))
    except Exception as error:
        finish(args.name, f"crashed: {type(error).__name__}: {error}")
    finish(args.name, None)


if __name__ == "__main__":
    main()
