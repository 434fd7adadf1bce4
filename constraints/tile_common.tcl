# ============================================================================
# tile_common.tcl  Tile drivers, loads and derates for both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set west_inputs   [get_ports {ring_in_valid ring_in_data[*] chain_in_valid chain_in_data[*]}]
set west_outputs  [get_ports {chain_in_stop}]
set east_inputs   [get_ports {chain_out_stop}]
set east_outputs  [get_ports {ring_out_valid ring_out_data[*] chain_out_valid chain_out_data[*]}]
set link_inputs   [concat $west_inputs $east_inputs]
set link_outputs  [concat $west_outputs $east_outputs]
set clock_port    [get_ports core_clk]
set other_inputs  [get_ports {core_rst_n scan_en scan_in[*] tile_user[*]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Every port faces a neighbour tile or the top's logic a few um away. The
# timing views are written without the driver, because the model would
# otherwise count it into every arc and the node adds its own.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3.0 [all_outputs]

# ----------------------------------------------------------------------------
# Uncertainty and derates
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
