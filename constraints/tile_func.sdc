# ============================================================================
# tile_func.sdc  Tile functional mode at 1.0 GHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 1000
create_clock -name core_clk -period $period [get_ports core_clk]

source [file join [file dirname [info script]] tile_common.tcl]

# ----------------------------------------------------------------------------
# Test enable
# ----------------------------------------------------------------------------
# Sign-off holds scan_en low in this mode. The flow leaves it free, so that
# shift paths through the scan inputs also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Ring and chain links
# ----------------------------------------------------------------------------
# A link gives 700 ps of the cycle to the two tiles, 350 ps each, and
# 300 ps to the wire between them, which needs under 100 ps even on a turn
# of 160 um with the tile's link driver. Both port registers see the derate
# of the tile's whole tree against the mean arrival, about 45 ps at the
# slow corner, and their hold padding costs about twice its fast-corner
# delay there, so the even split of 300 ps left both sides within 1 ps of
# setup (run r19). Of the 70 ps of minimum delay that the two tiles owe a
# link at the fast corner, the exit side takes 50 ps and the entry side
# 20 ps (runs r13 to r18). The first split of 150 ps inside each tile
# could not hold the minimum delay at all (runs r04 to r07). The split was
# derived again on the tree of run r29, with the ring and chain registers
# behind their clock gates. Unpadded, every entry path misses its 20 ps at
# the fast corner by 3 to 43 ps (median 32, 28 with three units), and most
# exit paths miss their 50 ps by up to 15 ps (median 7 and 10), so both
# sides pad and another split would only move padding between them.
source /opt/signoff/sdc.tcl
set outside        [at_mean_arrival core_clk]
set entry_max      350
set exit_max       350
set entry_min      20
set exit_min       50

# The outside minimum counts the 10 ps hold uncertainty in
set_input_delay  {*}$outside -max [expr {$period - $entry_max}] $link_inputs
set_input_delay  {*}$outside -min [expr {10 - $entry_min}]      $link_inputs
set_output_delay {*}$outside -max [expr {$period - $exit_max}]  $link_outputs
set_output_delay {*}$outside -min [expr {10 - $exit_min}]       $link_outputs

# chain_in_valid enters the chain entry clock gate, whose clock runs ahead
# of the mean because the gate drives about 500 registers: 130 ps at the
# slow corner in run r29, and 220 ps once placement spread the registers
# over the whole core (runs r41 and r42), where the path missed the gate's
# check by 13 ps even with the SLVT gate. chain_out_valid leaves its exit
# register through one inverter and the link driver, with 63 ps to spare of
# its 350 ps (run r42). The valid link therefore splits its 700 ps as 390 ps at
# chain_in_valid and 310 ps at chain_out_valid, and keeps the minimum
# delays of the other links.
set valid_entry_max 390
set valid_exit_max  310
set_input_delay  {*}$outside -max [expr {$period - $valid_entry_max}] [get_ports chain_in_valid]
set_output_delay {*}$outside -max [expr {$period - $valid_exit_max}]  [get_ports chain_out_valid]
#
# The stop signal leaves a register through its link driver, but enters the
# exit clock gate, whose clock runs about 180 ps ahead of the mean because
# the gate drives the whole row of exit registers. Its 600 ps of tile time
# is therefore split between chain_in_stop and chain_out_stop, and the
# entry side, which has the time, takes 50 ps of the minimum delay. The
# exit side could not be padded at first, because its register drives the
# link driver through one inverter (run r17). The split was 200 and 400 ps
# until hold padding on the spread-out three-unit tile left chain_in_stop
# 1.6 ps of setup slack, against 56 ps at chain_out_stop (run r43), and is
# 230 and 370 ps since.
set stop_exit_max  230
set stop_entry_max 370
set stop_exit_min  20
set stop_entry_min 50
set_output_delay {*}$outside -max [expr {$period - $stop_exit_max}]  $west_outputs
set_output_delay {*}$outside -min [expr {10 - $stop_exit_min}]       $west_outputs
set_input_delay  {*}$outside -max [expr {$period - $stop_entry_max}] $east_inputs
set_input_delay  {*}$outside -min [expr {10 - $stop_entry_min}]      $east_inputs

# ----------------------------------------------------------------------------
# Reset, test and position inputs
# ----------------------------------------------------------------------------
# The reset leaves a register of the top's tree next to the tile, and gets
# 600 ps inside for its own buffer tree.
set_input_delay {*}$outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0   [get_ports core_rst_n]

# tile_user is tied at the top, and scan_en reaches every register, so both
# get most of the cycle inside.
set_input_delay {*}$outside -max 100 [get_ports {tile_user[*] scan_en}]
set_input_delay {*}$outside -min 0   [get_ports {tile_user[*] scan_en}]

# The scan ports chain the tiles of one row and move only at the shift rate
# in operation. A scan output leaves through a lockup latch, which opens
# half a cycle after the edge.
set_input_delay  {*}$outside -max 300 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
