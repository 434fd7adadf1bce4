# ============================================================================
# floorplan.tcl  Tile outline, rows, taps, pins, grid and scan flops
# ============================================================================

source [file join [file dirname [info script]] ../common/load.tcl]
source $root/flow/common/scan.tcl

load_technology
read_verilog $::env(NETLIST)
link_design stilbite_tile
load_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is sized for the cells after scan swap, clock tree and repair at
# 58% utilization. Scan adds the area of SDFH over DFFHQN on every register,
# and the tree, repair and link drivers are allowed another 15%. Run r12
# measured 13.5% with the chains reordered by clock leaf, and the link
# drivers add 0.6%.
set utilization  0.58
set growth       0.15
set aspect       1.03
set row_height   0.270
set site_width   0.054
set margin       1.080

set cell_area 0.0
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [[ord::get_db] findMaster $twin]
        set scan_area [expr {$scan_area + [$twin_master getWidth] * [$twin_master getHeight] / 1e6 - $area}]
    }
}
# The node's outline follows from the tile's. The three-unit tile is made
# 1.06 wide (TILE_ASPECT), which brings its node from 1.171 to 1.20 : 1
# with the strip at 52% (design review, row 58).
if {[info exists ::env(TILE_ASPECT)]} { set aspect $::env(TILE_ASPECT) }

set core_area [expr {($cell_area + $scan_area) * (1 + $growth) / $utilization}]
set core_width  [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set rows        [expr {2 * int(ceil($core_area / $core_width / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::asap7_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::asap7_tracks
load_layers

set report [open $build/floorplan.rpt w]
puts $report [format "synthesized_area_um2  %.1f" $cell_area]
puts $report [format "scan_swap_area_um2    %.1f" $scan_area]
puts $report [format "core_area_um2         %.1f" [expr {$core_width * $core_height}]]
puts $report [format "core_um               %.3f %.3f" $core_width $core_height]
puts $report [format "die_um                %.3f %.3f" $die_width $die_height]
puts $report [format "aspect                %.3f" [expr {$die_width / $die_height}]]
puts $report [format "utilization_plan      %.3f" $utilization]
puts $report [format "growth_plan           %.3f" $growth]
puts $report [format "aspect_plan           %.3f" $aspect]
close $report

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Every cell must lie within 30 um of a tap; taps alternate between rows.
tapcell -distance 25 -tapcell_master $::asap7_tap_cell -endcap_master $::asap7_tap_cell

# ----------------------------------------------------------------------------
# Power grid and pins
# ----------------------------------------------------------------------------
source $root/flow/tile/pdn.tcl
source $root/flow/tile/pins.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
scan_swap scan_en
global_connect

write_db  $build/floorplan.odb
write_def $build/floorplan.def
