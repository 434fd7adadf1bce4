# ============================================================================
# pins.tcl  Tile pin placement by edge and bus order
# ============================================================================

proc bit_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
    return -1
}

# Ports that match each pattern in turn, buses by ascending bit
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lmap port [get_ports $pattern] { get_full_name $port }]
        if {![llength $found]} { error "pins: no port matches $pattern" }
        lappend names {*}[lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $found]
    }
    return $names
}

set block    [ord::get_db_block]
set die      [$block getDieArea]
set die_xmax [expr {[$die xMax] / 1000.0}]
set die_ymax [expr {[$die yMax] / 1000.0}]

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------
# Both edges use the same M4 track for the same place in the order, so that
# facing tiles and mirrored rows line up. At least three M4 tracks per pin
# leave two free for the router at the edge.
set west [ports_in_order {ring_in_valid ring_in_data[*] chain_in_valid chain_in_data[*] chain_in_stop}]
set east [ports_in_order {ring_out_valid ring_out_data[*] chain_out_valid chain_out_data[*] chain_out_stop}]
if {[llength $west] != [llength $east]} { error "pins: west and east edges differ in length" }

set m4_offset 0.012
set m4_pitch  0.048
# The pins spread over the edge as the cells spread over the core, in whole
# tracks, with 1.5 um clear of each corner
set corner_gap 1.5
set pin_pitch [expr {$m4_pitch * max(3, int(($die_ymax - 2 * $corner_gap) / ([llength $west] - 1) / $m4_pitch))}]
set span      [expr {([llength $west] - 1) * $pin_pitch}]
set first_y   [expr {$m4_offset + $m4_pitch * round((($die_ymax - $span) / 2 - $m4_offset) / $m4_pitch)}]
set side_pin  {0.240 0.024}

# place_pin takes the centre of the shape, so each pin is set back by half
# its length to lie wholly inside the die.
set west_x [expr {[lindex $side_pin 0] / 2}]
set east_x [expr {$die_xmax - [lindex $side_pin 0] / 2}]

foreach west_pin $west east_pin $east {
    set y [expr {$first_y + [lsearch -exact $west $west_pin] * $pin_pitch}]
    place_pin -pin_name $west_pin -layer M4 -location [list $west_x $y] -pin_size $side_pin
    place_pin -pin_name $east_pin -layer M4 -location [list $east_x $y] -pin_size $side_pin
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# The clock sits at the centre and the slow pins beside it, on M5 tracks
# that keep clear of the grid's M5 straps.
set m5_offset 0.012
set m5_pitch  0.048
set south_pin {0.024 0.240}
set strap_x   [pdn_strap_centres M5]

proc clear_of_straps {x straps} {
    foreach strap $straps {
        if {abs($x - $strap) < 0.25} { return 0 }
    }
    return 1
}

set centre [expr {$m5_offset + $m5_pitch * round(($die_xmax / 2 - $m5_offset) / $m5_pitch)}]
set slots {}
for {set step 0} {[llength $slots] < 40} {incr step} {
    foreach sign {1 -1} {
        set x [expr {$centre + $sign * $step * 4 * $m5_pitch}]
        if {[clear_of_straps $x $strap_x] && [lsearch -real $slots $x] < 0} { lappend slots $x }
    }
}

set south_y [expr {[lindex $south_pin 1] / 2}]
set south [ports_in_order {core_clk core_rst_n scan_en scan_in[*] scan_out[*] tile_user[*]}]
foreach name $south x [lrange $slots 0 [llength $south]-1] {
    place_pin -pin_name $name -layer M5 -location [list $x $south_y] -pin_size $south_pin
}
