# ==========================================================================
# eco.tcl  Clock balance on the routed node with incremental routing
# ==========================================================================

source [file join [file dirname [info script]] ../common/load.tcl]
source $root/flow/node/views.tcl
source $root/flow/node/geometry.tcl
source $root/flow/node/clock.tcl

set ::clock_tree_built 1
node_load_corners
read_db $build/route.odb
load_constraints
set_propagated_clock [all_clocks]

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
set_thread_count $threads
set block [ord::get_db_block]

# The clock stage balances on global routes, which read the H-tree up to
# 70 ps and the top's tree up to 50 ps slower than the extracted layout,
# and not by the same amount on every trunk (run n11). This stage measures
# the routed node on extracted wires and balances it again: the H-tree
# leaves are sized so that the tile pins meet their mean, the fine cells of
# the top branch set the top's registers to the tile registers, and an SRAM
# or register more than 20 ps ahead of the mean gets delay cells of its
# own. A change of size is judged by the placement estimate of its effect.
set rounds 2
set limit  20.0
set tile_latency [node_tile_latency slow]

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc leaf_sizes {target} {
  set block [ord::get_db_block]
  set extracted {}
  set leaves [lmap inst [$block getInsts] {
    if {![string match u_clk_leaf_* [$inst getName]]} continue
    set inst
  }]
  foreach leaf $leaves { dict set extracted [$leaf getName] [node_leaf_mean $leaf slow] }
  estimate_parasitics -placement
  set sizes {}
  foreach leaf $leaves {
    set current [[$leaf getMaster] getName]
    set base [node_leaf_mean $leaf slow]
    set best $current
    set best_miss [expr {abs([dict get $extracted [$leaf getName]] - $target)}]
    foreach cell $::node_trim_cells {
      if {$cell eq $current} continue
      node_swap $leaf $cell
      set predicted [expr {[dict get $extracted [$leaf getName]] + [node_leaf_mean $leaf slow] - $base}]
      if {abs($predicted - $target) < $best_miss - 2.0} {
        set best $cell
        set best_miss [expr {abs($predicted - $target)}]
      }
      node_swap $leaf $current
    }
    if {$best ne $current} {
      lappend sizes $leaf $best
      puts [format "eco: %s at %.1f ps, %s for %s" [$leaf getName] [dict get $extracted [$leaf getName]] $best $current]
    }
  }
  return $sizes
}

# The skew rounds balance on sign-off's extraction, made by the open tool
# from the round's DEF (extract.tcl)
proc signoff_extraction {} {
  write_def $::build/eco_skew.def
  exec env TILE_LEF=$::tile_lef EXTRACT_DEF=$::build/eco_skew.def EXTRACT_SPEF=$::build/eco_skew.spef \
    {*}$::env(NODE_EXTRACT) $::root/flow/node/extract.tcl >& $::build/eco_skew_extract.log
  read_spef $::build/eco_skew.spef
}

for {set round 0} {$round < $rounds} {incr round} {
  signoff_extraction
  set pins_mean [node_tile_mean slow]
  set target [expr {$pins_mean + $tile_latency}]
  set top [node_top_mean slow]
  lassign [node_delay_counts] count fine
  # The fine cells move the top's registers and SRAMs by about 25 ps at the
  # slow corner and 11 ps at the fast one, and the tiles' registers stay.
  # The count is the one that gives the smallest skew at the worse corner
  # and edge. The spans are those that the skew check counts: the earliest
  # early and the latest late arrival of each edge, without derates, with
  # the tiles' registers at the bounds that the tile's view stage reports.
  # Spans of the rising edge's mid-points read the skew 22 to 35 ps under
  # the check and left the fast corner's falling edge at 103 and 109 ps
  # (run n46). Derated arrivals, tried in run n31, read it worse than the
  # check does.
  unset_timing_derate
  set spans {}
  foreach scene {slow fast} {
    set top_pins [concat [node_register_pins core_clk] [lmap sram [node_srams] { get_pins [$sram getName]/clk }]]
    set top_bounds [lmap pin $top_pins { node_arrival_bounds $pin $scene }]
    set pin_bounds [lmap pin [node_tile_clock_pins] { node_arrival_bounds $pin $scene }]
    set inside_low [node_tile_latency_report $scene low_ps]
    set inside_high [node_tile_latency_report $scene high_ps]
    if {$inside_low eq "" || $inside_high eq ""} {
      lassign [node_tile_latency_range $scene] inside_low inside_high
    }
    foreach {edge early_index late_index} {rise 0 1 fall 2 3} {
      set top_early [lmap bounds $top_bounds { if {$bounds eq ""} continue; lindex $bounds $early_index }]
      set top_late [lmap bounds $top_bounds { if {$bounds eq ""} continue; lindex $bounds $late_index }]
      set tile_early [lmap bounds $pin_bounds { if {$bounds eq ""} continue; expr {[lindex $bounds $early_index] + $inside_low} }]
      set tile_late [lmap bounds $pin_bounds { if {$bounds eq ""} continue; expr {[lindex $bounds $late_index] + $inside_high} }]
      dict set spans "$scene $edge" [list [tcl::mathfunc::min {*}$top_early] [tcl::mathfunc::max {*}$top_late] \
        [tcl::mathfunc::min {*}$tile_early] [tcl::mathfunc::max {*}$tile_late]]
    }
  }
  read_sdc $::sdc
  set_propagated_clock [all_clocks]
  # For a top that the clock stage left late with no fine cell to take
  # out, the line buffer next to the fine cells can go. That buffer stands
  # a hop away, so its two hops of wire go with it (115 ps at the slow
  # corner and 74 ps at the fast one in run n17), and the next round sets
  # the fine cells on what it measures. Counted as one fine cell, as up to
  # release 2.0, the step took three line buffers out of a top that was
  # 60 ps late and left it 190 ps early (run n27).
  set steps {slow 25.0 fast 11.0}
  set line_steps {slow 115.0 fast 74.0}
  set shift 0
  set line_out 0
  set best 1e9
  for {set out 0} {$out <= min($count, 3)} {incr out} {
    for {set trial [expr {-$fine}]} {$trial <= 6} {incr trial} {
      set worst 0.0
      dict for {key span} $spans {
        set scene [lindex $key 0]
        lassign $span top_low top_high tile_low tile_high
        set offset [expr {$trial * [dict get $steps $scene] - $out * [dict get $line_steps $scene]}]
        set skew [expr {max($top_high + $offset, $tile_high) - min($top_low + $offset, $tile_low)}]
        set worst [expr {max($worst, $skew)}]
      }
      if {$worst < $best - 1.0} {
        set best $worst
        set shift $trial
        set line_out $out
      }
    }
  }
  set moved [expr {$top + $shift * $::node_delay_step - $line_out * [dict get $line_steps slow]}]
  puts [format "eco: spans %s, %d line buffers out, %+d fine cells for %.1f ps at the worse corner" $spans $line_out $shift $best]
  puts [format "eco: round %d, tile pins at %.1f ps, tile registers at %.1f ps, top registers at %.1f ps, %d fine cells %+d" \
    $round $pins_mean $target $top $fine $shift]

  # Registers and SRAMs ahead of the mean
  set early {}
  foreach pin [node_register_pins core_clk] {
    set arrival [node_arrival $pin slow]
    if {$arrival ne "" && $top - $arrival > $limit} {
      set inst [$block findInst [get_full_name [$pin instance]]]
      lappend early [list [$inst findITerm CLK] [expr {round(($top - $arrival) / $::node_delay_step)}]]
      puts [format "eco: %s %.1f ps ahead of the mean" [$inst getName] [expr {$top - $arrival}]]
    }
  }
  foreach sram [node_srams] {
    set arrival [node_arrival [get_pins [$sram getName]/clk] slow]
    set buffer [node_driver [[$sram findITerm clk] getNet]]
    if {$arrival ne "" && $buffer ne "" && $top - $arrival > $limit} {
      lappend early [list [node_input_iterm $buffer] [expr {round(($top - $arrival) / $::node_delay_step)}]]
      puts [format "eco: %s %.1f ps ahead of the mean" [$sram getName] [expr {$top - $arrival}]]
    }
  }

  set sizes [leaf_sizes $pins_mean]
  if {$shift == 0 && !$line_out && ![llength $early] && ![llength $sizes]} {
    puts "eco: round $round, nothing to change"
    break
  }

  # Apply, legalize the new and resized cells, and route what changed
  set before [net_signatures]
  set existing {}
  foreach inst [$block getInsts] { dict set existing [$inst getName] [[$inst getMaster] getName] }
  remove_fillers
  global_route -start_incremental
  for {set out 0} {$out < $line_out} {incr out} {
    node_remove_line_buffer
  }
  node_adjust_fine $shift
  foreach item $early {
    lassign $item iterm cells
    node_delay_pin $iterm $cells
  }
  set resized {}
  foreach {leaf cell} $sizes {
    node_swap $leaf $cell
    lappend resized [$leaf getName]
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set after [net_signatures]
  set touched {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend touched $name }
  }
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne "" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL" && [$net getWire] ne ""} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: round $round, [llength $early] pins delayed, [llength $resized] leaves resized, [llength [lsort -unique $touched]] nets routed again"
  global_route -end_incremental
  filler_placement [lsearch -all -inline $::asap7_fill_cells FILLER*]
  global_connect
  check_placement -verbose
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1
}

# --------------------------------------------------------------------------
# Hold after the clock edits
# --------------------------------------------------------------------------
# Hold is repaired here, after the clock edits, to 12 ps at the fast
# corner. Only ends short of that margin are padded, because padding every
# end near it added 1,479 and 2,621 buffers for one and two ends that
# missed (runs n34s and n36). Every net is extracted exactly, since the
# quick pricing of most nets read scan hops up to 7 ps better than sign-off
# (run n37), and sign-off still read the tile reset pins and the load port
# paths up to 8 ps worse than this stage after a repair to 5 ps (run n45).
# Setup is kept 10 ps clear as in the route stage.
remove_fillers
with_hold_cells {
  repair_routed_timing -setup_margin 10 -hold_margin 12 -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::asap7_rcx_rules -exact]
}
global_connect
filler_placement [lsearch -all -inline $::asap7_fill_cells FILLER*]
global_connect
detailed_route -check_only -output_drc $build/eco_drc_final.rpt

# --------------------------------------------------------------------------
# Routed database and reports
# --------------------------------------------------------------------------
check_antennas -report_file $build/eco_antenna.rpt
write_db  $build/eco.odb
write_def $build/eco.def

signoff_extraction
node_clock_report $build/eco_clock.rpt $tile_latency
set report [open $build/eco.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-5s wns_ps      %.1f" $corner [worst_slack -max -corner $corner]]
  puts $report [format "%-5s hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
close $report
