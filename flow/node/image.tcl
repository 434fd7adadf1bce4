# ==========================================================================
# image.tcl  Picture of the node floorplan
# ==========================================================================

set root [file normalize [file join [file dirname [info script]] ../..]]
source $root/flow/common/asap7.tcl
set build $::env(BUILD_DIR)
set tile_lef [expr {[info exists ::env(TILE_LEF)] ? $::env(TILE_LEF) : "$root/build/tile/stilbite_tile.lef"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]

read_lef $::asap7_tech_lef
foreach lef $::asap7_cell_lefs {
  read_lef $lef
}
read_lef $::asap7_dir/lef/fakeram_256x128.lef
read_lef $::asap7_dir/lef/fakeram_256x64.lef
read_lef $tile_lef
read_def $build/$stage.def

# The mesh would hide the array and the strip
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -width 1400 {*}$hidden $build/$stage.png

# The top's cells are too small to see at the node's scale, so the strip
# and the west gap are drawn apart.
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 80 [expr {double([$die yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]] \
  -width 700 {*}$hidden $build/${stage}_strip.png
