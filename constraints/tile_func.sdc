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
# Each tile owns 300 ps of the cycle from pin to entry register and from exit
# register to pin, uncertainty included, and the wire between facing tiles
# the remaining 400 ps, so the outside delay is 700 ps on both sides. The
# first split of 150 ps could not hold the 35 ps minimum delay at the fast
# corner and still meet setup at the slow one (runs r04 to r07).
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival core_clk]
set inside_max   300
set outside_max  [expr {$period - $inside_max}]

# Both sides must keep 35 ps of minimum delay inside the tile at the fast
# corner. With the 10 ps hold uncertainty, a minimum outside delay of -25 ps
# makes hold repair pad the pin-to-entry and exit-to-pin paths to that.
set inside_min   35
set outside_min  [expr {10 - $inside_min}]

set_input_delay  {*}$outside -max $outside_max $link_inputs
set_input_delay  {*}$outside -min $outside_min $link_inputs
set_output_delay {*}$outside -max $outside_max $link_outputs
set_output_delay {*}$outside -min $outside_min $link_outputs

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
