# ============================================================================
# Makefile  Stilbite-DET build
# ============================================================================

include tools/tools.mk
include tools/checks.mk

STAGE       := flow/common/stage.sh
FLOW_COMMON := flow/common/asap7.tcl flow/common/load.tcl flow/common/scan.tcl

.PHONY: all ci signoff images

all: tile node

# Landing checks, as .ci/run calls them
ci:
	scripts/ci.sh

# Every level from RTL to GDS, then sign-off and the project's own checks.
# Each step runs even when an earlier one fails, and any failure fails.
# SIGNOFF_ARGS passes options to both runs, such as --record.
signoff:
	$(MAKE) tile node
	status=0; \
	signoff run signoff/tile.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/node.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# The pictures in doc/images, scaled down from the final layouts' own
images:
	convert build/tile/final.png -resize 480x -colors 64 doc/images/tile.png
	convert build/node/final.png -resize 640x -colors 64 doc/images/node.png

include tile.mk
include node.mk
include verify.mk
include scripts.mk
include handoff.mk
