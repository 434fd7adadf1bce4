# ============================================================================
# cts.tcl  Tile clock tree, spare cells and timing repair
# ============================================================================

source [file join [file dirname [info script]] ../common/load.tcl]
source $root/flow/tile/links.tcl
source $root/flow/common/scan.tcl

load_technology_corners
read_db $build/place.odb
load_constraints
tile_keep_link_drivers
load_layers
load_clock_wires

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A cluster of gates and one flop on a 3 x 3 grid over the core, for later
# metal-only changes. Every input is tied low. The gates are dont_touch so
# that repair keeps them. The flops stay free, because a dont_touch flop
# stops the tree builder.
set spare_gates {
    NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
    BUFx2_ASAP7_75t_R
}
set spare_flop DFFHQNx1_ASAP7_75t_R
set spare_grid 3

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set spares {}
for {set column 0} {$column < $spare_grid} {incr column} {
    for {set row 0} {$row < $spare_grid} {incr row} {
        set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $spare_grid}]
        set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $spare_grid}]
        set prefix spare_${column}_${row}
        set tie [odb::dbInst_create $block [$db findMaster [lindex $::asap7_tie_low 0]] ${prefix}_tie]
        set low [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm [lindex $::asap7_tie_low 1]] connect $low
        set members [list $tie]
        set index 0
        foreach master_name [concat $spare_gates $spare_flop] {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            lappend members $inst
            incr index
        }
        foreach inst $members {
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            $inst setPlacementStatus PLACED
        }
        lappend spares {*}$members
    }
}
global_connect
detailed_placement
foreach inst $spares {
    if {[[$inst getMaster] getName] ne $spare_flop} { set_dont_touch [get_cells [$inst getName]] }
}
puts "spares: [llength $spares] cells in [expr {$spare_grid * $spare_grid}] clusters"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tile skew limit is 20 ps. The builder's limit also holds a reserve
# for routing. Register clock pins must stay under 60 ps of slew at the
# typical corner, and the tree is built against that at the slow one.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 15 -max_sink_slew 60 -apply_ndr none

set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

report_clock_skew -digits 1 > $build/cts_skew_built.rpt

# Chains follow the leaves of the tree
scan_reorder_by_leaf
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold repair put its buffers between the port buffers and the output pins,
# where a BUFx2 drives the pin load at 60 ps at the slow corner. The nets at
# the output pins are kept, so that padding goes ahead of the port buffer.
set_dont_touch [get_nets -of_objects [all_outputs]]

# Hold is repaired at the fast corner with a margin, because flat timing of
# the node reads hold inside a tile some picoseconds worse than alone.
set hold_margin 5

repair_design
repair_timing -setup
with_hold_cells { tile_repair_hold -hold_margin $hold_margin }
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $build/cts_hold.rpt
report_clock_skew -digits 1 > $build/cts_skew.rpt

set worst_clock_slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst_clock_slew} { set worst_clock_slew $slew }
}

set report [open $build/cts.rpt w]
puts $report [format "wns_ps           %.1f" [worst_slack -max]]
puts $report [format "tns_ps           %.1f" [total_negative_slack -max]]
puts $report [format "hold_wns_ps      %.1f" [worst_slack -min]]
puts $report [format "clock_slew_ps    %.1f" $worst_clock_slew]
close $report
report_design_area

write_db  $build/cts.odb
write_def $build/cts.def
