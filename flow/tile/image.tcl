# ============================================================================
# image.tcl  Picture of the placed tile
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ../..]]
source $root/flow/common/asap7.tcl
set build $::env(BUILD_DIR)

read_lef $::asap7_tech_lef
foreach lef $::asap7_cell_lefs { read_lef $lef }
read_def $build/place.def

# The grid would hide the cells
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/place.png
