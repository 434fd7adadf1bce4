#!/usr/bin/env python3
# ============================================================================
# damage_netlist.py  Plant a netlist fault for the project checks
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
SLVT_FAMILIES = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(R|L)$")
DELAY_CELL = "HB1xp67_ASAP7_75t_R"


def module_span(text, module):
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        sys.exit(f"no module {module}")
    end = text.index("endmodule", start.end())
    return start.start(), end


def instances(text, start, end):
    for match in INSTANCE.finditer(text, start, end):
        yield match


def pin_net(body, pin):
    match = re.search(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
    return match.group(1).strip() if match else None


# ----------------------------------------------------------------------------
# Damages
# ----------------------------------------------------------------------------
def chained_flop(text, start, end):
    drivers = set()
    for match in instances(text, start, end):
        if match.group(1).startswith("SDFH"):
            drivers.add(pin_net(match.group(3), "QN"))
    for match in instances(text, start, end):
        if match.group(1).startswith("SDFH") and pin_net(match.group(3), "SI") in drivers:
            return match
    sys.exit("no scan flop fed by another scan flop")


def tie_low(text, match, pin):
    net = pin_net(match.group(3), pin)
    body = re.sub(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{pin}(1'b0)", match.group(3))
    print(f"{match.group(2)}: {pin} cut from {net} and tied low")
    return text[:match.start(3)] + body + text[match.end(3):]


# A stitched scan input is tied low, which cuts the chain after the flop that
# drove it.
def scan_link(text, start, end):
    return tie_low(text, chained_flop(text, start, end), "SI")


# The scan enable of one chained flop is tied low, so the flop takes its
# functional input while the chain shifts. The chain still traces.
def scan_enable(text, start, end):
    return tie_low(text, chained_flop(text, start, end), "SE")


# Every buffer, inverter and hold cell of the module is swapped to SLVT, as
# an unrestricted repair would do.
def slvt(text, start, end):
    swapped = 0
    pieces = []
    last = start
    for match in instances(text, start, end):
        master = match.group(1)
        if SLVT_FAMILIES.match(master):
            pieces += [text[last:match.start(1)], re.sub(r"_(R|L)$", "_SL", master)]
            last = match.end(1)
            swapped += 1
    print(f"{swapped} buffers and inverters swapped to SLVT")
    return text[:start] + "".join(pieces) + text[last:]


# The leaf clock buffer with the most sinks becomes a hold delay cell, with
# the same pins and wires.
def clock_leaf(text, start, end):
    loads = {}
    for match in instances(text, start, end):
        for net in re.findall(r"\.CLK\s*\(\s*(clknet_leaf_\w+)\s*\)", match.group(3)):
            loads[net] = loads.get(net, 0) + 1
    for match in sorted(instances(text, start, end),
                        key=lambda item: -loads.get(pin_net(item.group(3), "Y"), 0)):
        if match.group(2).startswith("clkbuf_leaf_"):
            net = pin_net(match.group(3), "Y")
            print(f"{match.group(2)}: {match.group(1)} swapped to {DELAY_CELL}, {loads.get(net, 0)} sinks on {net}")
            return text[:match.start(1)] + DELAY_CELL + text[match.end(1):]
    sys.exit("no leaf clock buffer")


DAMAGES = {"scan-link": scan_link, "scan-enable": scan_enable, "slvt": slvt, "clock-leaf": clock_leaf}


def main():
    parser = argparse.ArgumentParser(description="Damage one module of a netlist in place.")
    parser.add_argument("damage", choices=sorted(DAMAGES))
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    args = parser.parse_args()

    path = Path(args.netlist)
    text = path.read_text()
    start, end = module_span(text, args.module)
    path.write_text(DAMAGES[args.damage](text, start, end))


if __name__ == "__main__":
    main()
