# ============================================================================
# tile.mk  Tile build stages
# ============================================================================

SDC_TILE    := constraints/tile_func.sdc
SDC_SHARED  := constraints/tile_common.tcl constraints/tile_shift.sdc

# ----------------------------------------------------------------------------
# Tile sources
# ----------------------------------------------------------------------------
TILE_SOURCES ?= $(UNITS_PKG) rtl/common/stilbite_pkg.sv \
                $(filter-out rtl/common/stilbite_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                $(sort $(wildcard rtl/tile/*.sv))
TILE        := build/tile$(SUFFIX)
TILE_ENV     = BUILD_DIR=$(abspath $(TILE)) NETLIST=$(abspath $(TILE)/synth.v) SDC_FILE=$(abspath $(SDC_TILE)) \
               AREA_FIGURES=$(abspath $(AREA_FIGURES))

.PHONY: all tile tile-synth tile-floorplan tile-place tile-image tile-check tile-check-final tile-equiv \
        tile-abstract tile-cts tile-route tile-eco tile-final tile-views tile-equiv-final ci-tile-place clean-tile


tile: tile-image tile-final tile-views

# ----------------------------------------------------------------------------
# Tile stages
# ----------------------------------------------------------------------------
# Synthesis and the equivalence check read one copy of the sources, so that
# an edit during a run cannot set the netlist against other RTL.
$(TILE)/synth.f: FORCE
	@mkdir -p $(TILE)/src
	@rm -rf $(TILE)/src.new && mkdir -p $(TILE)/src.new
	@cp --parents $(TILE_SOURCES) $(TILE)/src.new/
	@rm -rf $(TILE)/src && mv $(TILE)/src.new $(TILE)/src
	@printf '%s\n' $(addprefix $(abspath $(TILE)/src)/,$(TILE_SOURCES)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

tile-synth: $(TILE)/synth.f
	@$(STAGE) $(TILE)/synth.stamp $(TILE)/synth.log \
	    $(addprefix $(TILE)/src/,$(TILE_SOURCES)) $(TILE)/synth.f $(SDC_TILE) $(SDC_SHARED) flow/common/asap7.tcl $(SYNTHESIS_SCRIPTS) -- \
	    $(SYNTHESIZE) stilbite_tile $(TILE)/synth.f $(SDC_TILE) $(TILE)

tile-floorplan: tile-synth
	@$(STAGE) $(TILE)/floorplan.stamp $(TILE)/floorplan.log \
	    $(TILE)/synth.v $(SDC_TILE) $(SDC_SHARED) $(FLOW_COMMON) flow/tile/floorplan.tcl flow/tile/pdn.tcl flow/tile/pins.tcl flow/node/geometry.tcl $(AREA_FIGURES) -- \
	    env $(TILE_ENV) $(LAYOUT) flow/tile/floorplan.tcl

tile-place: tile-floorplan
	@$(STAGE) $(TILE)/place.stamp $(TILE)/place.log \
	    $(TILE)/floorplan.odb $(SDC_TILE) $(SDC_SHARED) $(FLOW_COMMON) flow/tile/links.tcl flow/tile/place.tcl -- \
	    env $(TILE_ENV) $(LAYOUT) flow/tile/place.tcl

tile-image: tile-place
	@$(STAGE) $(TILE)/image.stamp $(TILE)/image.log \
	    $(TILE)/place.def flow/common/asap7.tcl flow/tile/image.tcl -- \
	    env $(TILE_ENV) IMAGE_STAGE=place $(PICTURE) flow/tile/image.tcl

tile-cts: tile-place
	@$(STAGE) $(TILE)/cts.stamp $(TILE)/cts.log \
	    $(TILE)/place.odb $(SDC_TILE) $(SDC_SHARED) $(FLOW_COMMON) flow/tile/links.tcl flow/tile/cts.tcl -- \
	    env $(TILE_ENV) $(LAYOUT) flow/tile/cts.tcl

tile-route: tile-cts
	@$(STAGE) $(TILE)/route.stamp $(TILE)/route.log \
	    $(TILE)/cts.odb $(SDC_TILE) $(SDC_SHARED) $(FLOW_COMMON) flow/tile/links.tcl flow/tile/route.tcl -- \
	    env $(TILE_ENV) $(LAYOUT) flow/tile/route.tcl

# Repair on extracted wires with incremental routing, which writes the final
# database, netlist and SPEF
tile-eco: tile-route
	@$(STAGE) $(TILE)/eco.stamp $(TILE)/eco.log \
	    $(TILE)/route.odb $(SDC_TILE) $(SDC_SHARED) $(FLOW_COMMON) flow/tile/links.tcl flow/tile/eco.tcl -- \
	    env $(TILE_ENV) $(LAYOUT) flow/tile/eco.tcl

# ----------------------------------------------------------------------------
# Layout and views for hand-off
# ----------------------------------------------------------------------------
ASAP7_DIR   ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
ASAP7_LEFS  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_GDS   := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

tile-final: tile-eco
	@$(STAGE) $(TILE)/gds.stamp $(TILE)/gds.log \
	    $(TILE)/final.def flow/common/def2gds.py -- \
	    $(STREAM) flow/common/def2gds.py -rd lyt=$(ASAP7_DIR)/KLayout/asap7.lyt \
	    -rd def_file=$(TILE)/final.def -rd lefs="$(ASAP7_LEFS)" -rd gds="$(ASAP7_GDS)" \
	    -rd out=$(TILE)/final.gds
	@$(STAGE) $(TILE)/final_image.stamp $(TILE)/final_image.log \
	    $(TILE)/final.def flow/common/asap7.tcl flow/tile/image.tcl -- \
	    env $(TILE_ENV) IMAGE_STAGE=final $(PICTURE) flow/tile/image.tcl

# Abstract for the node floorplan; ABSTRACT_FROM=place gives an early one
ABSTRACT_FROM ?= final
ABSTRACT_STAGE_final := eco

tile-abstract: tile-$(or $(ABSTRACT_STAGE_$(ABSTRACT_FROM)),$(ABSTRACT_FROM))
	@$(STAGE) $(TILE)/abstract.stamp $(TILE)/abstract.log \
	    $(TILE)/$(ABSTRACT_FROM).odb $(FLOW_COMMON) flow/tile/abstract.tcl -- \
	    env $(TILE_ENV) TILE_DB=$(abspath $(TILE)/$(ABSTRACT_FROM).odb) $(LAYOUT) flow/tile/abstract.tcl

tile-views: tile-abstract
	@for corner in slow typical fast; do \
	    $(STAGE) $(TILE)/views_$$corner.stamp $(TILE)/views_$$corner.log \
	        $(TILE)/final.odb $(TILE)/final.spef $(SDC_TILE) $(SDC_SHARED) $(FLOW_COMMON) flow/tile/views.tcl -- \
	        env $(TILE_ENV) VIEW_CORNER=$$corner $(LAYOUT) flow/tile/views.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
tile-check: tile-place
	@$(STAGE) $(TILE)/check.stamp $(TILE)/check.log \
	    $(TILE)/place.odb $(TILE)/floorplan.rpt $(FLOW_COMMON) scripts/check_floorplan_tile.tcl -- \
	    env $(TILE_ENV) $(LAYOUT) scripts/check_floorplan_tile.tcl
	@grep -h "^check" $(TILE)/check.log
	@! grep -H -E "STA-036[0-9]|STA-0473" $(TILE)/floorplan.log $(TILE)/place.log $(TILE)/check.log \
	    || (echo "check: a constraint matches nothing" >&2; false)

# The routed tile against the same targets, its utilization measured. It
# reads the final database as it stands and never starts a flow stage.
tile-check-final:
	@$(STAGE) $(TILE)/check_final.stamp $(TILE)/check_final.log \
	    $(TILE)/final.odb $(TILE)/floorplan.rpt $(FLOW_COMMON) scripts/check_floorplan_tile.tcl -- \
	    env $(TILE_ENV) CHECK_STAGE=final $(LAYOUT) scripts/check_floorplan_tile.tcl
	@grep -h "^check" $(TILE)/check_final.log

tile-equiv: tile-place
	@$(STAGE) $(TILE)/equiv.stamp $(TILE)/equiv.log \
	    $(TILE)/place.v $(TILE)/synth.f $(addprefix $(TILE)/src/,$(TILE_SOURCES)) $(EQUIVALENCE_SCRIPTS) -- \
	    $(EQUIVALENCE) stilbite_tile $(TILE)/place.v $(TILE)/synth.f $(TILE)/stages $(TILE)/equiv
	@tail -n 1 $(TILE)/equiv.log

# The final netlist carries the tree, the repairs and the spare cells
tile-equiv-final: tile-eco
	@$(STAGE) $(TILE)/equiv_final.stamp $(TILE)/equiv_final.log \
	    $(TILE)/final.v $(TILE)/synth.f $(addprefix $(TILE)/src/,$(TILE_SOURCES)) $(EQUIVALENCE_SCRIPTS) -- \
	    $(EQUIVALENCE) stilbite_tile $(TILE)/final.v $(TILE)/synth.f $(TILE)/stages $(TILE)/equiv_final
	@tail -n 1 $(TILE)/equiv_final.log

ci-tile-place: tile-check tile-equiv

clean-tile:
	rm -rf $(TILE)

FORCE:
