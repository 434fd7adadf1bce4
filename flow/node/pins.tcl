# ==========================================================================
# pins.tcl  West-edge port order and placement of the node
# ==========================================================================

source [file join [file dirname [info script]] geometry.tcl]

# West-edge order from south to north
# Each entry is a port name or a bus pattern, placed bit 0 first.
set node_pin_order {
  chain_in_valid chain_in_data[*] chain_in_credit chain_in_sender_up chain_in_receiver_up
  fabric_clk fabric_rst_n
  load_tvalid load_tready load_tdata[*] load_tlast
  core_clk core_rst_n
  prior_tvalid prior_tready prior_tdata[*] prior_tlast
  scan_en test_mode scan_in[*] scan_out[*] status_error
  chain_out_valid chain_out_data[*] chain_out_credit chain_out_sender_up chain_out_receiver_up
}

set pin_layer      M6
set pin_length     0.500
set pin_end_margin 5.000
set block [ord::get_db_block]

# Ordered port list
proc node_bit {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set ordered {}
foreach pattern $node_pin_order {
  set members [lsearch -all -inline -glob $signal_ports [string map {[ \\[ ] \\]} $pattern]]
  if {![llength $members]} {
    error "no port matches $pattern"
  }
  lappend ordered {*}[lsort -command {apply {{a b} {expr {[node_bit $a] - [node_bit $b]}}}} $members]
}
set unplaced {}
foreach port $signal_ports {
  if {$port ni $ordered} {
    lappend unplaced $port
  }
}
if {[llength $unplaced]} {
  error "ports without a place in the west-edge order: $unplaced"
}

# Free tracks
# Supply straps of the pin layer reach the west edge, so a track is free
# only where a pin keeps two pitches from every strap.
set layer [[ord::get_db_tech] findLayer $pin_layer]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
set reach [node_dbu [expr {$pin_length + 1.0}]]
set clearance [expr {2 * $step}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire xMin] < $reach} {
        lappend straps [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
      }
    }
  }
}
set low [node_dbu $pin_end_margin]
set high [expr {[[$block getDieArea] yMax] - [node_dbu $pin_end_margin]}]
set free {}
for {set track 0} {$track < $count} {incr track} {
  set y [expr {$origin + $track * $step}]
  if {$y < $low || $y > $high} {
    continue
  }
  set blocked 0
  foreach strap $straps {
    if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free $y
  }
}
if {[llength $free] < [llength $ordered]} {
  error "[llength $ordered] ports but only [llength $free] free $pin_layer tracks on the west edge"
}

# Placement
# Ports are spread evenly over the free tracks, so each interface lands in
# its own stretch of the edge and keeps the spine's order.
set ports [llength $ordered]
set last [expr {[llength $free] - 1}]
set width [node_um [$layer getWidth]]
for {set index 0} {$index < $ports} {incr index} {
  set y [lindex $free [expr {round(double($index) * $last / ($ports - 1))}]]
  place_pin -pin_name [lindex $ordered $index] -layer $pin_layer \
    -location [list [expr {$pin_length / 2}] [node_um $y]] -pin_size [list $pin_length $width] -force_to_die_boundary
}
puts [format "placed %d ports on %d free %s tracks, mean pitch %.3f um" \
  $ports [llength $free] $pin_layer [expr {[node_um [expr {[lindex $free end] - [lindex $free 0]}]] / ($ports - 1)}]]
