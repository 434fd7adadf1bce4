# ============================================================================
# Makefile  Stilbite-DET build
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# VARIANT selects the MAC units in each tile. Left empty, it gives the
# levels tile and node with two units in build/tile and build/node; m3
# gives tile_m3 and node_m3 with three in build/tile_m3 and build/node_m3.
VARIANT   ?=
SUFFIX    := $(if $(VARIANT),_$(VARIANT))
MAC_UNITS := $(if $(VARIANT),$(patsubst m%,%,$(VARIANT)),2)
UNITS_PKG := rtl/units/mac$(MAC_UNITS)/stilbite_units_pkg.sv
ifeq ($(wildcard $(UNITS_PKG)),)
$(error VARIANT $(VARIANT) has no units package $(UNITS_PKG))
endif

# Area figures that the last routed layouts of this configuration measured,
# written by scripts/area_figures.py
AREA_FIGURES := flow/figures/mac$(MAC_UNITS).tcl

include tools/tools.mk
include tools/checks.mk

STAGE       := flow/common/stage.sh
FLOW_COMMON := flow/common/asap7.tcl flow/common/load.tcl flow/common/scan.tcl

.PHONY: all ci signoff images tile_m3 node_m3 checks_m3 handoff_m3

all: tile node

# The derivative with three MAC units, built by the same stages
tile_m3 node_m3 checks_m3 handoff_m3:
	$(MAKE) VARIANT=m3 $(subst _m3,,$@)

# Landing checks, as .ci/run calls them
ci:
	scripts/ci.sh

# Every level from RTL to GDS, then sign-off and the project's own checks.
# The two designs build side by side on their own cores. Each step runs
# even when an earlier one fails, and any failure fails. SIGNOFF_ARGS
# passes options to every run, such as --record, and SIGNOFF_LEVELS
# narrows the run to some levels, such as "tile_m3 node_m3".
SIGNOFF_LEVELS ?= tile node tile_m3 node_m3
SIGNOFF_DESIGNS = $(sort $(if $(filter tile node,$(SIGNOFF_LEVELS)),two) $(if $(filter %_m3,$(SIGNOFF_LEVELS)),m3))

signoff:
	mkdir -p build
	status=0; \
	$(if $(filter two,$(SIGNOFF_DESIGNS)),$(MAKE) tile node > build/make_two.log 2>&1 & two=$$!;) \
	$(if $(filter m3,$(SIGNOFF_DESIGNS)),$(MAKE) VARIANT=m3 tile node > build/make_m3.log 2>&1 & m3=$$!;) \
	$(if $(filter two,$(SIGNOFF_DESIGNS)),wait $$two || { status=1; tail -n 20 build/make_two.log; };) \
	$(if $(filter m3,$(SIGNOFF_DESIGNS)),wait $$m3 || { status=1; tail -n 20 build/make_m3.log; };) \
	for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(if $(filter two,$(SIGNOFF_DESIGNS)),$(MAKE) -k checks || status=1;) \
	$(if $(filter m3,$(SIGNOFF_DESIGNS)),$(MAKE) -k VARIANT=m3 checks || status=1;) \
	exit $$status

# The pictures in doc/images, scaled down from the final layouts' own
images:
	convert build/tile/final.png -resize 480x -colors 64 doc/images/tile.png
	convert build/node/final.png -resize 640x -colors 64 doc/images/node.png
	convert build/tile_m3/final.png -resize 480x -colors 64 doc/images/tile_m3.png
	convert build/node_m3/final.png -resize 640x -colors 64 doc/images/node_m3.png

include tile.mk
include node.mk
include verify.mk
include scripts.mk
include handoff.mk
