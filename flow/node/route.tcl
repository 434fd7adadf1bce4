# ==========================================================================
# route.tcl  Node global and detailed routing, repair and fill
# ==========================================================================

source [file join [file dirname [info script]] ../common/load.tcl]
source $root/flow/node/views.tcl
source $root/flow/node/geometry.tcl

set ::clock_tree_built 1
node_load_corners
read_db $build/cts.odb
load_constraints
set_propagated_clock [all_clocks]

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
set_thread_count $threads

# Signals stay on M2 to M7. M1 carries the cell pins and rails, and M8 and
# M9 carry the supply mesh only.
set_routing_layers -signal M2-M7 -clock M2-M7

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
# Any overflow stops the stage here, ahead of detailed routing.
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 1 -corner slow > $build/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $build/global_route_hold.rpt
puts [format "global route: slow wns %.1f ps, fast hold %.1f ps" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
write_db $build/global_route.odb

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
detailed_route -output_drc $build/route_drc.rpt -verbose 1
global_connect

# --------------------------------------------------------------------------
# Timing repair on extracted wires
# --------------------------------------------------------------------------
# The links between tiles, turns included, stay with the tiles' own link
# drivers and are not buffered. Setup is kept 10 ps clear, because
# sign-off read a prior port path 0.2 ps short with none (run n37). Hold
# is repaired in the next stage, once the clock is balanced on extracted
# wires: here the top's registers still arrive 40 to 90 ps after the tile
# registers, and the buffers that a repair at this point put on the links
# from tile 15 (3,346 in the three-unit node of release 2.1) kept 140 ps of
# hold slack once the top branch had moved.
repair_routed_timing -setup_margin 10 -skip_hold -extract_args [list -ext_model_file $::asap7_rcx_rules -exact]
global_connect

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
# Fill goes in after the last repair. Only the filler cells are used,
# because decap cells laid on routed rows can break spacing to the wires.
filler_placement [lsearch -all -inline $::asap7_fill_cells FILLER*]
global_connect
detailed_route -check_only -output_drc $build/route_drc_final.rpt
check_antennas -report_file $build/route_antenna.rpt

# --------------------------------------------------------------------------
# Routed database and reports
# --------------------------------------------------------------------------
write_db  $build/route.odb
write_def $build/route.def

extract_parasitics -ext_model_file $::asap7_rcx_rules
report_checks -path_delay max -group_path_count 10 -digits 1 -corner slow > $build/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $build/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_drv.rpt
set report [open $build/route.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-5s wns_ps      %.1f" $corner [worst_slack -max -corner $corner]]
  puts $report [format "%-5s tns_ps      %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $report [format "%-5s hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts $report [format "%-5s hold_tns_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}
close $report
report_design_area
