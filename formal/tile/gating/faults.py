#!/usr/bin/env python3
# ============================================================================
# faults.py  Known gating faults of the ring and chain stages
# ============================================================================
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent.parent.parent


def mutate(source, old, new, target):
    text = (root / source).read_text()
    if text.count(old) != 1:
        sys.exit(f"{source}: the mutated text is not found once")
    target.write_text(text.replace(old, new))


out = pathlib.Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

# Ring exit gate opened by the arriving word instead of the entry register's,
# so that a word followed by an idle cycle never reaches the exit data
mutate("rtl/tile/tile_ring_stage.sv",
       "    .enable      (entry_valid),\n",
       "    .enable      (ring_in_valid),\n",
       out / "tile_ring_stage_fault.sv")

# Chain entry gate opened by chain_in_valid alone, so that a word offered
# while the skid register is full overwrites the held entry word
mutate("rtl/tile/tile_chain_stage.sv",
       "    .enable      (accept),\n",
       "    .enable      (chain_in_valid),\n",
       out / "tile_chain_stage_fault.sv")
