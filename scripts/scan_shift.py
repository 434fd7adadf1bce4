#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan chain trace and shift simulation
# ============================================================================

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRATCH = Path(os.environ.get("CHECK_SCRATCH", ROOT / "build" / "checks"))
NAME = "scan_shift"

LEVELS = {
    "tile": {"top": "stilbite_tile", "chains": 4, "define": None, "last": "latch"},
    "node": {"top": "stilbite_node", "chains": 16, "define": "SCAN_NODE", "last": "flop"},
}

# Cells that pass a chain on unchanged or inverted
BUFFER_CELL = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER_CELL = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
LATCH_CELL = re.compile(r"^(DLL|DHL)\w*_ASAP7_75t_(R|L|SL)$")
EMPTY_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def finish(name, failure):
    if failure:
        print(f"CHECK FAIL {name}: {failure}")
        sys.exit(1)
    print(f"CHECK PASS {name}")
    sys.exit(0)


# ============================================================================
# Netlist reading
# ============================================================================
TOKEN = re.compile(
    r"\\(?P<escaped>\S+)\s?"
    r"|(?P<number>\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[\[\]{}:,().=])"
    r"|(?P<other>\S)"
)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    if "'" not in text:
        return [str((int(text) >> i) & 1) for i in reversed(range(32))]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "d":
        value = int(digits)
        return [str((value >> i) & 1) for i in reversed(range(width))]
    step = {"b": 1, "o": 3, "h": 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x"] * step)
        else:
            bits.extend(format(int(digit, 16), f"0{step}b"))
    bits = bits[-width:]
    return ["0"] * (width - len(bits)) + bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.port_table = None

    def bits(self, name):
        """Bit names of a signal, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        if self.port_table is None:
            self.port_table = {}
            for port in self.ports:
                for bit in self.bits(port):
                    self.port_table[bit] = self.direction[port]
        return self.port_table


class Parser:
    def __init__(self, tokens, module):
        self.tokens = tokens
        self.position = 0
        self.module = module

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.module.name}: statement ends early")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise CheckError(f"{self.module.name}: expected '{expected}', read '{value}'")
        self.position += 1
        return value

    def expression(self):
        """Bits of a connection expression, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind = self.tokens[self.position][0]
        value = self.take()
        if kind == "number":
            return constant_bits(value)
        if kind != "name":
            raise CheckError(f"{self.module.name}: cannot read connection at '{value}'")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return self.module.bits(value)


def read_range(parser):
    if parser.peek() != "[":
        return None
    parser.take("[")
    msb = int(parser.take())
    parser.take(":")
    lsb = int(parser.take())
    parser.take("]")
    return (msb, lsb)


def parse_netlist(path, modules):
    """Read every module of a structural netlist into modules."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        statements = body.split(";")
        header = tokenize(statements[0])
        module = Module(header[0][1])
        modules[module.name] = module
        for statement in statements[1:]:
            tokens = tokenize(statement)
            if not tokens:
                continue
            parser = Parser(tokens, module)
            keyword = parser.peek()
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                parser.take()
                if parser.peek() in ("wire", "reg", "logic"):
                    parser.take()
                span = read_range(parser)
                while parser.peek() is not None:
                    name = parser.take()
                    if name == ",":
                        continue
                    if span:
                        module.ranges[name] = span
                    if keyword in ("input", "output", "inout"):
                        module.direction[name] = keyword
                        if name not in module.ports:
                            module.ports.append(name)
            elif keyword == "assign":
                parser.take()
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                if len(left) != len(right):
                    raise CheckError(f"{module.name}: assign of unequal widths")
                module.assigns.extend(zip(left, right))
            elif keyword in ("reg", "integer", "parameter", "localparam", "always", "initial",
                             "timeunit", "timeprecision", "specify", "endspecify"):
                raise CheckError(f"{module.name} in {path} is not a structural netlist")
            else:
                master = parser.take()
                name = parser.take()
                if parser.peek() == "[":
                    raise CheckError(f"{module.name}: instance array {name}")
                parser.take("(")
                pins = {}
                while parser.peek() == ".":
                    parser.take(".")
                    pin = parser.take()
                    parser.take("(")
                    pins[pin] = parser.expression() if parser.peek() != ")" else []
                    parser.take(")")
                    if parser.peek() == ",":
                        parser.take(",")
                parser.take(")")
                if parser.peek() is not None:
                    raise CheckError(f"{module.name}: cannot read instance {name} of {master}")
                module.instances.append((master, name, pins))
    return modules


def port_directions(path):
    """Port directions of behavioural models, by module."""
    text = re.sub(r"//[^\n]*", " ", Path(path).read_text())
    result = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        ports = {}
        for direction, span, names in re.findall(
                r"\b(input|output|inout)\s+(?:wire|reg|logic)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([\w\s,]+?)(?=[;)]|,\s*(?:input|output|inout)\b)",
                body):
            for port in re.split(r"[\s,]+", names.strip()):
                if not port or port in ("wire", "reg", "logic"):
                    continue
                if span:
                    msb, lsb = [int(v) for v in re.findall(r"\d+", span)]
                    step = -1 if msb >= lsb else 1
                    for i in range(msb, lsb + step, step):
                        ports[f"{port}[{i}]"] = direction
                else:
                    ports[port] = direction
        result[name] = ports
    return result


# ============================================================================
# Cell models
# ============================================================================
def kit_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 Liberty cannot be found")
    path = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    if not path.is_dir():
        raise CheckError(f"no ASAP7 Liberty in {path}")
    return path


def liberty_files():
    directory = kit_dir()
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for pattern in (f"asap7sc7p5t_INVBUF_{vt}_TT_nldm_*.lib*", f"asap7sc7p5t_AO_{vt}_TT_nldm_*.lib*",
                        f"asap7sc7p5t_OA_{vt}_TT_nldm_*.lib*", f"asap7sc7p5t_SIMPLE_{vt}_TT_nldm_2*.lib*",
                        f"asap7sc7p5t_SEQ_{vt}_TT_nldm_*.lib*"):
            found = sorted(directory.glob(pattern))
            if not found:
                raise CheckError(f"no Liberty file {pattern} in {directory}")
            files.append(found[0])
    return files


ICG_MODEL = """\
module {name} (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def build_cell_models(masters, work, defined=()):
    """Verilog models of the ASAP7 cells in masters, written under work.

    The combinational cells, flops and latches come from the Liberty
    functions through the open synthesis tool. The clock gate's function is
    a state table that it cannot read, so its model is written here. Ties,
    taps, fillers and decaps get models of their own as well."""
    work.mkdir(parents=True, exist_ok=True)
    liberty_v = work / "asap7_liberty_cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {f};" for f in liberty_files())
    script += f" write_verilog -noattr {liberty_v}"
    yosys = os.environ.get("YOSYS", "yosys")
    result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not liberty_v.exists():
        raise CheckError(f"cell models from Liberty failed: {result.stderr.strip()[-300:]}")
    liberty_v.write_text("`timescale 1ns/1ps\n\n" + liberty_v.read_text())
    available = set(re.findall(r"^module\s+(\S+?)\s*\(", liberty_v.read_text(), flags=re.M))

    extra = []
    missing = []
    for master in sorted(masters):
        if master in available or master in defined:
            continue
        if master.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=master))
        elif master.startswith("TIEHI"):
            extra.append(f"module {master} (output wire H);\n  assign H = 1'b1;\nendmodule\n")
        elif master.startswith("TIELO"):
            extra.append(f"module {master} (output wire L);\n  assign L = 1'b0;\nendmodule\n")
        elif EMPTY_CELL.match(master):
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        raise CheckError(f"no model for {len(missing)} masters, such as {missing[0]}")
    extra_v = work / "asap7_own_cells.v"
    extra_v.write_text("`timescale 1ns/1ps\n\n" + "\n".join(extra))
    return [liberty_v, extra_v]


def cell_directions(model_files):
    directions = {}
    for path in model_files:
        directions.update(port_directions(path))
    return directions


# ============================================================================
# Chain trace
# ============================================================================
class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.sinks = {}
        self.traces = {}

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].port_bits().get(pin)
        return self.directions.get(master, {}).get(pin)

    def loads(self, module):
        """Net bit to the instance pins that it drives, for one module."""
        if module.name in self.sinks:
            return self.sinks[module.name]
        table = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                if master in self.modules:
                    sub = self.modules[master]
                    pin_bits = sub.bits(pin)
                else:
                    width = len(bits)
                    pin_bits = [pin] if width == 1 else [f"{pin}[{i}]" for i in reversed(range(width))]
                if len(pin_bits) != len(bits):
                    raise CheckError(f"{module.name}: {name}.{pin} has {len(bits)} bits for {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    direction = self.pin_direction(master, pin_bit)
                    if direction is None:
                        raise CheckError(f"{module.name}: {master} has no pin {pin_bit}")
                    if direction == "input":
                        table.setdefault(net, []).append((master, name, pin_bit, pins))
        for left, right in module.assigns:
            table.setdefault(right, []).append(("assign", left, None, None))
        self.sinks[module.name] = table
        return table

    @staticmethod
    def pin_net(pins, pin):
        bits = pins.get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0]

    def endpoints(self, module, net):
        """Chain elements reached from a net through buffers and inverters."""
        table = self.loads(module)
        outputs = module.port_bits()
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if outputs.get(current) == "output" and current.startswith("scan_out["):
                found.append(("port", current, parity, None, None))
            for master, name, pin, pins in table.get(current, []):
                if master == "assign":
                    pending.append((name, parity))
                elif pin == "SI" and "SE" in pins:
                    found.append(("flop", name, parity, master, pins))
                elif LATCH_CELL.match(master) and pin == "D":
                    found.append(("latch", name, parity, master, pins))
                elif master in self.modules and pin.startswith("scan_in["):
                    found.append(("block", name, parity, master, (pins, pin)))
                elif BUFFER_CELL.match(master) or INVERTER_CELL.match(master):
                    output = self.pin_net(pins, "Y")
                    if output:
                        pending.append((output, parity ^ bool(INVERTER_CELL.match(master))))
        return found

    def trace(self, module_name, start):
        """Follow one chain from an input port bit to a scan output port bit."""
        key = (module_name, start)
        if key in self.traces:
            return self.traces[key]
        module = self.modules[module_name]
        net = start
        flops = 0
        latches = 0
        parity = 0
        last = None
        visited = set()
        while True:
            found = self.endpoints(module, net)
            where = f"{module_name} chain from {start}, after {flops} flops"
            if not found:
                raise CheckError(f"{where}: net {net} reaches no scan input, latch or scan output")
            if len(found) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name, *_ in found[:3])
                raise CheckError(f"{where}: net {net} forks to {names}")
            kind, name, hop_parity, master, pins = found[0]
            parity ^= hop_parity
            if kind == "port":
                result = {"end": name, "flops": flops, "latches": latches, "parity": parity, "last": last}
                self.traces[key] = result
                return result
            if name in visited:
                raise CheckError(f"{where}: loop at {name}")
            visited.add(name)
            inner = None
            if kind == "flop":
                flops += 1
                parity ^= 1 if "QN" in pins else 0
                net = self.pin_net(pins, "QN") or self.pin_net(pins, "Q")
            elif kind == "latch":
                latches += 1
                net = self.pin_net(pins, "Q")
            else:
                pins, sub_port = pins
                inner = self.trace(master, sub_port)
                flops += inner["flops"]
                latches += inner["latches"]
                parity ^= inner["parity"]
                net = self.port_map(master, pins).get(inner["end"])
            if net is None:
                raise CheckError(f"{where}: {kind} {name} has no output net")
            last = inner["last"] if kind == "block" else kind

    def port_map(self, master, pins):
        sub = self.modules[master]
        result = {}
        for pin, bits in pins.items():
            for pin_bit, net in zip(sub.bits(pin), bits):
                result[pin_bit] = net
        return result


def shift_model(design, module_name, path):
    """A stand-in for a block that shifts its chains as traced, and nothing else.

    Each chain is a register of its traced length that shifts on the rising
    edge while scan_en is high, followed by a latch that is open while the
    clock is low, as the lockup latch is. Every other output is X."""
    module = design.modules[module_name]
    chains = sorted((bit for bit, direction in module.port_bits().items()
                     if direction == "input" and bit.startswith("scan_in[")),
                    key=lambda bit: int(bit[8:-1]))
    lines = ["`timescale 1ns/1ps", "", f"module {module_name} ("]
    declarations = []
    for port in module.ports:
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        declarations.append(f"  {module.direction[port]} wire {width}{port}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    outputs = [port for port in module.ports if module.direction[port] == "output" and port != "scan_out"]
    for port in outputs:
        lines.append(f"  assign {port} = 'x;")
    for bit in chains:
        index = int(bit[8:-1])
        trace = design.trace(module_name, bit)
        if trace["end"] != f"scan_out[{index}]":
            raise CheckError(f"{module_name} {bit} arrives at {trace['end']}")
        length = trace["flops"]
        lines += [
            f"  reg [{length - 1}:0] chain_{index};",
            f"  reg out_{index};",
            f"  always @(posedge core_clk) if (scan_en) chain_{index} <= "
            + (f"{{chain_{index}[{length - 2}:0], scan_in[{index}]}};" if length > 1 else f"scan_in[{index}];"),
            f"  always @* if (!core_clk) out_{index} = chain_{index}[{length - 1}] ^ 1'b{trace['parity']};",
            f"  assign scan_out[{index}] = out_{index};",
        ]
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return path


def count_flops(modules, name):
    count = 0
    for master, _, pins in modules[name].instances:
        if master in modules:
            count += count_flops(modules, master)
        elif "SI" in pins and "SE" in pins:
            count += 1
    return count


# ============================================================================
# Simulation
# ============================================================================
def compare(inputs, outputs, length, parity):
    """First sample that differs from the input delayed by length shifts."""
    for index, value in enumerate(outputs):
        source = index + 1 - length
        if source < 0:
            continue
        expected = inputs[source] ^ parity
        if value not in "01" or int(value) != expected:
            return index
    return None


def measure(inputs, outputs):
    """Delay and polarity that explain the last 64 samples, if any."""
    count = len(outputs)
    for delay in range(1, count - 62):
        for parity in (0, 1):
            good = True
            for index in range(max(delay - 1, count - 64), count):
                value = outputs[index]
                if value not in "01" or int(value) != inputs[index + 1 - delay] ^ parity:
                    good = False
                    break
            if good:
                return delay, parity
    return None


def simulate(level, sources, chains, traces, simulator, work, timeout, seed, models):
    setup = LEVELS[level]
    length = max(trace["flops"] for trace in traces)
    cycles = length + 64
    generator = random.Random(seed)
    inputs = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]

    pattern = work / "pattern.txt"
    with pattern.open("w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(inputs[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    samples = work / "samples.txt"
    if samples.exists():
        samples.unlink()

    file_list = work / "files.f"
    lines = []
    if setup["define"]:
        lines.append(f"+define+{setup['define']}")
    lines += [str(path) for path in models]
    lines += [str(path) for path in sources]
    lines.append(str(ROOT / "tb" / "scan" / "scan_shift_tb.sv"))
    file_list.write_text("\n".join(lines) + "\n")

    command = shlex.split(simulator) + ["-f", str(file_list), "--top", "scan_shift_tb",
                                        f"+cycles={cycles}", f"+pattern={pattern}", f"+samples={samples}"]
    log = work / "simulation.log"
    started = time.time()
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation took over {timeout} s")
    except FileNotFoundError:
        raise CheckError(f"simulator '{simulator}' not found")
    print(f"simulation: {cycles} shift cycles in {time.time() - started:.0f} s, log {log}")
    if result.returncode != 0:
        tail = log.read_text().strip().splitlines()[-3:]
        raise CheckError(f"the simulation exited with {result.returncode}: {' | '.join(tail)}")
    if not samples.exists():
        raise CheckError("the simulation wrote no samples")
    rows = samples.read_text().split()
    if len(rows) != cycles or any(len(row) != chains for row in rows):
        raise CheckError(f"the simulation wrote {len(rows)} samples for {cycles} cycles")

    failures = []
    for chain, trace in enumerate(traces):
        outputs = [row[chains - 1 - chain].lower() for row in rows]
        first_bad = compare(inputs[chain], outputs, trace["flops"], trace["parity"])
        if first_bad is None:
            print(f"chain {chain:2d}: {trace['flops']} shifts, pattern out after exactly {trace['flops']} cycles")
            continue
        seen = measure(inputs[chain], outputs)
        if seen:
            detail = f"comes out after {seen[0]} cycles{' inverted' if seen[1] != trace['parity'] else ''}"
        else:
            detail = f"sample {first_bad} is {outputs[first_bad]} and no delay fits the output"
        print(f"chain {chain:2d}: {trace['flops']} shifts traced, {detail}")
        failures.append(f"chain {chain} {detail} ({trace['flops']} shifts traced)")
    return failures


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a netlist.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", ""))
    parser.add_argument("--work", default=None)
    parser.add_argument("--full-blocks", action="store_true",
                        help="simulate the blocks' netlists too, instead of their traced chains")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--name", default=None)
    args = parser.parse_args()
    name = args.name or f"{NAME}_{args.level}"
    setup = LEVELS[args.level]

    try:
        netlists = [Path(args.netlist).resolve()] + [Path(block).resolve() for block in args.block]
        for path in netlists:
            if not path.is_file():
                raise CheckError(f"no netlist {path}")
        if not args.simulator:
            raise CheckError("no simulator given (SIMULATE or --simulator)")
        work = Path(args.work) if args.work else SCRATCH / name
        work.mkdir(parents=True, exist_ok=True)

        modules = {}
        for path in netlists:
            parse_netlist(path, modules)
        top = setup["top"]
        if top not in modules:
            raise CheckError(f"no module {top} in {args.netlist}")

        macro_models = []
        if args.level == "node":
            macro_models = sorted((ROOT / "tb" / "models").glob("fakeram_*.v"))
        masters = {master for module in modules.values() for master, _, _ in module.instances}
        masters -= set(modules)
        defined = set()
        for path in macro_models:
            defined |= set(port_directions(path))
        models = build_cell_models(masters, work / "cells", defined) + macro_models
        design = Design(modules, cell_directions(models))

        traces = []
        for chain in range(setup["chains"]):
            trace = design.trace(top, f"scan_in[{chain}]")
            if trace["end"] != f"scan_out[{chain}]":
                raise CheckError(f"scan_in[{chain}] arrives at {trace['end']}")
            if trace["last"] != setup["last"]:
                raise CheckError(f"chain {chain} ends on a {trace['last']}, not on a {setup['last']}")
            if trace["flops"] == 0:
                raise CheckError(f"chain {chain} holds no flop")
            traces.append(trace)
            print(f"trace chain {chain:2d}: {trace['flops']} flops, {trace['latches']} lockup latches, "
                  f"{'inverting' if trace['parity'] else 'not inverting'}")
        total = sum(trace["flops"] for trace in traces)
        scan_flops = count_flops(modules, top)
        print(f"trace: {total} flops in {len(traces)} chains")

        sources = netlists
        if args.block and not args.full_blocks:
            sources = [netlists[0]]
            for master in sorted({master for master, _, _ in modules[top].instances if master in modules}):
                sources.append(shift_model(design, master, work / f"{master}_shift_model.v"))
                print(f"simulation: {master} instances shift as registers of their traced lengths")
        failures = simulate(args.level, sources, setup["chains"], traces, args.simulator, work,
                            args.timeout, args.seed, models)
        if failures:
            raise CheckError(f"{len(failures)} chains wrong, {failures[0]}")
        if total != scan_flops:
            raise CheckError(f"{scan_flops - total} of {scan_flops} scan flops are on no chain")
    except CheckError as error:
        finish(name, str(error))
    except Exception as error:
        finish(name, f"crashed: {type(error).__name__}: {error}")
    finish(name, None)


if __name__ == "__main__":
    main()
