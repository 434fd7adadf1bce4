# ==========================================================================
# node_func.sdc  Functional-mode constraints of stilbite_node
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk   -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The SRAM models have a typical view only, so their own delays get twice
# the margin of the characterized cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan is off in functional mode, so the scan multiplexers pass data.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in the path outside test mode.
set_case_analysis 0 [get_ports test_mode]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Chain in and chain out
set chain_inputs  [get_ports {chain_in_valid chain_in_data[*] chain_in_sender_up chain_out_credit chain_out_receiver_up}]
set chain_outputs [get_ports {chain_in_credit chain_in_receiver_up chain_out_valid chain_out_data[*] chain_out_sender_up}]
set_input_delay  {*}$core_outside -max 400 $chain_inputs
set_input_delay  {*}$core_outside -min   0 $chain_inputs
set_output_delay {*}$core_outside -max 400 $chain_outputs
set_output_delay {*}$core_outside -min   0 $chain_outputs

# Priors
set prior_inputs  [get_ports {prior_tvalid prior_tdata[*] prior_tlast}]
set prior_outputs [get_ports prior_tready]
set_input_delay  {*}$core_outside -max 550 $prior_inputs
set_input_delay  {*}$core_outside -min   0 $prior_inputs
set_output_delay {*}$core_outside -max 550 $prior_outputs
set_output_delay {*}$core_outside -min   0 $prior_outputs

# Load
set load_inputs  [get_ports {load_tvalid load_tdata[*] load_tlast}]
set load_outputs [get_ports load_tready]
set_input_delay  {*}$fabric_outside -max 800 $load_inputs
set_input_delay  {*}$fabric_outside -min   0 $load_inputs
set_output_delay {*}$fabric_outside -max 800 $load_outputs
set_output_delay {*}$fabric_outside -min   0 $load_outputs

# Status
# status_error is a sticky flag that the chip controller polls, so it gets
# half a core cycle outside the node.
set_output_delay {*}$core_outside -max 500 [get_ports status_error]
set_output_delay {*}$core_outside -min   0 [get_ports status_error]

# Test
# The scan ports carry data only in shift mode. Half a core cycle keeps
# the paths through the scan multiplexers short in this mode as well.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$core_outside -max 500 $test_inputs
set_input_delay  {*}$core_outside -min   0 $test_inputs
set_output_delay {*}$core_outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min   0 [get_ports scan_out[*]]

# Resets
# Both resets are asynchronous and bounded by the set_max_delay below. They
# count from the clock edge, not from a reference register, because the
# top's registers run as late as the tile registers and a reference
# latency would eat most of the bound.
set_input_delay -clock core_clk   0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]

# --------------------------------------------------------------------------
# Exceptions
# --------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through a
# synchronizer in each domain, so their paths keep a bound of one core
# cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# The release time is random to the clocks, so no hold check applies.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# core_clk and fabric_clk are asynchronous. The load FIFO pointers cross in
# Gray code and the reset levels through synchronizers, so each crossing
# keeps a bound of one core cycle, which also limits the skew between the
# pointer bits.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The same bound from the fabric side into the core domain.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Each node chain enters the first tile of its row straight from its
# port. Inside the tile the scan input reaches only SI pins, which scan_en
# deselects in this mode, but the tile's timing view serves both modes and
# keeps the arc. The tile's equivalence proof, with scan_en held at 0 and
# scan_in unread in its RTL, shows that no tile register depends on
# scan_in here. The shift constraints time these paths at the test clock,
# and the hold check stays.
set_false_path -setup -from [get_ports scan_in[*]]
# The last tile of each row reaches the first scan flop of its band from
# a lockup latch up to 500 um away. That flop's SI pin is deselected in
# this mode as well, and the node's equivalence proof with scan_en held at
# 0 covers it. A band that starts with fabric flops keeps the bound of the
# crossing below.
set_false_path -setup -through [get_pins {u_tile_03/scan_out* u_tile_07/scan_out* u_tile_11/scan_out* u_tile_15/scan_out*}] -to [get_clocks core_clk]
# A word is read across only once its synchronized pointer or level has
# settled, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Nor in the other direction, for the same reason.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
