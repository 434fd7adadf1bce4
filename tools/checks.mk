# ============================================================================
# checks.mk  Tool commands for the project's own checks
# ============================================================================

# SIMULATE -f FILES.f --top TOP [+ARG...], four-state
SIMULATE     = $(PIN) poppy sim --threads 3
# TIMING SCRIPT, OpenROAD's Tcl with the TIMING_* settings in the environment
TIMING       = $(PIN) laypnr -exit -no_init -threads 3

# ----------------------------------------------------------------------------
# RTL-only assertions of the node
# ----------------------------------------------------------------------------
# tb/node_abort_checks.sv is bound into the RTL, and every run of the node
# bench is simulated with it. A run passes on exit 0 with BENCH PASS and the
# checker's summary in its log. This file is included ahead of the
# Makefile's first target, so the default goal is put back after the rule.
BIND_DIR   ?= build/checks/node_bind
BIND_FILES  = tb/models/icg_model.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
              tb/node_tb.sv tb/node_abort_checks.sv

checks_default_goal := $(.DEFAULT_GOAL)

.PHONY: check-bind-node
check-bind-node:
	@mkdir -p $(BIND_DIR)
	@python3 -c 'import json, sys; print("\n".join(json.load(open("designs/node.json"))["files"] + sys.argv[1:]))' \
	    $(BIND_FILES) > $(BIND_DIR)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("designs/node.json"))["bench"]["plusargs"]))' \
	    > $(BIND_DIR)/runs.txt
	@status=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    log=$(BIND_DIR)/$$name.log; \
	    $(SIMULATE) -f $(BIND_DIR)/files.f --top node_tb $$args < /dev/null > $$log 2>&1; \
	    result=$$?; \
	    summary=$$(grep '^node_abort_checks: ' $$log | cut -d' ' -f2-); \
	    if [ $$result -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && [ -n "$$summary" ]; then \
	        echo "pass  $$name  $$summary"; \
	    else \
	        echo "FAIL  $$name  exit $$result, see $$log"; \
	        grep -m 3 -E 'ERROR|[Ee]rror|BENCH FAIL' $$log; \
	        status=1; \
	    fi; \
	done < $(BIND_DIR)/runs.txt; \
	exit $$status

.DEFAULT_GOAL := $(checks_default_goal)
