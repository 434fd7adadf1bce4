# ============================================================================
# handoff.tcl  Node abstract, parasitics and one-corner timing view
# ============================================================================

source [file join [file dirname [info script]] ../common/load.tcl]

# One corner a session: with several loaded, a view would mix the slow and
# the fast clock-to-output.
set corner  $::env(VIEW_CORNER)
set library [dict get {slow SS typical TT fast FF} $corner]
set ::clock_tree_built 1

read_db $build/final.odb
define_corners $corner
foreach lib [asap7_liberty $library] { read_liberty -corner $corner $lib }
foreach sram {fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner $::asap7_dir/lib/NLDM/$sram.lib
}
read_liberty -corner $corner $::env(TILE_VIEW)

# The view is timed without the constraint's driving cell, which the model
# would otherwise count into every arc. set_input_transition does not take
# a driving cell off a port, so the lines are left out of a copy.
set constraints [open $::env(FUNC_SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $constraints] \n] {^\s*set_driving_cell}]
close $constraints
set view_sdc $build/views_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $lines \n]
close $copy
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $::asap7_rcx_rules
if {$corner eq "slow"} {
    write_spef $build/final.spef
    write_abstract_lef -bloat_occupied_layers $build/stilbite_node.lef.new
    file rename -force $build/stilbite_node.lef.new $build/stilbite_node.lef
}
write_timing_model -library_name stilbite_node_$corner -cell_name stilbite_node \
    $build/stilbite_node_$corner.lib.new
file rename -force $build/stilbite_node_$corner.lib.new $build/stilbite_node_$corner.lib
