# ============================================================================
# handoff.mk  Hand-off views of the tile and the node
# ============================================================================

HANDOFF      := build/handoff
HANDOFF_TILE := $(HANDOFF)/tile$(SUFFIX)
HANDOFF_NODE := $(HANDOFF)/node$(SUFFIX)
LIB_CORNERS  := slow typical fast
SPEF_CORNERS := slow fast
SDC_MODES    := func shift

# ----------------------------------------------------------------------------
# Cell names
# ----------------------------------------------------------------------------
# The flow names the cells stilbite_tile and stilbite_node in either
# configuration. A variant's views take names of their own (stilbite_tile_m3),
# so that one library can hold the views of both.
TILE_CELL    := stilbite_tile$(SUFFIX)
NODE_CELL    := stilbite_node$(SUFFIX)
RENAME_CELLS := $(if $(SUFFIX),scripts/rename_cells.py)
RENAME       := python3 $(RENAME_CELLS) --cell stilbite_tile=$(TILE_CELL) --cell stilbite_node=$(NODE_CELL)

# The views that the router and the pin order script write keep the flow's
# names in a folder of their own until they are renamed
TILE_WRITTEN := $(if $(SUFFIX),$(HANDOFF)/written/tile$(SUFFIX),$(HANDOFF_TILE))
NODE_WRITTEN := $(if $(SUFFIX),$(HANDOFF)/written/node$(SUFFIX),$(HANDOFF_NODE))

# rename_written FOLDER CELL VIEWS, for a variant only
rename_written = $(if $(SUFFIX),@for view in $(3); do \
    target=$(@D)/$(2)$(SUFFIX)_$$view; \
    $(RENAME) $(1)/$(2)_$$view $$target.new && mv $$target.new $$target && rm $(1)/$(2)_$$view || exit 1; \
done)

HANDOFF_TILE_VIEWS := $(addprefix $(HANDOFF_TILE)/$(TILE_CELL), \
    .gds .lef .v _lvs.v $(LIB_CORNERS:%=_%.lib) $(SPEF_CORNERS:%=_%.spef) $(SDC_MODES:%=_%.sdc))
HANDOFF_NODE_VIEWS := $(addprefix $(HANDOFF_NODE)/$(NODE_CELL), \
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
# compared, since a checkout dates them all anew. A variant's view is copied
# with its cells renamed.
define take
	@for origin in $(filter-out $< scripts/%,$^); do \
	    if [ "$$origin" -nt "$<" ]; then \
	        echo "handoff: $< is older than $$origin; rerun the flow stage that writes it" >&2; \
	        exit 1; \
	    fi; \
	done
	@mkdir -p $(@D)
	@$(if $(SUFFIX),$(RENAME) $< $@.new,cp $< $@.new) && mv $@.new $@
	@echo "handoff: $@"
endef

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
$(HANDOFF_TILE)/$(TILE_CELL).gds: $(TILE)/final.gds $(TILE)/final.def $(RENAME_CELLS)
	$(take)

$(HANDOFF_TILE)/$(TILE_CELL).lef: $(TILE)/stilbite_tile.lef $(TILE)/final.odb $(RENAME_CELLS)
	$(take)

$(HANDOFF_TILE)/$(TILE_CELL).v: $(TILE)/final.v $(TILE)/final.odb $(RENAME_CELLS)
	$(take)

$(HANDOFF_TILE)/$(TILE_CELL)_%.lib: $(TILE)/stilbite_tile_%.lib $(TILE)/final.odb $(TILE)/final.spef $(RENAME_CELLS)
	$(take)

# The platform's extraction rules hold one model, so the router extracts the
# same wires for every corner and both files are the flow's one SPEF.
$(HANDOFF_TILE)/$(TILE_CELL)_%.spef: $(TILE)/final.spef $(TILE)/final.odb $(RENAME_CELLS)
	$(take)

TILE_HANDOFF_INPUTS := $(TILE)/final.odb $(TILE)/final.spef $(FLOW_COMMON) flow/common/handoff.tcl \
                       $(SDC_SHARED)

$(HANDOFF_TILE)/$(TILE_CELL)_func.sdc $(HANDOFF_TILE)/$(TILE_CELL)_lvs.v &: $(TILE_HANDOFF_INPUTS) $(SDC_TILE) $(RENAME_CELLS)
	@mkdir -p $(sort $(HANDOFF_TILE) $(TILE_WRITTEN))
	env $(TILE_ENV) SIGNOFF_MODE=func HANDOFF_LEVEL=tile HANDOFF_MODE=func \
	    HANDOFF_SDC=$(abspath $(SDC_TILE)) HANDOFF_DIR=$(abspath $(TILE_WRITTEN)) \
	    $(LAYOUT) flow/common/handoff.tcl > $(HANDOFF_TILE)/handoff_func.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_TILE)/handoff_func.log; exit 1; }
	$(call rename_written,$(TILE_WRITTEN),stilbite_tile,func.sdc lvs.v)

$(HANDOFF_TILE)/$(TILE_CELL)_shift.sdc: $(TILE_HANDOFF_INPUTS) constraints/tile_shift.sdc $(RENAME_CELLS)
	@mkdir -p $(sort $(HANDOFF_TILE) $(TILE_WRITTEN))
	env $(TILE_ENV) SIGNOFF_MODE=shift HANDOFF_LEVEL=tile HANDOFF_MODE=shift \
	    HANDOFF_SDC=$(abspath constraints/tile_shift.sdc) HANDOFF_DIR=$(abspath $(TILE_WRITTEN)) \
	    $(LAYOUT) flow/common/handoff.tcl > $(HANDOFF_TILE)/handoff_shift.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_TILE)/handoff_shift.log; exit 1; }
	$(call rename_written,$(TILE_WRITTEN),stilbite_tile,shift.sdc)

# ----------------------------------------------------------------------------
# Node
# ----------------------------------------------------------------------------
$(HANDOFF_NODE)/$(NODE_CELL).gds: $(NODE)/final.gds $(NODE)/final.def $(TILE)/final.gds $(RENAME_CELLS)
	$(take)

$(HANDOFF_NODE)/$(NODE_CELL).lef: $(NODE)/stilbite_node.lef $(NODE)/final.odb $(RENAME_CELLS)
	$(take)

$(HANDOFF_NODE)/$(NODE_CELL).v: $(NODE)/final.v $(NODE)/final.odb $(RENAME_CELLS)
	$(take)

$(HANDOFF_NODE)/$(NODE_CELL)_%.lib: $(NODE)/stilbite_node_%.lib $(NODE)/final.odb $(TILE)/stilbite_tile_%.lib $(RENAME_CELLS)
	$(take)

# One extraction model, as for the tile
$(HANDOFF_NODE)/$(NODE_CELL)_%.spef: $(NODE)/final.spef $(NODE)/final.odb $(RENAME_CELLS)
	$(take)

$(HANDOFF_NODE)/$(NODE_CELL)_pins.txt: $(NODE)/final.def scripts/pin_order.py $(RENAME_CELLS)
	@mkdir -p $(sort $(HANDOFF_NODE) $(NODE_WRITTEN))
	python3 scripts/pin_order.py $(NODE)/final.def -o $(NODE_WRITTEN)/stilbite_node_pins.txt
	$(call rename_written,$(NODE_WRITTEN),stilbite_node,pins.txt)

NODE_HANDOFF_INPUTS := $(NODE)/final.odb $(NODE)/final.spef $(TILE_SLOW_LIB) $(TILE_FAST_LIB) \
                       $(NODE_FLOW) flow/common/handoff.tcl

$(HANDOFF_NODE)/$(NODE_CELL)_func.sdc $(HANDOFF_NODE)/$(NODE_CELL)_lvs.v &: $(NODE_HANDOFF_INPUTS) $(SDC_NODE) $(RENAME_CELLS)
	@mkdir -p $(sort $(HANDOFF_NODE) $(NODE_WRITTEN))
	env $(NODE_ENV) HANDOFF_LEVEL=node HANDOFF_MODE=func \
	    HANDOFF_SDC=$(abspath $(SDC_NODE)) HANDOFF_DIR=$(abspath $(NODE_WRITTEN)) \
	    $(LAYOUT_NODE) flow/common/handoff.tcl > $(HANDOFF_NODE)/handoff_func.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_NODE)/handoff_func.log; exit 1; }
	$(call rename_written,$(NODE_WRITTEN),stilbite_node,func.sdc lvs.v)

$(HANDOFF_NODE)/$(NODE_CELL)_shift.sdc: $(NODE_HANDOFF_INPUTS) $(SDC_NODE_SHIFT) $(RENAME_CELLS)
	@mkdir -p $(sort $(HANDOFF_NODE) $(NODE_WRITTEN))
	env $(NODE_ENV) HANDOFF_LEVEL=node HANDOFF_MODE=shift \
	    HANDOFF_SDC=$(abspath $(SDC_NODE_SHIFT)) HANDOFF_DIR=$(abspath $(NODE_WRITTEN)) \
	    $(LAYOUT_NODE) flow/common/handoff.tcl > $(HANDOFF_NODE)/handoff_shift.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_NODE)/handoff_shift.log; exit 1; }
	$(call rename_written,$(NODE_WRITTEN),stilbite_node,shift.sdc)
