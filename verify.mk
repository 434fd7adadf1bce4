# ============================================================================
# verify.mk  Model, vectors and testbench runs
# ============================================================================

.PHONY: model-check model cases bench unit-bench proof-gating

model-check:
	python3 model/test_model.py

# Vectors of each design's unit count, plus two tile cases for four units
cases: model-check
	python3 scripts/write_designs.py
	python3 model/gen_cases.py --design designs/node.json --quiet
	python3 model/gen_cases.py --design designs/node_m3.json --quiet
	python3 model/gen_cases.py --design designs/node.json --mac-units 4 --cases basic,stream --tile-only --quiet

bench:
	signoff run signoff/tile.toml --only lock,design,bench --out build/signoff/tile-bench
	signoff run signoff/node.toml --only lock,design,bench --out build/signoff/node-bench

# ----------------------------------------------------------------------------
# Block start bench
# ----------------------------------------------------------------------------
# tests/units/block_start_tb.sv times the start of block 3 against the last
# chain word of block 0, on the node RTL of each unit count. A run passes on
# exit 0 with BENCH PASS, a PASS line and no FAIL line in its log. UNIT_ARGS
# passes plusargs to both runs, such as +bound_shift=1.
UNIT_DIR   ?= build/units
UNIT_FILES  = tb/models/icg_model.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
              tests/units/block_start_source.sv tests/units/block_start_tb.sv
UNIT_ARGS  ?=

unit-bench: check-tools
	@mkdir -p $(UNIT_DIR)
	@status=0; \
	for design in node node_m3; do \
	    log=$(UNIT_DIR)/block_start_$$design.log; \
	    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"] + sys.argv[2:]))' \
	        designs/$$design.json $(UNIT_FILES) > $(UNIT_DIR)/block_start_$$design.f; \
	    $(SIMULATE) -f $(UNIT_DIR)/block_start_$$design.f --top block_start_tb $(UNIT_ARGS) < /dev/null > $$log 2>&1; \
	    result=$$?; \
	    grep -E '^(PASS|FAIL)  ' $$log | sed "s/^/$$design  /"; \
	    if [ $$result -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^PASS  ' $$log && ! grep -q '^FAIL' $$log; then \
	        echo "CHECK PASS block_start_$$design"; \
	    else \
	        echo "CHECK FAIL block_start_$$design: exit $$result, see $$log"; \
	        grep -m 3 -E 'ERROR|[Ee]rror' $$log; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Gating proofs
# ----------------------------------------------------------------------------
# formal/tile/gating proves the gated ring and chain stages equal to those
# of release 2.0, for the unit count of VARIANT or for each count given in
# GATING_UNITS (2, 3 or 4). Work files go to build/formal/macN/gating.
GATING_UNITS ?= $(MAC_UNITS)

proof-gating:
	@status=0; \
	for units in $(GATING_UNITS); do \
	    if formal/tile/gating/prove.sh $$units; then \
	        echo "CHECK PASS gating_mac$$units"; \
	    else \
	        echo "CHECK FAIL gating_mac$$units: see build/formal/mac$$units/gating"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------
# Each Murphi model is compiled into its own checker and run with a fixed
# thread count, so that a run repeats exactly. A checker that runs past five
# minutes fails.
MODELS        ?= $(wildcard model/protocol/*.m)
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

model:
	@test -n "$(MODELS)" || { echo "model: no model found"; exit 1; }
	@mkdir -p build/model
	@status=0; \
	for source in $(MODELS); do \
	    name=$$(basename $$source .m); \
	    rumur --threads $(MODEL_THREADS) --output build/model/$$name.c $$source \
	        && gcc -std=c11 -O2 -mcx16 -o build/model/$$name build/model/$$name.c -lpthread \
	        && timeout $(MODEL_SECONDS) build/model/$$name > build/model/$$name.log 2>&1; \
	    result=$$?; \
	    states=$$(grep -o '[0-9]* states' build/model/$$name.log | tail -1); \
	    if [ $$result -eq 0 ] && grep -q 'No error found' build/model/$$name.log; then \
	        echo "pass  $$name  $$states"; \
	    else \
	        echo "FAIL  $$name  exit $$result, see build/model/$$name.log"; status=1; \
	    fi; \
	done; \
	exit $$status
