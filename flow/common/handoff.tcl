# ============================================================================
# handoff.tcl  Supply netlist and mode constraints for hand-off
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set output $::env(HANDOFF_DIR)
set design stilbite_$level

# ----------------------------------------------------------------------------
# Database, libraries and parasitics
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
if {$level eq "node"} {
    source $root/flow/node/views.tcl
    node_load_corners
} else {
    load_technology_corners
}
read_db $build/final.odb
read_spef $build/final.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode's SDC sources the sign-off helper for its port budgets, which an
# integrator does not have. Writing it back from the session gives plain
# commands, with each budget tied to the reference register chosen here.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $output/${design}_$mode.sdc.new

# write_sdc names the slow library in every driving cell, which a session at
# the fast corner would not find. The cell name alone binds at any corner.
set file [open $output/${design}_$mode.sdc.new]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $output/${design}_$mode.sdc.new w]
puts -nonewline $file $text
close $file
file rename -force $output/${design}_$mode.sdc.new $output/${design}_$mode.sdc

# ----------------------------------------------------------------------------
# Netlist with supplies
# ----------------------------------------------------------------------------
# Taps and fillers hold no device, so LVS gets neither. Decaps stay.
if {$mode eq "func"} {
    set empty [list $::asap7_tap_cell]
    foreach cell $::asap7_fill_cells {
        if {[string match FILLER* $cell]} { lappend empty $cell }
    }
    write_verilog -include_pwr_gnd -remove_cells $empty $output/${design}_lvs.v.new
    file rename -force $output/${design}_lvs.v.new $output/${design}_lvs.v
}
