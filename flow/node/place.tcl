# ==========================================================================
# place.tcl  Node placement, scan chains and repair of the top's cells
# ==========================================================================

source [file join [file dirname [info script]] ../common/load.tcl]
source $root/flow/common/scan.tcl
source $root/flow/node/views.tcl
source $root/flow/node/geometry.tcl
source $root/flow/node/scan.tcl

# The database holds the technology and every abstract already
node_load_views 0
read_db $build/floorplan.odb
load_constraints
set_routing_layers -signal M2-M7 -clock M2-M7

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
set_thread_count $threads

# --------------------------------------------------------------------------
# Links between tiles
# --------------------------------------------------------------------------
# The ring and chain links run from tile to tile across a channel or up a
# turn in the gap or the east margin, where there are no rows. The tile's
# own port buffers drive them, so repair leaves them alone, and no buffer
# of theirs lands in the strip or a channel. The scan links run 120 um
# along the south edges from a weak latch and stay with repair.
set links 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2} {
    continue
  }
  set between_tiles 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock] || [string match scan_* [[$iterm getMTerm] getName]]} {
      set between_tiles 0
      break
    }
  }
  if {$between_tiles} {
    $net setDoNotTouch 1
    incr links
  }
}
puts "place: $links links between tiles left to the tiles' drivers"

# --------------------------------------------------------------------------
# First placement and scan chains
# --------------------------------------------------------------------------
# Every port that switches gets its own buffer next to the pin
buffer_ports -inputs -outputs

# The top's cells fill about an eighth of the free rows, so the density
# target only keeps them from spreading into the channels.
set density 0.60
global_placement -density $density -skip_routability
node_scan_stitch
global_connect

# --------------------------------------------------------------------------
# Timing-driven placement
# --------------------------------------------------------------------------
global_placement -timing_driven -incremental -density $density
estimate_parasitics -placement
write_db  $build/global_place.odb
write_def $build/global_place.def

check_setup -verbose > $build/global_place_check_setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/global_place_setup.rpt
puts [format "global placement: wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]

# --------------------------------------------------------------------------
# Electrical repair, timing repair and legal placement
# --------------------------------------------------------------------------
repair_design
repair_timing -setup
global_connect
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_drv.rpt
set report [open $build/place.rpt w]
puts $report [format "wns_ps           %.1f" [worst_slack -max]]
puts $report [format "tns_ps           %.1f" [total_negative_slack -max]]
puts $report [format "hold_wns_ps      %.1f" [worst_slack -min]]
close $report
report_design_area

write_db  $build/place.odb
write_def $build/place.def
write_verilog -remove_cells [list $::asap7_tap_cell] $build/place.v
