# ==========================================================================
# floorplan.tcl  Node outline, macros, taps, grid and pins
# ==========================================================================

source [file join [file dirname [info script]] ../common/load.tcl]
source $root/flow/common/scan.tcl
source $root/flow/node/scan.tcl

# --------------------------------------------------------------------------
# Views and netlist
# --------------------------------------------------------------------------
source $root/flow/node/views.tcl
node_load_views
read_verilog $::env(NETLIST)
link_design stilbite_node
load_constraints

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# The core stops two rows short of the die edge, so that no supply strap
# reaches the edge and the M9 straps are the only supply pins.
source $root/flow/node/geometry.tcl
set geometry [node_geometry]
set die_w [dict get $geometry die_w]
set die_h [dict get $geometry die_h]
set inset $node_core_inset

initialize_floorplan -site $::asap7_site \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $inset $inset [expr {$die_w - $inset}] [expr {$die_h - $inset}]]
source $::asap7_tracks
set_routing_layers -signal M2-M7 -clock M2-M7

# --------------------------------------------------------------------------
# Macros, taps, grid and pins
# --------------------------------------------------------------------------
source $root/flow/node/macros.tcl

# Rows that end 2 um short of every macro keep cells off the SRAM pins
tapcell -distance 25 -tapcell_master $::asap7_tap_cell -endcap_master $::asap7_tap_cell \
  -halo_width_x 2 -halo_width_y 2

source $root/flow/node/pdn.tcl
source $root/flow/node/pins.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/floorplan_grid_$net.rpt
}

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------
node_scan_swap scan_en
global_connect

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set report [open $build/floorplan.rpt w]
foreach key {tile_w tile_h sram_area strip_w array_x array_y array_w array_h die_w die_h} {
  puts $report [format "%-12s %10.3f" $key [dict get $geometry $key]]
}
puts $report [format "%-12s %10.3f" ratio [expr {$die_w / $die_h}]]
close $report

write_db  $build/floorplan.odb
write_def $build/floorplan.def
