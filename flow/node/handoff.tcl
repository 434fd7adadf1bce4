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
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# The chip's own drivers take the place of the constraint's driving cell,
# which would otherwise enter every arc of the view.
set_input_transition 0 [all_inputs]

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
