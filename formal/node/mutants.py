#!/usr/bin/env python3
# ============================================================================
# mutants.py  Writes the tile mutants and faults for the proofs
# ============================================================================
import pathlib
import re
import sys

root = pathlib.Path(__file__).resolve().parent.parent.parent


def mutate(source, module, old, new, target):
    text = (root / source).read_text()
    if text.count(old) != 1:
        sys.exit(f"{source}: the mutated line is not found once")
    text = text.replace(old, new)
    text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: module {module} is not found once")
    target.write_text(text)


out = pathlib.Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

# sum_valid loses its reset, settle_valid keeps it
mutate("rtl/tile/filter_sum.sv", "filter_sum",
       "      settle_valid <= 1'b0;\n      sum_valid <= 1'b0;\n",
       "      settle_valid <= 1'b0;\n      sum_valid <= settle_valid;\n",
       out / "filter_sum_mutant.sv")

# Entry 1 is marked full by every RESID2, entry 0 as before
mutate("rtl/tile/residual_store.sv", "residual_store",
       "        if (residual_valid && entry_index == 1'(entry)) begin\n",
       "        if (residual_valid && (entry == 1 ? 1'b1 : entry_index) == 1'(entry)) begin\n",
       out / "residual_store_mutant.sv")

# Known fault for the proof's own check: no RESID2 ever fills entry 0
mutate("rtl/tile/residual_store.sv", "residual_store",
       "        if (residual_valid && entry_index == 1'(entry)) begin\n",
       "        if (residual_valid && 1'b1 == 1'(entry)) begin\n",
       out / "residual_store_fault.sv")

# Known fault for the proof's own check: settle_valid loses its reset as well
mutate("rtl/tile/filter_sum.sv", "filter_sum",
       "      settle_valid <= 1'b0;\n      sum_valid <= 1'b0;\n",
       "      settle_valid <= last_valid;\n      sum_valid <= settle_valid;\n",
       out / "filter_sum_fault.sv")
