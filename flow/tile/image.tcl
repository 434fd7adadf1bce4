# ============================================================================
# image.tcl  Picture of the tile from a DEF
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ../..]]
source $root/flow/common/asap7.tcl
set build $::env(BUILD_DIR)
set stage $::env(IMAGE_STAGE)

read_lef $::asap7_tech_lef
foreach lef $::asap7_cell_lefs { read_lef $lef }
read_def $build/$stage.def

# The grid would hide the cells and wires
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/$stage.png
