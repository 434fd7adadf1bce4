# ============================================================================
# checks.mk  Tool commands for the project's own checks
# ============================================================================

# SIMULATE -f FILES.f --top TOP [+ARG...], four-state
SIMULATE     = $(PIN) poppy sim --threads 3
# TIMING SCRIPT, OpenROAD's Tcl with the TIMING_* settings in the environment
TIMING       = $(PIN) laypnr -exit -no_init -threads 3
