# ==========================================================================
# cts.tcl  Node clock trees, top branch delay and timing repair
# ==========================================================================

source [file join [file dirname [info script]] ../common/load.tcl]
source $root/flow/node/views.tcl
source $root/flow/node/geometry.tcl
source $root/flow/node/clock.tcl
source $root/flow/common/scan.tcl
source $root/flow/node/scan.tcl

node_load_corners
read_db $build/place.odb
load_constraints
set_routing_layers -signal M2-M7 -clock M2-M7

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
set_thread_count $threads

# --------------------------------------------------------------------------
# SRAM and tile clock pins
# --------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, far
# ahead of the top's flops, so their clock pins stay off the tree until
# the register tree exists. The tile pins get the H-tree instead.
set sram_clocks {}
foreach sram [node_srams] {
  set pin [$sram findITerm clk]
  lappend sram_clocks [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
set clock_port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
set tile_clocks {}
foreach tile [node_tiles] {
  set pin [$tile findITerm core_clk]
  lappend tile_clocks $pin
  $pin disconnect
}

# --------------------------------------------------------------------------
# Register trees
# --------------------------------------------------------------------------
# Built over whole clocks, so that the branches behind the clock gates are
# balanced against the free ones.
# Left to the libraries' pace of 37.5 ps at the registers, the builder gave
# the three-unit top 457 leaves, 10 to 12 levels and 480 ps of latency
# (two units: 307 leaves, 8 levels, 360 ps), whose spread of 89 ps at SS
# alone took up most of the node's 100 ps (run n27). The leaves aim at
# 48 ps, four fifths of the 60 ps that register clock pins may see, so that
# they take more registers and the tree stays shallow.
set max_skew 20
set max_slew 48
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew $max_skew -max_slew $max_slew -apply_ndr none

# Chains follow the leaves of the register trees
scan_reorder_by_leaf $node_scan_sync_first

# --------------------------------------------------------------------------
# Tile tree
# --------------------------------------------------------------------------
# The H-tree takes the tile pins, and the register tree moves behind the
# top branch buffer.
foreach pin $tile_clocks {
  $pin connect $clock_port_net
}
source $root/flow/node/htree.tcl

# --------------------------------------------------------------------------
# Top branch delay
# --------------------------------------------------------------------------
# The top's registers and SRAMs must see the clock at the mean arrival at
# the tile registers, which is the arrival at the tile pins plus the
# tile's own tree.
set tile_latency [node_tile_latency]
node_delay_top_branch $tile_latency
node_hang_srams $sram_clocks
global_connect
detailed_placement
node_level_srams
detailed_placement
estimate_parasitics -placement
node_clock_report $build/cts_clock.rpt $tile_latency

# --------------------------------------------------------------------------
# Electrical repair on the built tree
# --------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
global_connect
detailed_placement

# --------------------------------------------------------------------------
# Balance on routed clock wires
# --------------------------------------------------------------------------
# Routing lays the long H-tree wires on upper layers and the register tree
# on lower ones, and the placement estimate misses both by over 100 ps.
# The H-tree and the top branch are therefore balanced again on a first
# global route.
global_route -allow_congestion
set node_parasitics -global_routing
node_clock_report $build/cts_clock_first_route.rpt $tile_latency

node_trim_htree
node_level_gates
node_delay_top_branch $tile_latency
node_level_srams 1

# Sign-off holds the registers on port paths within 50 ps of the mean.
read_sdc $sdc
set_propagated_clock [all_clocks]
node_level_port_registers 35.0
node_level_early_registers 30.0
node_estimate
node_clock_report $build/cts_clock_routed.rpt $tile_latency

# --------------------------------------------------------------------------
# Timing repair on routed clock wires
# --------------------------------------------------------------------------
# The reference registers of the port budgets moved with the top branch.
read_sdc $sdc
set_propagated_clock [all_clocks]
node_estimate

global_route -start_incremental
repair_timing -setup -skip_pin_swap
report_checks -path_delay min -corner fast -group_path_count 5000 -format end > $build/cts_hold_before.rpt
# The tree's global routes read the top's registers up to 20 ps later than
# the extracted layout does at the fast corner (release 2.1, runs n34s and
# n35s), and a repair to 5 ps here left the paths from tile 15 and the
# ports with 36 to 110 ps of hold slack at sign-off. Hold is therefore
# repaired here only to 20 ps short, and exactly on extracted wires after
# detailed routing.
with_hold_cells { repair_timing -hold -hold_margin -20 -max_buffer_percent 100 }
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
node_estimate

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
node_clock_report $build/cts_clock_final.rpt $tile_latency
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 -corner slow > $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $build/cts_hold.rpt
set report [open $build/cts.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-5s wns_ps      %.1f" $corner [worst_slack -max -corner $corner]]
  puts $report [format "%-5s tns_ps      %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $report [format "%-5s hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
close $report
report_design_area

write_db  $build/cts.odb
write_def $build/cts.def
