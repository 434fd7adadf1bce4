# ============================================================================
# verify.mk  Model, vectors and testbench runs
# ============================================================================

.PHONY: model-check cases bench

model-check:
	python3 model/test_model.py

# Vectors for the package's unit count, plus two cases for the other counts
cases: model-check
	python3 model/gen_cases.py --quiet
	for units in 2 3 4; do python3 model/gen_cases.py --mac-units $$units --cases basic,stream --tile-only --quiet; done
	python3 scripts/write_designs.py

bench:
	signoff run signoff/tile.toml --only lock,design,bench --out build/signoff/tile-bench
	signoff run signoff/node.toml --only lock,design,bench --out build/signoff/node-bench
