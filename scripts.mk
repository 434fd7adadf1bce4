# ============================================================================
# scripts.mk  Project checks beyond sign-off
# ============================================================================

# SIMULATE and TIMING come from tools/checks.mk
CHECK_DIR     ?= $(CURDIR)/build/checks
CHECK_PYTHON  ?= python3

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The final netlists are taken once they exist, the placed tile until then.
TILE_NETLIST  ?= $(firstword $(wildcard $(TILE)/final.v) $(TILE)/place.v)
NODE_NETLIST  ?= $(NODE)/final.v
# The parasitics are sign-off's own, one extraction for each corner. The
# flow's single extraction put the node's clock wires up to 12 ps off and
# turned one port path 19 ps worse than sign-off timed it.
SIGNOFF_OUT   ?= build/signoff
TILE_SPEF_SS  ?= $(wildcard $(SIGNOFF_OUT)/tile$(SUFFIX)/parasitics/SS.spef)
TILE_SPEF_FF  ?= $(wildcard $(SIGNOFF_OUT)/tile$(SUFFIX)/parasitics/FF.spef)
NODE_SPEF_SS  ?= $(wildcard $(SIGNOFF_OUT)/node$(SUFFIX)/parasitics/SS.spef)
NODE_SPEF_FF  ?= $(wildcard $(SIGNOFF_OUT)/node$(SUFFIX)/parasitics/FF.spef)

# Without a SPEF the tile is timed on placement estimates from its DEF
TILE_DEF      ?= $(firstword $(wildcard $(TILE)/final.def $(TILE)/place.def))

# The node's flat run takes its port reference from sign-off's effective SDC
NODE_REFERENCE ?= $(SIGNOFF_OUT)/node$(SUFFIX)/timing

CHECK_MODES   := func shift
CHECK_CORNERS := ss ff

.PHONY: checks checks-tile checks-node check-tools \
        check-scan-tile check-scan-node check-xcheck-tile check-xcheck-node \
        check-vt-tile check-vt-node

checks: checks-tile checks-node proof-gating

checks-tile: tile-check-final check-scan-tile check-xcheck-tile check-vt-tile \
             $(foreach m,$(CHECK_MODES),$(foreach c,$(CHECK_CORNERS),check-timing-tile-$(m)-$(c) check-skew-tile-$(m)-$(c)))

checks-node: check-scan-node check-xcheck-node check-vt-node \
             $(foreach m,$(CHECK_MODES),$(foreach c,$(CHECK_CORNERS),check-timing-node-$(m)-$(c) check-skew-node-$(m)-$(c)))

check-tools:
	@test -n "$(SIMULATE)" || { echo "CHECK FAIL tools: SIMULATE is not defined"; false; }
	@test -n "$(TIMING)"   || { echo "CHECK FAIL tools: TIMING is not defined"; false; }

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
check-scan-tile: check-tools
	SIMULATE="$(SIMULATE)" CHECK_SCRATCH=$(CHECK_DIR) \
	    $(CHECK_PYTHON) scripts/scan_shift.py --level tile --name scan_shift_tile$(SUFFIX) --netlist $(TILE_NETLIST)

check-scan-node: check-tools
	SIMULATE="$(SIMULATE)" CHECK_SCRATCH=$(CHECK_DIR) \
	    $(CHECK_PYTHON) scripts/scan_shift.py --level node --name scan_shift_node$(SUFFIX) --netlist $(NODE_NETLIST) --block $(TILE_NETLIST)

# ----------------------------------------------------------------------------
# Reset from X
# ----------------------------------------------------------------------------
check-xcheck-tile: check-tools
	SIMULATE="$(SIMULATE)" CHECK_SCRATCH=$(CHECK_DIR) \
	    $(CHECK_PYTHON) scripts/reset_xcheck.py --level tile --name reset_xcheck_tile$(SUFFIX) \
	    --design designs/tile$(SUFFIX).json --netlist $(TILE_NETLIST)

# The node netlist is simulated once it exists, the RTL always.
check-xcheck-node: check-tools
	SIMULATE="$(SIMULATE)" CHECK_SCRATCH=$(CHECK_DIR) \
	    $(CHECK_PYTHON) scripts/reset_xcheck.py --level node --name reset_xcheck_node$(SUFFIX) --design designs/node$(SUFFIX).json \
	    $(if $(wildcard $(NODE_NETLIST)),--netlist $(NODE_NETLIST) --block $(TILE_NETLIST))

# ----------------------------------------------------------------------------
# RTL-only assertions of the node
# ----------------------------------------------------------------------------
# tb/node_abort_checks.sv is bound into the RTL, and every run of the node
# bench is simulated with it. A run passes on exit 0 with BENCH PASS and the
# checker's summary in its log.
BIND_DIR   ?= $(CHECK_DIR)/node$(SUFFIX)_bind
BIND_FILES  = tb/models/icg_model.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
              tb/node_tb.sv tb/node_abort_checks.sv

.PHONY: check-bind-node
check-bind-node: check-tools
	@mkdir -p $(BIND_DIR)
	@python3 -c 'import json, sys; print("\n".join(json.load(open("designs/node$(SUFFIX).json"))["files"] + sys.argv[1:]))' \
	    $(BIND_FILES) > $(BIND_DIR)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("designs/node$(SUFFIX).json"))["bench"]["plusargs"]))' \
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

# ----------------------------------------------------------------------------
# Threshold voltage share
# ----------------------------------------------------------------------------
check-vt-tile:
	$(CHECK_PYTHON) scripts/vt_share.py --name vt_share_tile$(SUFFIX) $(TILE_NETLIST)

check-vt-node:
	$(CHECK_PYTHON) scripts/vt_share.py --name vt_share_node$(SUFFIX) $(NODE_NETLIST) $(TILE_NETLIST)

# ----------------------------------------------------------------------------
# Flat timing and clock skew
# ----------------------------------------------------------------------------
# One session for each level, mode and corner. The log keeps the reports,
# and the last line tells the verdict.
check_corner = $(if $(filter ss,$(1)),SS,FF)
check_spef   = $($(1)_SPEF_$(call check_corner,$(2)))

# Print the summary of a timing log and pass only on its last line. A session
# that ends without a verdict, as after a crash, fails.
check_verdict = status=$$$$?; \
    grep -E '^(flat timing|parasitics|\#\#|check  |setup  |hold  |clock  |(core|fabric)_clk +[0-9]+ )' $(1); \
    last=$$$$(tail -n 1 $(1)); \
    case "$$$$last" in "CHECK "*) echo "$$$$last";; *) echo "CHECK FAIL $(2): no verdict (exit $$$$status), see $(1)";; esac; \
    case "$$$$last" in "CHECK PASS"*) test $$$$status -eq 0;; *) false;; esac

define check_timing_rule
check-$(1)-tile-$(2)-$(3): check-tools
	@mkdir -p $(CHECK_DIR)
	@env TIMING_TOP=stilbite_tile TIMING_NETLIST=$(TILE_NETLIST) \
	    TIMING_SPEF=$(call check_spef,TILE,$(3)) $(if $(call check_spef,TILE,$(3)),,TIMING_DEF=$(TILE_DEF)) \
	    TIMING_SDC=constraints/tile_$(2).sdc TIMING_CORNER=$(call check_corner,$(3)) \
	    TIMING_CHECK_NAME=$(4)_tile$(SUFFIX)_$(2)_$(3) \
	    $(TIMING) scripts/$(4).tcl > $(CHECK_DIR)/$(1)_tile$(SUFFIX)_$(2)_$(3).log 2>&1; \
	    $(call check_verdict,$(CHECK_DIR)/$(1)_tile$(SUFFIX)_$(2)_$(3).log,$(4)_tile$(SUFFIX)_$(2)_$(3))

check-$(1)-node-$(2)-$(3): check-tools
	@mkdir -p $(CHECK_DIR)
	@env TIMING_TOP=stilbite_node TIMING_NETLIST=$(NODE_NETLIST) TIMING_BLOCKS=$(TILE_NETLIST) \
	    TIMING_WORK=$(CHECK_DIR) \
	    TIMING_SPEF=$(call check_spef,NODE,$(3)) \
	    TIMING_BLOCK_SPEFS=$(if $(call check_spef,TILE,$(3)),stilbite_tile=$(call check_spef,TILE,$(3))) \
	    TIMING_BLOCK_MODULES=stilbite_tile \
	    TIMING_REFERENCE=$(NODE_REFERENCE)/$(2)/$(call check_corner,$(3))/effective.sdc \
	    TIMING_SDC=constraints/node_$(2).sdc TIMING_CORNER=$(call check_corner,$(3)) \
	    TIMING_CHECK_NAME=$(4)_node$(SUFFIX)_$(2)_$(3) \
	    $(TIMING) scripts/$(4).tcl > $(CHECK_DIR)/$(1)_node$(SUFFIX)_$(2)_$(3).log 2>&1; \
	    $(call check_verdict,$(CHECK_DIR)/$(1)_node$(SUFFIX)_$(2)_$(3).log,$(4)_node$(SUFFIX)_$(2)_$(3))

.PHONY: check-$(1)-tile-$(2)-$(3) check-$(1)-node-$(2)-$(3)
endef

$(foreach m,$(CHECK_MODES),$(foreach c,$(CHECK_CORNERS),\
    $(eval $(call check_timing_rule,timing,$(m),$(c),flat_timing))\
    $(eval $(call check_timing_rule,skew,$(m),$(c),clock_skew))))

# ----------------------------------------------------------------------------
# Area reports
# ----------------------------------------------------------------------------
# Routed area by part, and the node's hold buffers by path class at the
# fast corner in each mode, on sign-off's extraction where it exists.
AREA_LEFS = $(wildcard $(TILE)/stilbite_tile.lef)

.PHONY: area-report area-report-tile area-report-node

area-report: area-report-tile area-report-node

area-report-tile:
	$(CHECK_PYTHON) scripts/area_breakdown.py tile$(SUFFIX) $(TILE)/final.def $(TILE)/final.v \
	    $(if $(wildcard $(SIGNOFF_OUT)/tile$(SUFFIX)/power),--signoff $(SIGNOFF_OUT)/tile$(SUFFIX)) > $(TILE)/area.rpt
	@cat $(TILE)/area.rpt

area-report-node:
	$(CHECK_PYTHON) scripts/area_breakdown.py node$(SUFFIX) $(NODE)/final.def $(NODE)/final.v --lef $(AREA_LEFS) \
	    $(if $(wildcard $(SIGNOFF_OUT)/node$(SUFFIX)/power),--signoff $(SIGNOFF_OUT)/node$(SUFFIX)) > $(NODE)/area.rpt
	@cat $(NODE)/area.rpt
	@for mode in func shift; do \
	    env HOLD_DB=$(NODE)/final.odb HOLD_SPEF=$(or $(NODE_SPEF_FF),$(NODE)/final.spef) \
	        HOLD_SDC=constraints/node_$$mode.sdc HOLD_BLOCK_LIBS="$(TILE_FAST_LIB)" \
	        HOLD_OUT=$(NODE)/hold_classes_$$mode.rpt \
	        $(TIMING) scripts/hold_classes.tcl > $(NODE)/hold_classes_$$mode.log 2>&1 \
	        || { tail -n 5 $(NODE)/hold_classes_$$mode.log; exit 1; }; \
	    cat $(NODE)/hold_classes_$$mode.rpt; \
	done
