#!/usr/bin/env python3
# ============================================================================
# mutants.py  Tile mutants and known faults for the proofs
# ============================================================================
import pathlib
import re
import sys

root = pathlib.Path(__file__).resolve().parent.parent.parent


def mutate(source, module, old, new, target, rename=True):
    text = (root / source).read_text()
    if text.count(old) != 1:
        sys.exit(f"{source}: the mutated line is not found once")
    text = text.replace(old, new)
    if rename:
        text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: module {module} is not found once")
    target.write_text(text)


out = pathlib.Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

# Result store
filter_write = "assign value_write = filter_valid && filter_re == 4'(n) && filter_slot == 2'(slot);"

# Survivor 90: the RE term of the Z(11) write of slot 1 inverted
mutate("rtl/tile/tile_result_store.sv", "tile_result_store", filter_write,
       "assign value_write = (slot == 1 && n == 11)\n"
       "        ? !(filter_valid && filter_re == 4'(n)) && filter_slot == 2'(slot)\n"
       "        : filter_valid && filter_re == 4'(n) && filter_slot == 2'(slot);",
       out / "tile_result_store_mutant.sv")

# Known fault: the whole Z(11) write of slot 1 inverted, so that the results
# of other slots overwrite it
mutate("rtl/tile/tile_result_store.sv", "tile_result_store", filter_write,
       "assign value_write = (slot == 1 && n == 11)\n"
       "        ? !(filter_valid && filter_re == 4'(n) && filter_slot == 2'(slot))\n"
       "        : filter_valid && filter_re == 4'(n) && filter_slot == 2'(slot);",
       out / "tile_result_store_fault.sv")

# Known fault of the filter sum: the sum registers load in every cycle. The
# module keeps its name and replaces the RTL in the fault task.
mutate("rtl/tile/filter_sum.sv", "filter_sum",
       "    .enable      (settle_valid),\n",
       "    .enable      (1'b1),\n",
       out / "filter_sum_fault.sv", rename=False)

# Share store
share_write = "assign value_write = write_valid[UNIT] && write_step == 3'(STEP) && write_entry == 3'(entry);"


def share_stuck(entry, antenna, target):
    mutate("rtl/tile/share_store.sv", "share_store", share_write,
           f"assign value_write = (entry == {entry} && antenna == {antenna})\n"
           "        ? 1'b1\n"
           "        : write_valid[UNIT] && write_step == 3'(STEP) && write_entry == 3'(entry);",
           target)


# Survivors 13 and 103 of the three-unit tile: one share register loads in
# every cycle
share_stuck(0, 5, out / "share_store_mutant_13.sv")
share_stuck(1, 6, out / "share_store_mutant_103.sv")

# Known faults: the same at antenna 4 and antenna 3, whose units work again
# in the step after the share
share_stuck(0, 4, out / "share_store_fault_13.sv")
share_stuck(1, 3, out / "share_store_fault_103.sv")
