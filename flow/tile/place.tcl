# ============================================================================
# place.tcl  Tile placement with scan stitching
# ============================================================================

source [file join [file dirname [info script]] ../common/load.tcl]
source $root/flow/common/scan.tcl
source $root/flow/tile/links.tcl

load_technology
read_db $build/floorplan.odb
load_constraints
load_layers

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# Every port that switches gets its own buffer, which placement keeps
# next to the pin.
buffer_ports -inputs -outputs

tile_size_link_drivers

# ----------------------------------------------------------------------------
# Link buffers at their pins
# ----------------------------------------------------------------------------
# A port buffer sits on a two-pin path from its pin to its register, where
# the wire is equally long anywhere along the line, so global placement left
# buffers up to 100 um inside the tile. The next tile then drove that wire
# as part of its link. Each ring and chain buffer is therefore put beside
# its pin and held there through global placement.
set edge_gap 0.5
set core [[ord::get_db_block] getCoreArea]
set pin_buffers {}
foreach {bterm buffer} [tile_link_port_buffers] {
    set pin  [$bterm getBBox]
    set size [$buffer getMaster]
    set y [expr {([$pin yMin] + [$pin yMax] - [$size getHeight]) / 2}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$size getHeight]))}]
    if {[$pin xMax] <= [$core xMin]} {
        set x [expr {[$core xMin] + round($edge_gap * 1000)}]
    } else {
        set x [expr {[$core xMax] - round($edge_gap * 1000) - [$size getWidth]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    lappend pin_buffers $buffer
}
puts "links: [llength $pin_buffers] link buffers placed at their pins"

# The target density is the cells' share of the core, so that placement
# spreads them over the whole core and leaves no band or corner empty. The
# tree, repair and hold padding later fill the core to its utilization.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set core_box [[ord::get_db_block] getCoreArea]
set density [expr {ceil(100 * $cell_area / double([$core_box dx]) / [$core_box dy]) / 100 + 0.01}]
puts [format "place: cells cover %.1f%% of the core, target density %.2f" [expr {100 * $cell_area / double([$core_box dx]) / [$core_box dy]}] $density]

global_placement -density $density -skip_routability
scan_stitch 4 {scan_in[%d]} {scan_out[%d]}

# The scan outputs came from tie cells when the ports were buffered, and the
# lockup latches now drive them directly.
foreach port [get_ports {scan_out[*]}] {
    set name [get_full_name $port]
    insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name scan_output -net_name scan_output
}
global_connect

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -incremental -density $density
estimate_parasitics -placement
write_db  $build/global_place.odb
write_def $build/global_place.def

# Unconstrained ends and inputs, once the chains exist
check_setup -verbose > $build/global_place_check_setup.rpt

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------
# The link buffers are legalized with the rest, a row or two from where
# they were put.
foreach buffer $pin_buffers { $buffer setPlacementStatus PLACED }
repair_design
repair_timing -setup
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/place_hold.rpt
set report [open $build/place.rpt w]
puts $report [format "wns_ps           %.1f" [worst_slack -max]]
puts $report [format "tns_ps           %.1f" [total_negative_slack -max]]
puts $report [format "hold_wns_ps      %.1f" [worst_slack -min]]
close $report
report_design_area

write_db  $build/place.odb
write_def $build/place.def
write_verilog -remove_cells [list $::asap7_tap_cell] $build/place.v
