# ============================================================================
# abstract.tcl  Tile LEF abstract for the node floorplan
# ============================================================================

source [file join [file dirname [info script]] ../common/load.tcl]

load_technology
read_db $::env(TILE_DB)

# ----------------------------------------------------------------------------
# Pin check
# ----------------------------------------------------------------------------
# The node abuts tiles edge to edge, so a pin shape outside the die would
# overlap the neighbour.
set block [ord::get_db_block]
set die   [$block getDieArea]
set outside {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
                [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
                lappend outside [$bterm getName]
            }
        }
    }
}
if {[llength $outside]} {
    error "abstract: [llength $outside] pins lie outside the die, such as [lindex $outside 0]"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $build/stilbite_tile.lef.new
file rename -force $build/stilbite_tile.lef.new $build/stilbite_tile.lef
