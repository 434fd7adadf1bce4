# ============================================================================
# route.tcl  Tile global and detailed routing with fill
# ============================================================================

source [file join [file dirname [info script]] ../common/load.tcl]
source $root/flow/tile/links.tcl

set ::clock_tree_built 1
load_technology_corners
read_db $build/cts.odb
load_constraints
tile_keep_link_drivers
load_layers
load_clock_wires

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# An overflow stops the stage here, before a detailed route is spent on it.
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing

set report [open $build/global_route.rpt w]
puts $report [format "wns_ps           %.1f" [worst_slack -max]]
puts $report [format "tns_ps           %.1f" [total_negative_slack -max]]
puts $report [format "hold_wns_ps      %.1f" [worst_slack -min]]
close $report

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Hold is left to the tree stage and to the repair on extracted wires. The
# global-route estimate read the link paths of the three-unit tile up to
# 20 ps shorter than placement did or extraction does, and its repair
# added 1,631 buffers that the routed tile did not need (run r27).
repair_design
repair_timing -setup
global_connect
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill goes in before the detailed route, so that the router sees the decap
# cells' metal and every row is filled.
filler_placement $::asap7_fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build/route_drc.rpt -droute_time_limit 2400 -verbose 1
set antennas [check_antennas -report_file $build/antenna.rpt]
puts "route: $antennas antenna violations"

write_db  $build/route.odb
write_def $build/route.def
