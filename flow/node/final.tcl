# ==========================================================================
# final.tcl  Final database, views and reports of the routed node
# ==========================================================================

source [file join [file dirname [info script]] ../common/load.tcl]
source $root/flow/node/views.tcl

set ::clock_tree_built 1
node_load_corners
read_db $build/eco.odb
load_constraints
set_propagated_clock [all_clocks]

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
set_thread_count $threads

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
detailed_route -check_only -output_drc $build/route_drc_final.rpt
write_db  $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list $::asap7_tap_cell {*}$::asap7_fill_cells] $build/final.v

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
# Extraction reaches the timer only with -for_timing. Without it a fresh
# session timed the clock nets as bare wires and read 36 ps less hold.
extract_parasitics -for_timing -ext_model_file $::asap7_rcx_rules
report_checks -path_delay max -group_path_count 10 -digits 1 -corner slow > $build/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $build/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_drv.rpt
set report [open $build/final.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-5s wns_ps      %.1f" $corner [worst_slack -max -corner $corner]]
  puts $report [format "%-5s tns_ps      %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $report [format "%-5s hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts $report [format "%-5s hold_tns_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}
close $report
report_design_area
