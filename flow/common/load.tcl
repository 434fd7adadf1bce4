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

# Slow and fast corners in one session, for hold repair after the tree.
# Views for hand-off are written with one corner each.
proc load_technology_corners {{corners {slow fast}}} {
    define_corners {*}$corners
    read_lef $::asap7_tech_lef
    foreach lef $::asap7_cell_lefs { read_lef $lef }
    foreach corner $corners {
        set library [dict get {slow SS fast FF typical TT} $corner]
        foreach lib [asap7_liberty $library] { read_liberty -corner $corner $lib }
    }
}

# ----------------------------------------------------------------------------
# Constraints and wire values
# ----------------------------------------------------------------------------
proc load_constraints {} {
    read_sdc $::sdc
    source $::asap7_rc_script
    set_dont_use $::asap7_dont_use
}

# The platform prices clock wires at 51 ohm/um, but the tree runs on M5,
# which has 19.
proc load_clock_wires {} {
    set_wire_rc -clock -layer M5
}

# The tile routes on M2 to M6 (M1 carries only rails and cell pins)
proc load_layers {} {
    set_routing_layers -signal M2-M6 -clock M2-M6
}

# ----------------------------------------------------------------------------
# Hold padding
# ----------------------------------------------------------------------------
# The delay cells are barred with the other xp cells, but for hold padding
# they give about twice a BUFx2's delay for each um2 (HB4xp67 34 ps at FF
# in 0.102 um2, BUFx2 13 ps in 0.073 um2). Hold repair alone is offered
# them, in RVT. The input port buffers keep their cells meanwhile: resized
# to HB1xp67, one drove the wire to its register at 200 ps of slew and
# missed setup by 8.5 ps at sign-off (run r39).
proc with_hold_cells {script} {
    set cells [get_lib_cells $::asap7_hold_cells]
    set port_buffers [lmap inst [[ord::get_db_block] getInsts] {
        if {![regexp {^input[0-9]+$} [$inst getName]]} continue
        get_cells [$inst getName]
    }]
    unset_dont_use $cells
    if {[llength $port_buffers]} { set_dont_touch $port_buffers }
    catch {uplevel 1 $script} result options
    if {[llength $port_buffers]} { unset_dont_touch $port_buffers }
    set_dont_use $cells
    return -options $options $result
}
