# ============================================================================
# load.tcl  Libraries, LEF and constraints for a flow stage
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ../..]]
source $root/flow/common/asap7.tcl

set build  $::env(BUILD_DIR)
set sdc    $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
proc load_technology {} {
    read_lef $::asap7_tech_lef
    foreach lef $::asap7_cell_lefs { read_lef $lef }
    foreach lib [asap7_liberty SS] { read_liberty $lib }
}

# ----------------------------------------------------------------------------
# Constraints and wire values
# ----------------------------------------------------------------------------
proc load_constraints {} {
    read_sdc $::sdc
    source $::asap7_rc_script
    set_dont_use $::asap7_dont_use
}

# The tile routes on M2 to M6 (M1 carries only rails and cell pins)
proc load_layers {} {
    set_routing_layers -signal M2-M6 -clock M2-M6
}
