#!/usr/bin/env python3
# ============================================================================
# write_designs.py  Writes designs/tile.json and designs/node.json
# ============================================================================
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent


def sources(folder):
    return sorted(str(path.relative_to(root)) for path in (root / folder).glob("*.sv"))


common = ["rtl/common/stilbite_pkg.sv"] + [
    name for name in sources("rtl/common") if not name.endswith("stilbite_pkg.sv")
]
tile_files = common + sources("rtl/tile")
node_files = tile_files + sources("rtl/node")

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
    "files": tile_files,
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
    "files": node_files,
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

for name, design in (("tile", tile), ("node", node)):
    path = root / "designs" / f"{name}.json"
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {path.relative_to(root)}")
