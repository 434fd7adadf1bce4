# ============================================================================
# handoff.mk  Hand-off views of the tile and the node
# ============================================================================

HANDOFF      := build/handoff
HANDOFF_TILE := $(HANDOFF)/tile$(SUFFIX)
HANDOFF_NODE := $(HANDOFF)/node$(SUFFIX)
LIB_CORNERS  := slow typical fast
SPEF_CORNERS := slow fast
SDC_MODES    := func shift

HANDOFF_TILE_VIEWS := $(addprefix $(HANDOFF_TILE)/stilbite_tile, \
    .gds .lef .v _lvs.v $(LIB_CORNERS:%=_%.lib) $(SPEF_CORNERS:%=_%.spef) $(SDC_MODES:%=_%.sdc))
HANDOFF_NODE_VIEWS := $(addprefix $(HANDOFF_NODE)/stilbite_node, \
    .gds .lef .v _lvs.v $(LIB_CORNERS:%=_%.lib) $(SPEF_CORNERS:%=_%.spef) $(SDC_MODES:%=_%.sdc) _pins.txt)

.PHONY: handoff handoff-tile handoff-node

handoff: handoff-tile handoff-node
	python3 scripts/check_views.py $(HANDOFF) $(if $(VARIANT),--variant $(VARIANT))

handoff-tile: $(HANDOFF_TILE_VIEWS)

handoff-node: $(HANDOFF_NODE_VIEWS)

# ----------------------------------------------------------------------------
# Flow outputs
# ----------------------------------------------------------------------------
# The hand-off never starts a stage, since the flow may be running in the
# same tree. A missing output stops it with the stage to run.
TILE_OUTPUTS := $(addprefix $(TILE)/,final.odb final.def final.gds final.v final.spef \
                stilbite_tile.lef $(LIB_CORNERS:%=stilbite_tile_%.lib))
NODE_OUTPUTS := $(addprefix $(NODE)/,final.odb final.def final.gds final.v final.spef \
                stilbite_node.lef $(LIB_CORNERS:%=stilbite_node_%.lib))

$(TILE_OUTPUTS) $(NODE_OUTPUTS):
	@echo "handoff: $@ is missing; build it with make $(if $(VARIANT),VARIANT=$(VARIANT) )$(if $(filter $@,$(TILE_OUTPUTS)),tile,node) first" >&2
	@exit 1

# A view is taken only when it is newer than every database and view that it
# is written from. An older one was left by an earlier run. Scripts are not
# compared, since a checkout dates them all anew.
define take
	@for origin in $(filter-out $<,$^); do \
	    if [ "$$origin" -nt "$<" ]; then \
	        echo "handoff: $< is older than $$origin; rerun the flow stage that writes it" >&2; \
	        exit 1; \
	    fi; \
	done
	@mkdir -p $(@D)
	@cp $< $@.new && mv $@.new $@
	@echo "handoff: $@"
endef

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
$(HANDOFF_TILE)/stilbite_tile.gds: $(TILE)/final.gds $(TILE)/final.def
	$(take)

$(HANDOFF_TILE)/stilbite_tile.lef: $(TILE)/stilbite_tile.lef $(TILE)/final.odb
	$(take)

$(HANDOFF_TILE)/stilbite_tile.v: $(TILE)/final.v $(TILE)/final.odb
	$(take)

$(HANDOFF_TILE)/stilbite_tile_%.lib: $(TILE)/stilbite_tile_%.lib $(TILE)/final.odb $(TILE)/final.spef
	$(take)

# The platform's extraction rules hold one model, so the router extracts the
# same wires for every corner and both files are the flow's one SPEF.
$(HANDOFF_TILE)/stilbite_tile_%.spef: $(TILE)/final.spef $(TILE)/final.odb
	$(take)

TILE_HANDOFF_INPUTS := $(TILE)/final.odb $(TILE)/final.spef $(FLOW_COMMON) flow/common/handoff.tcl \
                       $(SDC_SHARED)

$(HANDOFF_TILE)/stilbite_tile_func.sdc $(HANDOFF_TILE)/stilbite_tile_lvs.v &: $(TILE_HANDOFF_INPUTS) $(SDC_TILE)
	@mkdir -p $(HANDOFF_TILE)
	env $(TILE_ENV) SIGNOFF_MODE=func HANDOFF_LEVEL=tile HANDOFF_MODE=func \
	    HANDOFF_SDC=$(abspath $(SDC_TILE)) HANDOFF_DIR=$(abspath $(HANDOFF_TILE)) \
	    $(LAYOUT) flow/common/handoff.tcl > $(HANDOFF_TILE)/handoff_func.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_TILE)/handoff_func.log; exit 1; }

$(HANDOFF_TILE)/stilbite_tile_shift.sdc: $(TILE_HANDOFF_INPUTS) constraints/tile_shift.sdc
	@mkdir -p $(HANDOFF_TILE)
	env $(TILE_ENV) SIGNOFF_MODE=shift HANDOFF_LEVEL=tile HANDOFF_MODE=shift \
	    HANDOFF_SDC=$(abspath constraints/tile_shift.sdc) HANDOFF_DIR=$(abspath $(HANDOFF_TILE)) \
	    $(LAYOUT) flow/common/handoff.tcl > $(HANDOFF_TILE)/handoff_shift.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_TILE)/handoff_shift.log; exit 1; }

# ----------------------------------------------------------------------------
# Node
# ----------------------------------------------------------------------------
$(HANDOFF_NODE)/stilbite_node.gds: $(NODE)/final.gds $(NODE)/final.def $(TILE)/final.gds
	$(take)

$(HANDOFF_NODE)/stilbite_node.lef: $(NODE)/stilbite_node.lef $(NODE)/final.odb
	$(take)

$(HANDOFF_NODE)/stilbite_node.v: $(NODE)/final.v $(NODE)/final.odb
	$(take)

$(HANDOFF_NODE)/stilbite_node_%.lib: $(NODE)/stilbite_node_%.lib $(NODE)/final.odb $(TILE)/stilbite_tile_%.lib
	$(take)

# One extraction model, as for the tile
$(HANDOFF_NODE)/stilbite_node_%.spef: $(NODE)/final.spef $(NODE)/final.odb
	$(take)

$(HANDOFF_NODE)/stilbite_node_pins.txt: $(NODE)/final.def scripts/pin_order.py
	@mkdir -p $(HANDOFF_NODE)
	python3 scripts/pin_order.py $(NODE)/final.def -o $@

NODE_HANDOFF_INPUTS := $(NODE)/final.odb $(NODE)/final.spef $(TILE_SLOW_LIB) $(TILE_FAST_LIB) \
                       $(NODE_FLOW) flow/common/handoff.tcl

$(HANDOFF_NODE)/stilbite_node_func.sdc $(HANDOFF_NODE)/stilbite_node_lvs.v &: $(NODE_HANDOFF_INPUTS) $(SDC_NODE)
	@mkdir -p $(HANDOFF_NODE)
	env $(NODE_ENV) HANDOFF_LEVEL=node HANDOFF_MODE=func \
	    HANDOFF_SDC=$(abspath $(SDC_NODE)) HANDOFF_DIR=$(abspath $(HANDOFF_NODE)) \
	    $(LAYOUT_NODE) flow/common/handoff.tcl > $(HANDOFF_NODE)/handoff_func.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_NODE)/handoff_func.log; exit 1; }

$(HANDOFF_NODE)/stilbite_node_shift.sdc: $(NODE_HANDOFF_INPUTS) $(SDC_NODE_SHIFT)
	@mkdir -p $(HANDOFF_NODE)
	env $(NODE_ENV) HANDOFF_LEVEL=node HANDOFF_MODE=shift \
	    HANDOFF_SDC=$(abspath $(SDC_NODE_SHIFT)) HANDOFF_DIR=$(abspath $(HANDOFF_NODE)) \
	    $(LAYOUT_NODE) flow/common/handoff.tcl > $(HANDOFF_NODE)/handoff_shift.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_NODE)/handoff_shift.log; exit 1; }
