#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  Sign-off power of one level by part
# ============================================================================

import argparse
import gzip
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import (BUFFER_CELL, EMPTY_CELL, INVERTER_CELL, LATCH_CELL,  # noqa: E402
                        CheckError, finish, liberty_files, parse_netlist)

NAME = "power_breakdown"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001

# Pins of ASAP7 cells for any cell that no Liberty file describes
OUTPUT_PINS = {"Y", "CON", "SN", "QN", "Q", "GCLK", "H", "L"}
CLOCK_PINS = {"CLK"}

CLASSES = [("total", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
           ("leakage", "leakage_power_mw"), ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
           ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"), ("pad", "pad_power_mw")]

REPAIR = {
    "rebuffer": "rebuffers",
    "input": "input port buffers",
    "output": "output port buffers",
    "scan_output": "scan output buffers",
    "load_slew": "slew repair buffers",
    "max_length": "wire length repair buffers",
    "wire": "wire repeaters",
    "remap": "remapped gates",
}
REPAIR_NAME = re.compile(r"^(" + "|".join(sorted(REPAIR, key=len, reverse=True)) + r")\d+$")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
GATE_CELL = re.compile(r"^ICG")

# Print order of the part kinds
KINDS = ["macro", "clock tree", "clock gate", "flops", "latch", "hold", "repair", "logic", "named",
         "spare", "tie", "physical"]


# ============================================================================
# Inputs
# ============================================================================
def read_table(path):
    """Rows of the per-instance power table, in watts."""
    if not path.is_file():
        raise CheckError(f"no power table {path}")
    rows = []
    seen = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise CheckError(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise CheckError(f"{path} line {number}: {len(fields)} fields for {len(COLUMNS)}: {line.strip()[:80]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise CheckError(f"{path} line {number}: not a number: {line.strip()[:80]}") from None
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise CheckError(f"{path} line {number}: power below zero or not finite: {line.strip()[:80]}")
            if abs(values[3] - sum(values[:3])) > 1e-4 * values[3] + 1e-15:
                raise CheckError(f"{path} line {number}: total is not internal + switching + leakage")
            if fields[0] in seen:
                raise CheckError(f"{path} line {number}: instance {fields[0]} listed twice")
            seen.add(fields[0])
            rows.append((fields[0], fields[1], values))
    if not rows:
        raise CheckError(f"{path} holds no instance")
    return rows


def liberty_list(folder):
    """Liberty files of sign-off's own power run, else the kit's typical ones."""
    script = folder / "power" / "power.tcl"
    if script.is_file():
        match = re.search(r"set ::so::libs \[list (.*)\]", script.read_text())
        if match:
            return [Path(path) for path in re.findall(r'"([^"]+)"', match.group(1))]
    return liberty_files()


def read_liberty(paths):
    """Pin directions and clock pins of each cell."""
    cell_line = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_line = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    direction_line = re.compile(r'direction\s*:\s*"?(\w+)')
    cells = {}
    for path in paths:
        if not path.is_file():
            raise CheckError(f"no Liberty file {path}")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                if "cell" in line and (match := cell_line.match(line)):
                    cell = cells.setdefault(match.group(1), ({}, set()))
                    pin = None
                elif ("pin" in line or "bus" in line) and (match := pin_line.match(line)):
                    pin = match.group(1)
                elif cell is not None and pin is not None:
                    if "direction" in line and (match := direction_line.search(line)):
                        cell[0][pin] = match.group(1)
                    elif re.match(r"\s*clock\s*:\s*true", line):
                        cell[1].add(pin)
    return cells


def read_report(path):
    if not path.is_file():
        raise CheckError(f"no report {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise CheckError(f"{path} holds no power_mw figure")
    return report


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path, liberty):
        modules = parse_netlist(path, {})
        used = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CheckError(f"{path}: {len(tops)} top modules")
        module = modules[tops[0]]
        alias = {left: right for left, right in module.assigns}

        self.cell = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.clock_pins = defaultdict(set)
        self.fixed_rule = set()
        for master, name, pins in module.instances:
            self.cell[name] = master
            self.pins[name] = {}
            directions, clocks = liberty.get(master, (None, None))
            if directions is None:
                self.fixed_rule.add(master)
                clocks = CLOCK_PINS
            for pin, bits in pins.items():
                nets = [alias.get(bit, bit) for bit in bits if bit not in ("0", "1", "x")]
                self.pins[name][pin] = nets
                output = directions.get(pin) == "output" if directions is not None else pin in OUTPUT_PINS
                for net in nets:
                    if output:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
                if pin in clocks:
                    self.clock_pins[name].add(pin)
        self.output_ports = {alias.get(bit, bit) for bit, direction in module.port_bits().items() if direction == "output"}

    def net(self, name, pin):
        nets = self.pins[name].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def outputs(self, name):
        return [net for pin, nets in self.pins[name].items() for net in nets if self.driver.get(net) == (name, pin)]

    def inputs(self, name):
        return [net for pin, nets in self.pins[name].items() for net in nets if self.driver.get(net) != (name, pin)]

    def is_repeater(self, name):
        return bool(BUFFER_CELL.match(self.cell[name]) or INVERTER_CELL.match(self.cell[name]))

    def clock_tree(self):
        """Buffers and inverters on clock nets, and the other cells that drive clock pins."""
        tree = set()
        others = set()
        clock_nets = set()
        pending = [net for name, pins in self.clock_pins.items() for pin in pins if (net := self.net(name, pin))]
        while pending:
            net = pending.pop()
            if net in clock_nets:
                continue
            clock_nets.add(net)
            if net in self.driver:
                name, _ = self.driver[net]
                if self.is_repeater(name):
                    tree.add(name)
                    pending.extend(self.inputs(name))
                elif not GATE_CELL.match(self.cell[name]):
                    others.add(name)

        # Leaf buffers of the tree can be left without a clock pin to drive
        pending = [net for net in clock_nets if self.driver.get(net, (None,))[0] not in others]
        while pending:
            net = pending.pop()
            for name, pin in self.loads.get(net, []):
                if self.is_repeater(name) and name not in tree:
                    tree.add(name)
                    pending.extend(net for net in self.outputs(name) if net not in clock_nets)
                    clock_nets.update(self.outputs(name))
        return tree, others

    def gate_of(self, net, memo):
        """The clock gate that a clock net comes through, or None."""
        path = []
        found = None
        while net is not None and net not in memo:
            path.append(net)
            if net not in self.driver:
                break
            name, _ = self.driver[net]
            if GATE_CELL.match(self.cell[name]):
                found = name
                break
            if not self.is_repeater(name):
                break
            net = self.net(name, "A")
        else:
            if net is not None:
                found = memo[net]
        for step in path:
            memo[step] = found
        return found


def reach(netlist, sources, endpoint_of):
    """Endpoints reached forward from each source cell through combinational cells, as bit sets."""
    memo = {}

    def successors(name):
        for net in netlist.outputs(name):
            if net in netlist.output_ports:
                yield "port", None
            for load, pin in netlist.loads.get(net, []):
                if load in endpoint_of:
                    if pin not in netlist.clock_pins.get(load, ()):
                        yield "end", endpoint_of[load]
                elif not netlist.clock_pins.get(load):
                    yield "cell", load

    for start in sources:
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if expanded:
                bits, port = 0, False
                for kind, target in successors(name):
                    if kind == "end":
                        bits |= 1 << target
                    elif kind == "port":
                        port = True
                    elif target in memo:
                        bits |= memo[target][0]
                        port = port or memo[target][1]
                memo[name] = (bits, port)
                active.discard(name)
                continue
            if name in memo or name in active:
                continue
            active.add(name)
            stack.append((name, True))
            # A cell already on the active path closes a loop and adds nothing.
            stack.extend((target, False) for kind, target in successors(name)
                         if kind == "cell" and target not in memo and target not in active)
    return memo


# ============================================================================
# Parts
# ============================================================================
def unit_names(names):
    """First hierarchy level of each name, or the second where the first holds no cells of its own."""
    own = {name.split(".")[0] for name in names if name.count(".") == 1}
    units = {}
    for name in names:
        levels = name.split(".")
        if len(levels) < 2:
            continue
        units[name] = levels[0] if levels[0] in own or len(levels) < 3 else ".".join(levels[:2])
    return units


def family(unit):
    return re.sub(r"\[\d+\]", "[*]", unit.split(".")[0])


class Parts:
    def __init__(self):
        self.sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
        self.rule = {}
        self.kind = {}

    def add(self, kind, label, rule, values):
        entry = self.sums[label]
        for index in range(4):
            entry[index] += values[index]
        entry[4] += 1
        self.rule[label] = rule
        self.kind[label] = kind

    def total(self):
        return sum(entry[3] for entry in self.sums.values()), sum(entry[4] for entry in self.sums.values())


def classify(rows, netlist):
    """Part of every instance of the table."""
    names = [name for name, _, _ in rows]
    units = unit_names(names)
    tree, clock_drivers = netlist.clock_tree()
    part = {}
    walk = []
    for name, cell, _ in rows:
        if EMPTY_CELL.match(cell):
            part[name] = ("physical", "filler, decap and tap cells", "cell FILLER*, DECAP*, TAPCELL*")
        elif name not in netlist.cell:
            raise CheckError(f"{name} ({cell}) is in the power table but not in the netlist")
        elif "_ASAP7_" not in cell:
            if cell.startswith("fakeram"):
                part[name] = ("macro", "SRAM macros", "macro, cell fakeram*")
            else:
                part[name] = ("macro", "tile macros", f"macro, cell {cell}")
        elif name.startswith("spare_"):
            part[name] = ("spare", "spare cells", "name spare_*")
        elif TIE_CELL.match(cell):
            part[name] = ("tie", "tie cells", "cell TIEHI*, TIELO*")
        elif GATE_CELL.match(cell):
            part[name] = ("clock gate", "clock gates", "cell ICG*")
        elif LATCH_CELL.match(cell):
            part[name] = ("latch", "lockup latches" if "lockup" in name else "latches", "cell DLL*, DHL*")
        elif netlist.clock_pins.get(name):
            unit = units.get(name, "top")
            part[name] = ("flops", f"flops {unit}", "Liberty clock pin, unit by name")
        elif name in tree:
            part[name] = ("clock tree", "clock buffers and inverters", "netlist: buffer or inverter on a clock net")
        elif name.startswith("hold"):
            part[name] = ("hold", "hold buffers", "name hold*")
        elif match := REPAIR_NAME.match(name):
            part[name] = ("repair", f"{REPAIR[match.group(1)]}", f"name {match.group(1)}*")
        elif name in units:
            part[name] = ("named", f"logic {units[name]}", "unit by name")
        else:
            walk.append(name)
    missing = set(netlist.cell) - set(names)
    if missing:
        raise CheckError(f"{len(missing)} netlist cells are not in the power table, e.g. {sorted(missing)[0]}")

    # Endpoints by unit
    endpoint_of = {}
    unit_of_endpoint = []
    for name in sorted(netlist.cell):
        if netlist.clock_pins.get(name):
            endpoint_of[name] = len(unit_of_endpoint)
            unit_of_endpoint.append(units.get(name) or f"to {part[name][1]}")
    order = sorted(set(unit_of_endpoint))
    masks = {unit: 0 for unit in order}
    for index, unit in enumerate(unit_of_endpoint):
        masks[unit] |= 1 << index

    reached = reach(netlist, walk, endpoint_of)
    for name in walk:
        bits, port = reached[name]
        if bits:
            counts = [(bits & masks[unit]).bit_count() for unit in order]
            unit = order[counts.index(max(counts))]
            rule = "netlist: unit of most registers reached, ties to the first by name"
            part[name] = ("logic", f"logic {unit}", rule)
        elif port:
            part[name] = ("logic", "logic to ports", "netlist: only output ports reached")
        else:
            part[name] = ("logic", "logic unloaded", "netlist: no register or port reached")
    return part, tree, clock_drivers


# ============================================================================
# Printing
# ============================================================================
def rule_line(width=100):
    print("-" * width)


def title(text):
    print()
    print("=" * 100)
    print(text)
    print("=" * 100)


def print_classes(report, table_mw):
    figures = report["figures"]
    total = figures["power_mw"]
    title(f"1. Power classes of {report.get('name', '?')} ({report.get('top', '?')}) from report.json")
    print(f"{'class':<16} {'mW':>10} {'share':>8}")
    rule_line(36)
    for label, key in CLASSES:
        if key not in figures or (key == "pad_power_mw" and not figures[key]):
            continue
        print(f"{label:<16} {figures[key]:>10.3f} {100 * figures[key] / total:>7.1f}%")
    split = sum(figures.get(key, 0.0) for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    if abs(split - total) > TOLERANCE * total:
        print(f"Note that internal + switching + leakage ({split:.3f} mW) covers the table alone "
              f"({table_mw:.3f} mW), without the power that sign-off adds for macros.")


def print_parts(parts, table_mw, rows):
    title("2. Power by part, from power/instances.tsv")
    print("Shares are of the table's total. Each cell is in exactly one part, and the (sum) rows are not added.")
    header = f"{'part':<44} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'cells':>7} {'share':>7}  rule"
    print(header)
    print(f"{'':<44} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9}")
    rule_line(len(header) + 40)
    for kind in KINDS:
        labels = [label for label in parts.sums if parts.kind[label] == kind]
        labels.sort(key=lambda label: -parts.sums[label][3])
        families = defaultdict(list)
        for label in labels:
            entry = parts.sums[label]
            print(f"{label:<44} {entry[0] * 1e3:>9.3f} {entry[1] * 1e3:>9.3f} {entry[2] * 1e3:>9.4f} "
                  f"{entry[3] * 1e3:>9.3f} {entry[4]:>7} {100 * entry[3] * 1e3 / table_mw:>6.1f}%  {parts.rule[label]}")
            if kind in ("flops", "logic", "named") and " " in label:
                families[family(label.split(" ", 1)[1])].append(label)
        for name, members in sorted(families.items()):
            if len(members) < 2:
                continue
            entry = [sum(parts.sums[label][index] for label in members) for index in range(5)]
            label = f"  (sum) {kind} {name}, {len(members)} units"
            print(f"{label:<44} {entry[0] * 1e3:>9.3f} {entry[1] * 1e3:>9.3f} {entry[2] * 1e3:>9.4f} "
                  f"{entry[3] * 1e3:>9.3f} {entry[4]:>7} {100 * entry[3] * 1e3 / table_mw:>6.1f}%  not added")
    rule_line(len(header) + 40)
    parts_w, cells = parts.total()
    print(f"{'sum of parts':<44} {'':>9} {'':>9} {'':>9} {parts_w * 1e3:>9.3f} {cells:>7}")
    print(f"{'sum of table rows':<44} {'':>9} {'':>9} {'':>9} {table_mw:>9.3f} {len(rows):>7}")
    if cells != len(rows):
        raise CheckError(f"the parts hold {cells} cells for {len(rows)} table rows")
    if abs(parts_w * 1e3 - table_mw) > TOLERANCE * table_mw:
        raise CheckError(f"the parts add up to {parts_w * 1e3:.4f} mW, the table to {table_mw:.4f} mW")


def sign_off_config(folder, name):
    """power.macro_mw of the level's sign-off configuration, if the folder sits in a project."""
    path = folder.resolve().parents[2] / "signoff" / f"{name}.toml"
    if not path.is_file():
        return None
    config = tomllib.loads(path.read_text())
    found = {}
    if config.get("include"):
        found = tomllib.loads((path.parents[1] / config["include"]).read_text()).get("power", {}).get("macro_mw", {})
    return found | config.get("power", {}).get("macro_mw", {})


def print_outside(folder, report, table_mw, rows):
    """The macro power that sign-off adds to the table."""
    total = report["figures"]["power_mw"]
    outside = total - table_mw
    macros = defaultdict(int)
    for _, cell, _ in rows:
        if "_ASAP7_" not in cell:
            macros[cell] += 1
    if not macros and abs(outside) <= TOLERANCE * total:
        return
    title("2b. Power that sign-off adds outside the table")
    terms = []
    notes = "\n".join(report.get("checks", {}).get("power", {}).get("notes", []))
    for cell, stated in re.findall(r"each (\S+) counts with the ([\d.]+) mW of its own run", notes):
        value, source = float(stated), "the report's note"
        for sibling in sorted(folder.resolve().parent.glob("*/report.json")):
            other = json.loads(sibling.read_text())
            power = other.get("figures", {}).get("power_mw")
            if other.get("top") == cell and power is not None and f"{power:.4g}" == stated:
                value, source = power, f"run {sibling.parent.name}"
        terms.append((f"{macros[cell]} x {cell} at {value:.4f} mW ({source})", macros[cell] * value))
    config = sign_off_config(folder, report.get("name", ""))
    for cell, milliwatts in sorted((config or {}).items()):
        terms.append((f"{macros[cell]} x {cell} at {milliwatts} mW (power.macro_mw)", macros[cell] * milliwatts))
    left = outside - sum(milliwatts for _, milliwatts in terms)
    lines = [("report.json power_mw", total), ("table total", table_mw), ("outside the table", outside)]
    lines += [(f"  {text}", milliwatts) for text, milliwatts in terms] + [("  not explained", left)]
    print(f"{'':<64} {'mW':>10} {'share':>8}")
    for text, milliwatts in lines:
        print(f"{text:<64} {milliwatts:>10.3f} {100 * milliwatts / total:>7.1f}%")
    if config is None:
        print("The sign-off configuration was not found, so power.macro_mw is not counted.")
    elif abs(left) > TOLERANCE * total:
        raise CheckError(f"{left:.3f} mW of report.json's power_mw is neither in the table nor a macro's stated power")


def print_clock_check(folder, parts, tree, clock_drivers, rows, netlist):
    log = folder / "power" / "clocks.log"
    ours = sum(parts.sums[label][3] for label in parts.sums if parts.kind[label] in ("clock tree", "clock gate"))
    print()
    print(f"Clock buffers, inverters and gates: {ours * 1e3:.3f} mW in {len(tree)} tree cells and "
          f"{sum(parts.sums[label][4] for label in parts.sums if parts.kind[label] == 'clock gate')} gates.")
    power = {name: values[3] for name, _, values in rows}
    memo = {}
    behind = [name for name in tree if netlist.gate_of(netlist.net(name, "A"), memo)]
    behind_mw = sum(power[name] for name in behind) * 1e3
    ahead_mw = sum(power[name] for name in tree) * 1e3 - behind_mw
    print(f"Of the tree, {len(tree) - len(behind)} cells ({ahead_mw:.3f} mW) run ahead of the gates "
          f"and {len(behind)} ({behind_mw:.3f} mW) behind them.")
    if clock_drivers:
        kinds = defaultdict(int)
        for name in clock_drivers:
            kinds[netlist.cell[name]] += 1
        print(f"Clock pins also sit on nets driven by {len(clock_drivers)} other cells: "
              + ", ".join(f"{count} {cell}" for cell, count in sorted(kinds.items())))
    if log.is_file():
        group = set(re.findall(r"^GROUP clock (\S+)$", log.read_text(), re.M))
        ours_set = tree | {name for name, cell, _ in rows if GATE_CELL.match(cell)}
        print(f"Sign-off's clock class holds {len(group)} cells ({sum(power.get(name, 0) for name in group) * 1e3:.3f} mW). "
              f"{len(group - ours_set)} of them are outside these two parts, "
              f"and {len(ours_set - group)} cells of these parts are outside the class.")


def print_holds(rows):
    title("3. Hold buffers")
    cells = [name for name, cell, _ in rows if not EMPTY_CELL.match(cell)]
    holds = [name for name in cells if name.startswith("hold")]
    power = sum(values[3] for name, _, values in rows if name.startswith("hold"))
    print(f"{len(holds)} cells named hold* of {len(cells)} cells that are not filler, decap or tap cells "
          f"({100 * len(holds) / len(cells):.1f}%), {power * 1e3:.3f} mW")


def gate_duty(folder):
    """Share of clock edges that each clock gate passes in the workload."""
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        return {}
    line = re.compile(r'^set "::so::activity\((.+)\.(G?CLK)\)" \{(\S+) \S+\}')
    rates = defaultdict(dict)
    with open(path) as handle:
        for text in handle:
            if "CLK)" in text and (match := line.match(text)):
                rates[match.group(1).replace("\\", "")][match.group(2)] = float(match.group(3))
    return {gate: pins["GCLK"] / pins["CLK"] for gate, pins in rates.items()
            if pins.get("CLK") and "GCLK" in pins}


def print_groups(folder, rows, part, netlist, count):
    title(f"4. Register groups by power, the {count} largest")
    groups = defaultdict(lambda: [0, 0.0, set()])
    memo = {}
    for name, _, values in rows:
        if part[name][0] != "flops":
            continue
        group = re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", name))
        entry = groups[group]
        entry[0] += 1
        entry[1] += values[3]
        clock = next(iter(netlist.clock_pins[name]))
        entry[2].add(netlist.gate_of(netlist.net(name, clock), memo))
    duty = gate_duty(folder)
    print("Groups are instance names without the bit index, sorted by their summed power. The clock column gives")
    print("the gate and the share of clock edges that it passed in the workload (from the activity).")
    print(f"{'register group':<52} {'flops':>6} {'uW/flop':>8} {'uW':>8}  clock")
    rule_line(120)
    for group, (flops, watts, gates) in sorted(groups.items(), key=lambda item: -item[1][1])[:count]:
        if gates == {None}:
            clock = "ungated"
        elif len(gates) == 1:
            gate = next(iter(gates))
            clock = gate.removesuffix(".u_icg") + (f", {100 * duty[gate]:.0f}%" if gate in duty else "")
        else:
            clock = f"{len(gates - {None})} gates" + (", partly ungated" if None in gates else "")
        print(f"{group:<52} {flops:>6} {watts * 1e6 / flops:>8.3f} {watts * 1e6:>8.1f}  {clock}")

    # Flops by the clock share that reaches them
    bands = defaultdict(lambda: [0, 0.0])
    for name, _, values in rows:
        if part[name][0] != "flops":
            continue
        gate = netlist.gate_of(netlist.net(name, next(iter(netlist.clock_pins[name]))), memo)
        if gate is None:
            band = "ungated"
        elif gate not in duty:
            band = "gated, activity unknown"
        else:
            low = 10 * int(min(duty[gate], 0.999) * 10)
            band = f"gated, passing {low}-{low + 10}% of edges"
        bands[band][0] += 1
        bands[band][1] += values[3]
    print()
    print("All flops by the share of clock edges that reach them:")
    print(f"{'clock':<52} {'flops':>6} {'uW/flop':>8} {'uW':>8}")
    rule_line(78)
    for band, (flops, watts) in sorted(bands.items()):
        print(f"{band:<52} {flops:>6} {watts * 1e6 / flops:>8.3f} {watts * 1e6:>8.1f}")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Power of one sign-off level by part.")
    parser.add_argument("folder", help="sign-off output folder of a level (holding power/, layout/ and report.json)")
    parser.add_argument("--groups", type=int, default=0, help="list the largest register groups")
    parser.add_argument("--name", default=NAME)
    args = parser.parse_args()

    try:
        folder = Path(args.folder)
        report = read_report(folder / "report.json")
        rows = read_table(folder / "power" / "instances.tsv")
        table_mw = sum(values[3] for _, _, values in rows) * 1e3
        netlist_path = folder / "layout" / "final.v"
        if not netlist_path.is_file():
            raise CheckError(f"no netlist {netlist_path}")
        liberty = read_liberty(liberty_list(folder))
        netlist = Netlist(netlist_path, liberty)
        if netlist.fixed_rule:
            print(f"Pins by the fixed ASAP7 rule for cells without Liberty: {', '.join(sorted(netlist.fixed_rule))}")

        part, tree, clock_drivers = classify(rows, netlist)
        parts = Parts()
        for name, _, values in rows:
            kind, label, rule = part[name]
            parts.add(kind, label, rule, values)

        print_classes(report, table_mw)
        print_parts(parts, table_mw, rows)
        print_clock_check(folder, parts, tree, clock_drivers, rows, netlist)
        print_outside(folder, report, table_mw, rows)
        print_holds(rows)
        if args.groups:
            print_groups(folder, rows, part, netlist, args.groups)
        print()
    except CheckError as error:
        finish(args.name, str(error))
    except Exception as error:
        finish(args.name, f"crashed: {type(error).__name__}: {error}")
    finish(args.name, None)


if __name__ == "__main__":
    main()
