# ============================================================================
# node.mk  Node build stages
# ============================================================================

include tools/tools_node.mk

SDC_NODE       := constraints/node_func.sdc
SDC_NODE_SHIFT := constraints/node_shift.sdc
SDC_NODE_FLOW  := constraints/node_flow.sdc
NODE           := build/node$(SUFFIX)
TILE_LEF       ?= $(TILE)/stilbite_tile.lef
TILE_SLOW_LIB  := $(TILE)/stilbite_tile_slow.lib
TILE_FAST_LIB  := $(TILE)/stilbite_tile_fast.lib

# The tile is a black box until its timing views exist
TILE_LIBS      ?= $(wildcard $(TILE_SLOW_LIB))
TILE_FAST_LIBS ?= $(wildcard $(TILE_FAST_LIB))

# ----------------------------------------------------------------------------
# Node sources
# ----------------------------------------------------------------------------
NODE_SOURCES ?= $(UNITS_PKG) rtl/common/stilbite_pkg.sv \
                $(filter-out rtl/common/stilbite_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                $(if $(TILE_LIBS),,rtl/tile/stilbite_tile.sv) \
                $(sort $(wildcard rtl/node/*.sv))
NODE_ENV      = BUILD_DIR=$(abspath $(NODE)) NETLIST=$(abspath $(NODE)/synth.v) \
                SDC_FILE=$(abspath $(SDC_NODE_FLOW)) FUNC_SDC_FILE=$(abspath $(SDC_NODE)) SHIFT_SDC_FILE=$(abspath $(SDC_NODE_SHIFT)) \
                TILE_LEF=$(abspath $(TILE_LEF)) TILE_LIBS="$(abspath $(TILE_LIBS))" \
                TILE_FAST_LIBS="$(abspath $(TILE_FAST_LIBS))" NODE_EXTRACT="$(EXTRACT_NODE)" \
                AREA_FIGURES=$(abspath $(AREA_FIGURES))
NODE_FLOW     = flow/common/asap7.tcl flow/common/load.tcl flow/common/scan.tcl \
                flow/node/views.tcl flow/node/geometry.tcl $(AREA_FIGURES)
NODE_VIEWS    = $(TILE_LEF) $(TILE_LIBS) $(TILE_FAST_LIBS) $(wildcard $(TILE)/clock_latency_slow.rpt $(TILE)/clock_latency_fast.rpt)
ASAP7_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
NODE_LEFS     = $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(ASAP7_PLATFORM)/lef/fakeram_256x128.lef $(ASAP7_PLATFORM)/lef/fakeram_256x64.lef \
                $(abspath $(TILE_LEF))
NODE_CELL_GDS = $(foreach vt,L R SL,$(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: node node-synth node-floorplan node-place node-image node-check node-check-floorplan node-cts node-route \
        node-eco node-final node-gds node-views ci-node-place clean-node

node: node-views

# ----------------------------------------------------------------------------
# Node stages
# ----------------------------------------------------------------------------
$(NODE)/synth.f: FORCE
	@rm -rf $(NODE)/src.new && mkdir -p $(NODE)/src.new
	@cp --parents $(NODE_SOURCES) $(NODE)/src.new/
	@rm -rf $(NODE)/src && mv $(NODE)/src.new $(NODE)/src
	@printf '%s\n' $(addprefix $(abspath $(NODE)/src)/,$(NODE_SOURCES)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

node-synth: $(NODE)/synth.f
	@$(STAGE) $(NODE)/synth.stamp $(NODE)/synth.log \
	    $(addprefix $(NODE)/src/,$(NODE_SOURCES)) $(NODE)/synth.f $(SDC_NODE) flow/common/asap7.tcl \
	    $(TILE_LIBS) $(NODE_TOOL_SCRIPTS) -- \
	    $(SYNTHESIZE_NODE) $(NODE)/synth.f $(SDC_NODE) $(NODE) $(abspath $(TILE_LIBS))

node-floorplan: node-synth
	@$(STAGE) $(NODE)/floorplan.stamp $(NODE)/floorplan.log \
	    $(NODE)/synth.v $(SDC_NODE) $(SDC_NODE_FLOW) $(NODE_FLOW) $(NODE_VIEWS) flow/node/scan.tcl \
	    flow/node/floorplan.tcl flow/node/macros.tcl flow/node/pdn.tcl flow/node/pins.tcl -- \
	    env $(NODE_ENV) $(LAYOUT_NODE) flow/node/floorplan.tcl
	@python3 scripts/pin_order.py $(NODE)/floorplan.def -o $(NODE)/pin_order.txt

node-place: node-floorplan
	@$(STAGE) $(NODE)/place.stamp $(NODE)/place.log \
	    $(NODE)/floorplan.odb $(SDC_NODE) $(SDC_NODE_FLOW) $(NODE_FLOW) $(NODE_VIEWS) flow/node/scan.tcl \
	    flow/node/place.tcl -- \
	    env $(NODE_ENV) $(LAYOUT_NODE) flow/node/place.tcl

node-cts: node-place
	@$(STAGE) $(NODE)/cts.stamp $(NODE)/cts.log \
	    $(NODE)/place.odb $(SDC_NODE) $(SDC_NODE_FLOW) $(NODE_FLOW) $(NODE_VIEWS) \
	    flow/node/cts.tcl flow/node/clock.tcl flow/node/htree.tcl -- \
	    env $(NODE_ENV) $(LAYOUT_NODE) flow/node/cts.tcl

node-route: node-cts
	@$(STAGE) $(NODE)/route.stamp $(NODE)/route.log \
	    $(NODE)/cts.odb $(SDC_NODE) $(SDC_NODE_FLOW) $(NODE_FLOW) $(NODE_VIEWS) flow/node/route.tcl -- \
	    env $(NODE_ENV) $(LAYOUT_NODE) flow/node/route.tcl

# Clock balance on extracted wires, as an ECO on the routed database
node-eco: node-route
	@$(STAGE) $(NODE)/eco.stamp $(NODE)/eco.log \
	    $(NODE)/route.odb $(SDC_NODE) $(SDC_NODE_FLOW) $(NODE_FLOW) $(NODE_VIEWS) flow/node/clock.tcl flow/node/eco.tcl flow/node/extract.tcl $(NODE_TOOL_SCRIPTS) -- \
	    env $(NODE_ENV) $(LAYOUT_NODE) flow/node/eco.tcl

node-final: node-eco
	@$(STAGE) $(NODE)/final.stamp $(NODE)/final.log \
	    $(NODE)/eco.odb $(SDC_NODE) $(SDC_NODE_FLOW) $(NODE_FLOW) $(NODE_VIEWS) flow/node/final.tcl -- \
	    env $(NODE_ENV) $(LAYOUT_NODE) flow/node/final.tcl

node-gds: node-final
	@$(STAGE) $(NODE)/gds.stamp $(NODE)/gds.log \
	    $(NODE)/final.def $(TILE_LEF) flow/node/gds.py $(wildcard $(TILE)/final.gds) -- \
	    $(STREAM_NODE) flow/node/gds.py -rd lyt=$(ASAP7_PLATFORM)/KLayout/asap7.lyt \
	    -rd def_file=$(NODE)/final.def -rd lefs="$(NODE_LEFS)" -rd gds="$(NODE_CELL_GDS)" \
	    -rd tile_gds=$(TILE)/final.gds -rd out=$(NODE)/final.gds
	@$(MAKE) --no-print-directory node-image NODE_PICTURE=final

# Hand-off views: abstract and parasitics with the slow view, then one
# Liberty view a corner, each in a session of its own
node-views: node-gds
	@for corner in slow typical fast; do \
	    $(STAGE) $(NODE)/views_$$corner.stamp $(NODE)/views_$$corner.log \
	        $(NODE)/final.odb $(SDC_NODE) $(NODE_FLOW) $(TILE)/stilbite_tile_$$corner.lib flow/node/handoff.tcl -- \
	        env $(NODE_ENV) VIEW_CORNER=$$corner TILE_VIEW=$(abspath $(TILE)/stilbite_tile_$$corner.lib) \
	        $(LAYOUT_NODE) flow/node/handoff.tcl || exit 1; \
	done

# NODE_PICTURE names the stage whose DEF is drawn
NODE_PICTURE ?= place
node-image:
	@$(STAGE) $(NODE)/$(NODE_PICTURE)_image.stamp $(NODE)/$(NODE_PICTURE)_image.log \
	    $(NODE)/$(NODE_PICTURE).def flow/common/asap7.tcl flow/node/image.tcl -- \
	    env $(NODE_ENV) STAGE=$(NODE_PICTURE) $(PICTURE_NODE) flow/node/image.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
node-check: node-place
	@$(STAGE) $(NODE)/check.stamp $(NODE)/check.log \
	    $(NODE)/place.odb $(SDC_NODE) $(SDC_NODE_FLOW) $(NODE_FLOW) $(NODE_VIEWS) flow/node/check.tcl -- \
	    env $(NODE_ENV) $(LAYOUT_NODE) flow/node/check.tcl
	@grep -h "^check" $(NODE)/check.log
	@! grep -H -E "STA-036[0-9]|STA-0473" $(NODE)/floorplan.log $(NODE)/place.log $(NODE)/check.log \
	    || (echo "check: a constraint matches nothing" >&2; false)
	@$(MAKE) --no-print-directory node-check-floorplan

# The floorplan script alone, on the placed DEF, without remaking it
node-check-floorplan:
	@python3 scripts/check_floorplan_node.py $(NODE)/place.def --lef $(TILE_LEF) \
	    $(foreach lef,$(filter-out %tech_1x_201209.lef %stilbite_tile.lef,$(NODE_LEFS)),--lef $(lef))

ci-node-place: node-check

clean-node:
	rm -rf $(NODE)
