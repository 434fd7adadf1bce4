#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py  Control outputs known after reset, from X
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, build_cell_models, finish, parse_netlist, port_directions  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SCRATCH = Path(os.environ.get("CHECK_SCRATCH", ROOT / "build" / "checks"))

LEVELS = {
    "tile": {"top": "stilbite_tile", "bench": "tile_xcheck_tb", "outputs": 3},
    "node": {"top": "stilbite_node", "bench": "node_xcheck_tb", "outputs": 7},
}


def run_bench(label, files, bench, simulator, work, timeout, outputs):
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    command = shlex.split(simulator) + ["-f", str(file_list), "--top", bench]
    log = work / "simulation.log"
    started = time.time()
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label}: the simulation took over {timeout} s")
    except FileNotFoundError:
        raise CheckError(f"{label}: simulator '{simulator}' not found")
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("xcheck:"):
            print(f"{label}: {line[8:]}")
    print(f"{label}: simulated in {time.time() - started:.0f} s, log {log}")

    if not re.search(r"^xcheck: .* held for", text, flags=re.M):
        raise CheckError(f"{label}: the bench did not reach the end of reset")
    unknown = re.search(r"xcheck: (\d+) unknown samples", text)
    if unknown:
        raise CheckError(f"{label}: {unknown.group(1)} unknown samples of the control outputs")
    if result.returncode != 0:
        errors = [line.strip() for line in text.splitlines() if re.match(r"\s*(ERROR|Error|error)", line)]
        reason = f", {errors[0][:160]}" if errors else ""
        raise CheckError(f"{label}: the simulation exited with {result.returncode}{reason}")
    if not re.search(rf"^xcheck: {outputs} control outputs known in all \d+ cycles", text, flags=re.M):
        raise CheckError(f"{label}: the bench gave no verdict")


def rtl_files(design_path, source_root):
    design = json.loads((ROOT / design_path).read_text())
    files = [source_root / path for path in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"RTL file {missing[0]} is missing")
    return files


def main():
    parser = argparse.ArgumentParser(description="Simulate reset from X and look for unknown control outputs.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", help="netlist of the level, simulated after the RTL")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside")
    parser.add_argument("--design", default=None, help="design file with the RTL list (default designs/LEVEL.json)")
    parser.add_argument("--source-root", default=str(ROOT), help="folder that the design's RTL paths start from")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", ""))
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--name", default=None)
    args = parser.parse_args()
    setup = LEVELS[args.level]
    name = args.name or f"reset_xcheck_{args.level}"
    work = SCRATCH / name

    try:
        if not args.simulator:
            raise CheckError("no simulator given (SIMULATE or --simulator)")
        bench = ROOT / "tb" / "xcheck" / f"{setup['bench']}.sv"
        models = ROOT / "tb" / "models"
        icg = models / "icg_model.v"
        rams = sorted(models.glob("fakeram_*.v")) if args.level == "node" else []
        for path in [bench, icg] + rams:
            if not path.is_file():
                raise CheckError(f"no file {path}")

        # RTL
        files = rtl_files(args.design or f"designs/{args.level}.json", Path(args.source_root).resolve()) + [icg] + rams + [bench]
        run_bench("rtl", files, setup["bench"], args.simulator, work / "rtl", args.timeout, setup["outputs"])

        # Netlist
        if args.netlist:
            netlists = [Path(args.netlist).resolve()] + [Path(block).resolve() for block in args.block]
            for path in netlists:
                if not path.is_file():
                    raise CheckError(f"no netlist {path}")
            modules = {}
            for path in netlists:
                parse_netlist(path, modules)
            if setup["top"] not in modules:
                raise CheckError(f"no module {setup['top']} in {args.netlist}")
            masters = {master for module in modules.values() for master, _, _ in module.instances}
            masters -= set(modules)
            defined = set()
            for path in [icg] + rams:
                defined |= set(port_directions(path))
            cells = build_cell_models(masters, work / "cells", defined)
            files = cells + [icg] + rams + netlists + [bench]
            run_bench("netlist", files, setup["bench"], args.simulator, work / "netlist", args.timeout,
                      setup["outputs"])
        else:
            print("netlist: none given, RTL only")
    except CheckError as error:
        finish(name, str(error))
    except Exception as error:
        finish(name, f"crashed: {type(error).__name__}: {error}")
    finish(name, None)


if __name__ == "__main__":
    main()
