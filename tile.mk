# ============================================================================
# tile.mk  Tile build stages
# ============================================================================

SDC_TILE    := constraints/tile_func.sdc
SDC_SHARED  := constraints/tile_common.tcl constraints/tile_shift.sdc

# ----------------------------------------------------------------------------
# Tile sources
# ----------------------------------------------------------------------------
TILE_SOURCES ?= rtl/common/stilbite_pkg.sv \
                $(filter-out rtl/common/stilbite_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                $(sort $(wildcard rtl/tile/*.sv))
TILE        := build/tile
TILE_ENV     = BUILD_DIR=$(abspath $(TILE)) NETLIST=$(abspath $(TILE)/synth.v) SDC_FILE=$(abspath $(SDC_TILE))

.PHONY: all tile tile-synth tile-floorplan tile-place tile-image tile-check tile-equiv \
        tile-cts tile-route tile-final ci-tile-place clean-tile


tile: tile-place tile-image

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
	    $(TILE)/synth.v $(SDC_TILE) $(SDC_SHARED) $(FLOW_COMMON) flow/tile/floorplan.tcl flow/tile/pdn.tcl flow/tile/pins.tcl -- \
	    env $(TILE_ENV) $(LAYOUT) flow/tile/floorplan.tcl

tile-place: tile-floorplan
	@$(STAGE) $(TILE)/place.stamp $(TILE)/place.log \
	    $(TILE)/floorplan.odb $(SDC_TILE) $(SDC_SHARED) $(FLOW_COMMON) flow/tile/place.tcl -- \
	    env $(TILE_ENV) $(LAYOUT) flow/tile/place.tcl

tile-image: tile-place
	@$(STAGE) $(TILE)/image.stamp $(TILE)/image.log \
	    $(TILE)/place.def flow/common/asap7.tcl flow/tile/image.tcl -- \
	    env $(TILE_ENV) $(PICTURE) flow/tile/image.tcl

# Stages still to be written
tile-cts tile-route tile-final:
	@echo "$@: stage not written yet" >&2
	@false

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

tile-equiv: tile-place
	@$(STAGE) $(TILE)/equiv.stamp $(TILE)/equiv.log \
	    $(TILE)/place.v $(TILE)/synth.f $(addprefix $(TILE)/src/,$(TILE_SOURCES)) $(EQUIVALENCE_SCRIPTS) -- \
	    $(EQUIVALENCE) stilbite_tile $(TILE)/place.v $(TILE)/synth.f $(TILE)/stages $(TILE)/equiv
	@tail -n 1 $(TILE)/equiv.log

ci-tile-place: tile-check tile-equiv

clean-tile:
	rm -rf $(TILE)

FORCE:
