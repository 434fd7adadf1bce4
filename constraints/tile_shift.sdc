# ============================================================================
# tile_shift.sdc  Tile scan shift mode at 100 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]

source [file join [file dirname [info script]] tile_common.tcl]

# ----------------------------------------------------------------------------
# Test enable
# ----------------------------------------------------------------------------
# Every register shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The links keep the functional minimum delays of each side, because the
# shift clock reaches the tiles through the same tree.
set_input_delay  {*}$outside -max 700 $link_inputs
set_input_delay  {*}$outside -min -10 $link_inputs
set_output_delay {*}$outside -max 700 $link_outputs
set_output_delay {*}$outside -min -40 $link_outputs
set_output_delay {*}$outside -min -10 $west_outputs
set_input_delay  {*}$outside -min -40 $east_inputs

set_input_delay {*}$outside -max 400 [get_ports {core_rst_n tile_user[*]}]
set_input_delay {*}$outside -min 0   [get_ports {core_rst_n tile_user[*]}]

# A chain runs through the four tiles of one array row. Each scan output
# leaves through a lockup latch that opens on the falling edge, so the
# half cycle from there to the next tile's capture edge is shared as 1 ns
# from the latch to the pin, 0.5 ns of wire in the node and 3.5 ns from the
# pin to the first scan flop.
set_input_delay  {*}$outside -max 6500 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]
