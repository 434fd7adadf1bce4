# ============================================================================
# tools.mk  Tool commands for the make flow
# ============================================================================

# ----------------------------------------------------------------------------
# Threads and cores
# ----------------------------------------------------------------------------
# The derivative's tile runs beside the tile on the other cores, at a thread
# count of its own, so that either repeats exactly.
THREADS_m3 ?= 7
CORES_m3   ?= 8-14
ifeq ($(VARIANT),m3)
override THREADS := $(THREADS_m3)
override CORES   := $(CORES_m3)
endif
THREADS ?= 8
CORES   ?= 0-7
PIN     := taskset -c $(CORES)
export THREADS

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
# SYNTHESIZE TOP FILELIST SDC OUT_DIR
SYNTHESIZE   = $(PIN) gatesyn tools/synth.tcl
# LAYOUT SCRIPT, with BUILD_DIR, NETLIST and SDC_FILE in the environment
LAYOUT       = $(PIN) laypnr -exit
# PICTURE SCRIPT, the open tool that draws
PICTURE      = QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_init
# STREAM SCRIPT -rd NAME=VALUE..., the open tool that merges the GDS
STREAM       = $(PIN) klayout -zz -r
# EQUIVALENCE TOP NETLIST FILELIST STAGES WORK_DIR
EQUIVALENCE  = $(PIN) tools/equiv.sh

# Inputs of the commands themselves, which enter every stage's hash
SYNTHESIS_SCRIPTS   = tools/synth.tcl tools/tools.mk
EQUIVALENCE_SCRIPTS = tools/equiv.sh tools/tools.mk
