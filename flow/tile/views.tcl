# ============================================================================
# views.tcl  Tile Liberty timing view for one corner
# ============================================================================

source [file join [file dirname [info script]] ../common/load.tcl]

# One corner a session: with both loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the node.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
set ::timing_view 1
load_technology_corners [list $corner]
read_db $build/final.odb
load_constraints
read_spef $build/final.spef

write_timing_model -library_name stilbite_tile_$corner -cell_name stilbite_tile \
    $build/stilbite_tile_$corner.lib.new
file rename -force $build/stilbite_tile_$corner.lib.new $build/stilbite_tile_$corner.lib
