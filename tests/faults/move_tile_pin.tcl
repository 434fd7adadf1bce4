# ============================================================================
# move_tile_pin.tcl  Tile chain output pin placed on the west edge
# ============================================================================

source [file join [file dirname [info script]] ../../flow/common/load.tcl]

load_technology
read_db $build/place.odb

set block [ord::get_db_block]
set die   [$block getDieArea]

# Same layer and size, mirrored onto the west edge
set bpin   [lindex [[$block findBTerm chain_out_valid] getBPins] 0]
set shape  [lindex [$bpin getBoxes] 0]
set layer  [[$shape getTechLayer] getName]
set width  [expr {[$shape xMax] - [$shape xMin]}]
set height [expr {[$shape yMax] - [$shape yMin]}]
set y      [expr {([$shape yMin] + [$shape yMax]) / 2}]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
    [$die xMin] [expr {$y - $height / 2}] [expr {[$die xMin] + $width}] [expr {$y + $height / 2}]

puts "chain_out_valid moved to the west edge on $layer at y [expr {$y / 1000.0}] um"
write_db $build/place.odb
