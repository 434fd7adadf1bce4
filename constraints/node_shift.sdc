# ==========================================================================
# node_shift.sdc  Scan-shift constraints of stilbite_node
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# The tester drives both clock ports from one source while the chains
# shift, so the clocks are synchronous in this mode and the chains that
# pass through lockup latches between the domains are timed.
create_clock -name core_clk   -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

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

# The scan multiplexers select the chains while they shift.
set_case_analysis 1 [get_ports scan_en]
# test_mode takes the reset synchronizers out of the path.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the core reset inactive while the chains shift.
set_case_analysis 1 [get_ports core_rst_n]
# The fabric reset is held inactive as well.
set_case_analysis 1 [get_ports fabric_rst_n]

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

# Scan
# The tester gets half a shift cycle on each side of the node.
set_input_delay  {*}$core_outside -max 5000 [get_ports scan_in[*]]
set_input_delay  {*}$core_outside -min    0 [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 5000 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min    0 [get_ports scan_out[*]]

# Functional ports
# They are held by the tester during shift and only reach the functional
# inputs of scan flops, so they get the same half cycle.
set core_inputs  [get_ports {chain_in_valid chain_in_data[*] chain_in_sender_up chain_out_credit
                             chain_out_receiver_up prior_tvalid prior_tdata[*] prior_tlast}]
set core_outputs [get_ports {chain_in_credit chain_in_receiver_up chain_out_valid chain_out_data[*]
                             chain_out_sender_up prior_tready status_error}]
set_input_delay  {*}$core_outside -max 5000 $core_inputs
set_input_delay  {*}$core_outside -min    0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min    0 $core_outputs

set load_inputs [get_ports {load_tvalid load_tdata[*] load_tlast}]
set_input_delay  {*}$fabric_outside -max 5000 $load_inputs
set_input_delay  {*}$fabric_outside -min    0 $load_inputs
set_output_delay {*}$fabric_outside -max 5000 [get_ports load_tready]
set_output_delay {*}$fabric_outside -min    0 [get_ports load_tready]

# --------------------------------------------------------------------------
# Exceptions
# --------------------------------------------------------------------------

# The functional paths between the two clocks end on D pins, which the scan
# multiplexers deselect while the chains shift. The chains change clock
# only through lockup latches into SI pins, which keep their hold checks.
set core_data   [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "lib_pin_name == D"]
set fabric_data [get_pins -of_objects [all_registers -clock fabric_clk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks fabric_clk] -to $core_data
# The same holds for the functional paths into the fabric clock's flops.
set_false_path -hold -from [get_clocks core_clk] -to $fabric_data
