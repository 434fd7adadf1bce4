# ============================================================================
# tools_node.mk  Tool commands of the node stages
# ============================================================================

# ----------------------------------------------------------------------------
# Threads and cores
# ----------------------------------------------------------------------------
# The derivative's node runs beside the node on the other cores
NODE_CORES_m3 ?= 0-5
ifeq ($(VARIANT),m3)
override NODE_CORES := $(NODE_CORES_m3)
endif
NODE_THREADS ?= 6
NODE_CORES   ?= 8-13
NODE_PIN     := env THREADS=$(NODE_THREADS) taskset -c $(NODE_CORES)

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
# SYNTHESIZE_NODE FILELIST SDC OUT_DIR [TILE_LIB]
SYNTHESIZE_NODE = $(NODE_PIN) gatesyn tools/synth_node.tcl
# LAYOUT_NODE SCRIPT, with BUILD_DIR, NETLIST and SDC_FILE in the environment
LAYOUT_NODE     = $(NODE_PIN) laypnr -exit
# PICTURE_NODE SCRIPT
PICTURE_NODE    = QT_QPA_PLATFORM=offscreen $(NODE_PIN) openroad -exit -no_init
# STREAM_NODE SCRIPT -rd NAME=VALUE.., the open tool that writes the GDS
STREAM_NODE     = $(NODE_PIN) klayout -zz -r
# EXTRACT_NODE SCRIPT, the open tool that extracts as sign-off does
EXTRACT_NODE    = $(NODE_PIN) openroad -exit -no_init -threads $(NODE_THREADS)

NODE_TOOL_SCRIPTS = tools/synth_node.tcl tools/tools_node.mk
