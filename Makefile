# ============================================================================
# Makefile  Stilbite-DET build
# ============================================================================

include tools/tools.mk
include tools/checks.mk

STAGE       := flow/common/stage.sh
FLOW_COMMON := flow/common/asap7.tcl flow/common/load.tcl flow/common/scan.tcl

.PHONY: all ci signoff

all: tile node

# Landing checks, as .ci/run calls them
ci:
	scripts/ci.sh

include tile.mk
include node.mk
include verify.mk
include scripts.mk
