# ==========================================================================
# place.tcl  Node placement of the top's cells
# ==========================================================================

source [file join [file dirname [info script]] ../common/load.tcl]
source $root/flow/node/views.tcl
source $root/flow/node/geometry.tcl

# The database holds the technology and every abstract already
node_load_views 0
read_db $build/floorplan.odb
load_constraints
set_routing_layers -signal M2-M7 -clock M2-M7

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
# The top's cells fill about an eighth of the free rows, so the density
# target only keeps them from spreading into the channels.
global_placement -timing_driven -density 0.60
estimate_parasitics -placement
check_setup -verbose > $build/global_place_check_setup.rpt
write_def $build/global_place.def

# --------------------------------------------------------------------------
# Electrical repair and legal placement
# --------------------------------------------------------------------------
repair_design
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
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
