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
# and the tree, repair, hold padding and link drivers add the growth that
# the last routed tile of this configuration measured (AREA_FIGURES).
source $::env(AREA_FIGURES)
set utilization  0.58
set growth       $tile_growth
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
set core_area [expr {($cell_area + $scan_area) * (1 + $growth) / $utilization}]

proc tile_outline {core_area aspect} {
    global site_width row_height margin
    set core_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
    set rows       [expr {2 * int(ceil($core_area / $core_width / $row_height / 2))}]
    list $core_width [expr {$rows * $row_height}]
}

# The node's outline follows from the tile's, with four tiles and three
# channels each way, the strip west of the array at its utilization, and
# the margins. The tile takes the aspect, in steps of 0.005, that brings
# the node nearest 1.2 : 1 (design review, row 58).
source $root/flow/node/geometry.tcl
set sram_area [node_sram_lef_area]
set aspect    1.0
set best      1e9
for {set step 0} {$step <= 60} {incr step} {
    set trial [expr {0.95 + 0.005 * $step}]
    lassign [tile_outline $core_area $trial] trial_width trial_height
    set array_w [expr {4 * ($trial_width + 2 * $margin) + 3 * $node_channel}]
    set array_h [expr {4 * ($trial_height + 2 * $margin) + 3 * $node_channel}]
    set node_h  [expr {ceil(($array_h + 2 * $node_edge_margin) / $row_height - 1e-6) * $row_height}]
    set strip_w [expr {ceil(($sram_area + $node_logic_area) / ($node_strip_util * $node_h) / $site_width - 1e-6) * $site_width}]
    set node_w  [expr {ceil(($strip_w + $node_west_gap + $array_w + $node_east_margin) / $site_width - 1e-6) * $site_width}]
    set error   [expr {abs($node_w / $node_h - $node_ratio)}]
    if {$error < $best} {
        set best   $error
        set aspect $trial
    }
}

lassign [tile_outline $core_area $aspect] core_width core_height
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
