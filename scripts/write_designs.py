#!/usr/bin/env python3
# ============================================================================
# write_designs.py  Writes the tile and node designs of each unit count
# ============================================================================
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent


def sources(folder):
    return sorted(str(path.relative_to(root)) for path in (root / folder).glob("*.sv"))


def common(units):
    return [f"rtl/units/mac{units}/stilbite_units_pkg.sv", "rtl/common/stilbite_pkg.sv"] + [
        name for name in sources("rtl/common") if not name.endswith("stilbite_pkg.sv")
    ]


def tile_files(units):
    return common(units) + sources("rtl/tile")


def node_files(units):
    return tile_files(units) + sources("rtl/node")

tile_runs = [
    "+case=basic",
    "+case=user0 +stall=random +seed=1",
    "+case=user15 +stall=burst +seed=2",
    "+case=saturation",
    "+case=saturation +stall=burst +seed=3",
    "+case=stream",
    "+case=stream +stall=random +seed=4 +restart=300",
    "+case=marked +stall=burst +seed=5",
    "+case=bad_tag +stall=random +seed=6",
    "+case=gaps +stall=burst +seed=7",
    "+case=basic +stall=random +seed=8 +restart=170",
    "+case=user0 +stall=burst +seed=9 +restart=60",
]

tile = {
    "top": "stilbite_tile",
    "files": tile_files(2),
    "inc": [],
    "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
    "reset": {"port": "core_rst_n", "active": "low", "sync": True},
    "bench": {
        "top": "tile_tb",
        "files": ["tb/tile_tb.sv"],
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": tile_runs,
        "timescale": "1ns/1ps",
    },
    "spec": "doc/specification.rst",
    "model": "model/stilbite_model.py",
    "macros": [],
    "platform": "asap7",
    "flow": {"config": "Makefile", "sdc": ["constraints/tile_func.sdc"]},
    "goal": {"figure": "cells", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

node_runs = [
    "+test=workload",
    "+test=resets +seed=1 +start=together",
    "+test=resets +seed=2 +start=core_first",
    "+test=aborts +seed=10 +start=fabric_first",
    "+test=credits +seed=1",
    "+test=late_load +seed=4",
    "+test=next_frame +seed=5",
    "+test=bad_tag +seed=6",
    "+test=saturation +seed=7",
    "+test=head +seed=8",
    "+test=stalls +seed=3",
    "+test=long_frame +seed=9",
]

node = {
    "top": "stilbite_node",
    "files": node_files(2),
    "inc": [],
    "clocks": [
        {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
        {"port": "fabric_clk", "period_ns": 2.0, "target_ns": 2.0},
    ],
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": False}],
    "bench": {
        "top": "node_tb",
        "files": ["tb/node_tb.sv"],
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": node_runs,
        "timescale": "1ns/1ps",
    },
    "spec": "doc/specification.rst",
    "model": "model/stilbite_model.py",
    "macros": ["fakeram_256x128", "fakeram_256x64", "stilbite_tile"],
    "platform": "asap7",
    "flow": {"config": "Makefile", "sdc": ["constraints/node_func.sdc"]},
    "goal": {"figure": "cells", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

# ----------------------------------------------------------------------------
# Three MAC units
# ----------------------------------------------------------------------------
# The same runs on the vectors for three units: tile cases named
# tile_<case>_m3, node cases in the folder m3.
def with_units(design, files, runs):
    derived = json.loads(json.dumps(design))
    derived["files"] = files
    derived["bench"]["plusargs"] = runs
    return derived


def tile_run_m3(run):
    case, _, rest = run.partition(" ")
    return " ".join([case + "_m3"] + ([rest] if rest else []))


tile_m3 = with_units(tile, tile_files(3), [tile_run_m3(run) for run in tile_runs])
node_m3 = with_units(node, node_files(3), [run + " +cases=tests/cases/m3" for run in node_runs])

for name, design in (("tile", tile), ("node", node), ("tile_m3", tile_m3), ("node_m3", node_m3)):
    path = root / "designs" / f"{name}.json"
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {path.relative_to(root)}")
