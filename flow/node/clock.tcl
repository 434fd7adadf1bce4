# ==========================================================================
# clock.tcl  Clock arrivals, SRAM clock pins and the top branch delay
# ==========================================================================

# The top branch delay is a line of buffers with wire between them, which
# scales from the slow to the fast corner as the H-tree and the tile's
# tree do. A chain of abutted BUFx2 cells was 2.5 times slower at the slow
# corner than at the fast one, against 1.6 for the tile path, and left the
# top's registers 65 ps ahead of the tiles' at the fast corner (run n07),
# and BUFx4f cells 40 um apart 78 ps (run n08). Hops as long as the
# H-tree's trunks make the line scale as the H-tree does.
set node_delay_cell    BUFx12f_ASAP7_75t_R
set node_delay_hop     150.0
set node_gate_delay_cell BUFx2_ASAP7_75t_R
set node_trim_cells    {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R
                        BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
# Parasitics of the measurements: placement until the first global route
set node_parasitics    -placement
set node_delay_prefix  u_clk_delay
set node_register_cell {^(SDF|DFF)}

proc node_estimate {} {
  estimate_parasitics $::node_parasitics
}

# Clock edits after the first global route are routed again at once, so
# that the next measurement sees their wires.
proc node_clock_edit {script} {
  if {$::node_parasitics eq "-global_routing"} {
    global_route -start_incremental
    uplevel 1 $script
    detailed_placement
    global_route -end_incremental
  } else {
    uplevel 1 $script
  }
}

# Mid-point of the early and late rising arrival at a pin, in ps
proc node_arrival {pin scene {clock core_clk}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Earliest early and latest late arrival of each edge at a pin, in ps after
# that edge: {rise_early rise_late fall_early fall_late}, or ""
proc node_arrival_bounds {pin scene {clock core_clk}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  set half [expr {[get_property [get_clocks $clock] period] / 2}]
  set number {(-?[0-9.]+)}
  if {![regexp "\\($clock \\^\\) r $number:$number" $text -> rise_early rise_late] ||
      ![regexp "\\($clock v\\) r \\S+ f $number:$number" $text -> fall_early fall_late]} {
    return ""
  }
  list $rise_early $rise_late [expr {$fall_early - $half}] [expr {$fall_late - $half}]
}

proc node_stats {values} {
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}

proc node_tile_clock_pins {} {
  lmap tile [node_tiles] { get_pins [$tile getName]/core_clk }
}

# Clock pins of the top's rising-edge registers on one clock
proc node_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {[regexp {^(fakeram|stilbite_tile)} [get_property [$pin instance] ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc node_arrivals {pins scene {clock core_clk}} {
  set values {}
  foreach pin $pins {
    set value [node_arrival $pin $scene $clock]
    if {$value ne ""} {
      lappend values $value
    }
  }
  return $values
}

# --------------------------------------------------------------------------
# Tile latency
# --------------------------------------------------------------------------
# The tile's view stage reports the mean latency of its registers for each
# corner beside the view. Without that report the clock tree path arcs of
# the views stand in, which give the shortest path only, and before the
# views exist NODE_TILE_LATENCY_PS does.
# A figure of the tile's view stage report for one corner, or ""
proc node_tile_latency_report {scene name} {
  foreach lib [expr {$scene eq "fast" ? $::tile_fast_libs : $::tile_libs}] {
    set report [file join [file dirname $lib] clock_latency_$scene.rpt]
    if {[file exists $report]} {
      set text [read [set channel [open $report]]]
      close $channel
      if {[regexp -line "^${name}\\s+(\[-0-9.\]+)" $text -> value]} {
        return $value
      }
    }
  }
  return ""
}

# Shortest and longest latency of the tile's registers at one corner, from
# the view stage's report, or the mean for both without it
proc node_tile_latency_range {scene} {
  set low [node_tile_latency_report $scene min_ps]
  set high [node_tile_latency_report $scene max_ps]
  if {$low ne "" && $high ne ""} {
    return [list $low $high]
  }
  set latency [node_tile_latency $scene]
  list $latency $latency
}

proc node_tile_latency {{scene slow}} {
  set latency [node_tile_latency_report $scene mean_ps]
  if {$latency ne ""} {
    puts [format "clock: tile latency %.1f ps at the %s corner, mean over its registers" $latency $scene]
    return $latency
  }
  set values {}
  foreach lib [expr {$scene eq "fast" ? $::tile_fast_libs : $::tile_libs}] {
    set text [read [set channel [open $lib]]]
    close $channel
    foreach {match kind body} [regexp -all -inline {timing_type\s*:\s*"?(max|min)_clock_tree_path"?\s*;(.*?)\}\s*\}} $text] {
      if {[regexp {values\s*\(\s*"\s*([-0-9.eE]+)} $body -> value]} {
        lappend values $value
      }
    }
    if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
      set values [lmap value $values { expr {$value * 1000.0} }]
    }
  }
  if {[llength $values]} {
    set latency [lindex [node_stats $values] 3]
    puts [format "clock: tile latency %.1f ps at the %s corner from its timing views" $latency $scene]
    return $latency
  }
  set latency [expr {[info exists ::env(NODE_TILE_LATENCY_PS)] ? $::env(NODE_TILE_LATENCY_PS) : 180.0}]
  puts [format "clock: tile latency %.1f ps assumed, no timing views with clock tree paths" $latency]
  return $latency
}

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside the leaf driver of the register
# tree that lies nearest to it, fed from that driver's input, so that it
# sits at the same depth as the registers.
proc node_hang_srams {sram_clocks} {
  set block [ord::get_db_block]
  foreach entry $sram_clocks {
    lassign $entry pin net_name
    set root [expr {[string match *fabric* $net_name] ? [[$block findBTerm fabric_clk] getNet] : [$block findNet u_clk_top_out]}]
    set best ""
    set best_distance 1e18
    lassign [node_pin_centre $pin] px py
    foreach leaf [node_leaf_nets $root] {
      set driver [node_driver $leaf]
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock: no register tree leaf for [[$pin getInst] getName]"
    }
    set input [node_input_net $best]
    set name "u_clk_sram_[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] u_clk_sram_*]]"
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
    lassign [$best getLocation] bx by
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    $pin connect $output
    puts [format "clock: %s hangs on %s beside %s, %.1f um away" [[$pin getInst] getName] $name [$best getName] [node_um $best_distance]]
  }
}

# An SRAM clock pin carries the load of many flops, so its own buffer is
# late. Each SRAM buffer whose pin arrives later than the registers by more
# than half a tree level is fed one level higher, at most twice. An SRAM a
# little early helps both its read path and the hold of its inputs.
proc node_level_srams {{rounds 2}} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    node_estimate
    set mean [node_top_mean slow]
    set moved 0
    foreach sram [node_srams] {
      set pin [$sram findITerm clk]
      set buffer [node_driver [$pin getNet]]
      if {$buffer eq "" || ![string match u_clk_sram_* [$buffer getName]]} {
        continue
      }
      set arrival [node_arrival [get_pins [$sram getName]/clk] slow]
      set feed [node_input_net $buffer]
      set parent [node_driver $feed]
      if {$arrival eq "" || $parent eq "" || [string match u_clk_delay* [$parent getName]]} {
        continue
      }
      set parent_pin [get_pins [$parent getName]/[[[node_input_iterm $parent] getMTerm] getName]]
      set level [expr {[node_arrival [get_pins [$buffer getName]/A] slow] - [node_arrival $parent_pin slow]}]
      if {$arrival - $mean > $level / 2} {
        set input [node_input_iterm $buffer]
        node_clock_edit {
          $input disconnect
          $input connect [node_input_net $parent]
        }
        incr moved
        puts [format "clock: %s %.1f ps after the registers, fed one level higher" [$sram getName] [expr {$arrival - $mean}]]
      } elseif {$mean - $arrival > $::node_delay_step} {
        # An SRAM that a move left far ahead counts against the node's skew
        set count [expr {round(($mean - $arrival) / $::node_delay_step) - 1}]
        node_clock_edit { node_delay_pin [node_input_iterm $buffer] $count }
        incr moved
        puts [format "clock: %s %.1f ps ahead of the registers, %d delay cells" [$sram getName] [expr {$mean - $arrival}] $count]
      }
    }
    if {!$moved} {
      break
    }
  }
}

proc node_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
      return $iterm
    }
  }
  error "clock: [$inst getName] has no input pin"
}

proc node_pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc node_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc node_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
      return [$iterm getNet]
    }
  }
  error "clock: [$inst getName] has no input net"
}

# Nets of a tree that drive flop clock pins, found through buffers and
# inverters but not through clock gates. Nets that reach only clock gates
# lie higher in the tree and are no leaves.
proc node_leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $::node_register_cell $master]} {
        set leaf 1
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne ""} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if {$leaf && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

# --------------------------------------------------------------------------
# Top branch delay
# --------------------------------------------------------------------------
proc node_set_delay_chain {count {fine 0}} {
  set block [ord::get_db_block]
  set top [$block findInst u_clk_top]
  set branch [$block findNet u_clk_top_out]
  $top setDoNotTouch 0
  foreach inst [$block getInsts] {
    if {[string match $::node_delay_prefix* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match $::node_delay_prefix* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  set output [$top findITerm Y]
  $output disconnect
  lassign [$top getLocation] x y
  set previous $branch

  # Fine cells abut the register tree's root, and the line runs up and
  # down the strip's logic column ahead of them
  set hop [node_dbu $::node_delay_hop]
  set die [$block getDieArea]
  set up [expr {$y + $hop < [$die yMax] - $hop}]
  set cells {}
  for {set index 0} {$index < $fine} {incr index} {
    lappend cells [list fine_$index $::node_gate_delay_cell 0]
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $index $::node_delay_cell [expr {$index % 2 ? 0 : ($up ? $hop : -$hop)}]]
  }
  foreach cell $cells {
    lassign $cell suffix master offset
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${::node_delay_prefix}_$suffix]
    set net [odb::dbNet_create $block ${::node_delay_prefix}_${suffix}_in]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $previous
    [$inst findITerm A] connect $net
    $inst setLocation $x [expr {$y + $offset}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set previous $net
  }
  $output connect $previous
  $top setDoNotTouch 1
}

# Adds or takes out fine cells at the register tree's end of the top
# branch, leaving the line in place
proc node_adjust_fine {delta} {
  set block [ord::get_db_block]
  set branch [$block findNet u_clk_top_out]
  for {set step 0} {$step < abs($delta)} {incr step} {
    set driver [node_driver $branch]
    if {$delta < 0} {
      if {![string match ${::node_delay_prefix}_fine_* [$driver getName]]} {
        return
      }
      node_bypass_delay_cell $driver
    } else {
      $driver setDoNotTouch 0
      set index 0
      while {[$block findInst ${::node_delay_prefix}_fine_$index] ne "NULL" && [$block findInst ${::node_delay_prefix}_fine_$index] ne ""} {
        incr index
      }
      set name ${::node_delay_prefix}_fine_$index
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::node_gate_delay_cell] $name]
      set net [odb::dbNet_create $block ${name}_in]
      $net setSigType CLOCK
      set driver_output [node_output_iterm $driver]
      $driver_output disconnect
      $driver_output connect $net
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $branch
      # A fine cell abuts the register tree's root. Next to a line buffer,
      # a hop away, its BUFx2 drove the hop's wire and took the top 100 ps
      # late where one fine cell was to move it 25 ps (run n34).
      set anchor $driver
      if {![string match ${::node_delay_prefix}_fine_* [$driver getName]]} {
        foreach iterm [$branch getITerms] {
          if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
            set anchor [$iterm getInst]
            break
          }
        }
      }
      lassign [$anchor getLocation] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      $driver setDoNotTouch 1
    }
  }
}

# Takes out the line buffer next to the fine cells, leaving the rest of the
# line in place
proc node_remove_line_buffer {} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${::node_delay_prefix}_$index] eq "NULL" || [$block findInst ${::node_delay_prefix}_$index] eq ""} {
    incr index
    if {$index > 64} {
      return 0
    }
  }
  node_bypass_delay_cell [$block findInst ${::node_delay_prefix}_$index]
  return 1
}

# Takes a cell of the top branch out, its driver taking over its output net
proc node_bypass_delay_cell {cell} {
  set output [node_output_net $cell]
  set input [node_input_net $cell]
  set feed [node_driver $input]
  $feed setDoNotTouch 0
  $cell setDoNotTouch 0
  odb::dbInst_destroy $cell
  set feed_output [node_output_iterm $feed]
  $feed_output disconnect
  odb::dbNet_destroy $input
  $feed_output connect $output
  $feed setDoNotTouch 1
}

# The output pin of a cell, connected or not
proc node_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && ![$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "clock: [$inst getName] has no output pin"
}

proc node_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
      return [$iterm getNet]
    }
  }
  error "clock: [$inst getName] has no output net"
}

proc node_top_mean {scene} {
  lindex [node_stats [node_arrivals [node_register_pins core_clk] $scene]] 3
}

proc node_tile_mean {scene} {
  lindex [node_stats [node_arrivals [node_tile_clock_pins] $scene]] 3
}

# Adds line buffers behind u_clk_top until the mean arrival at the top's
# core registers comes just short of the tile pins plus the tile's own
# latency, at the slow corner, and closes the rest with fine cells. The
# step of each kind is measured, not assumed.
proc node_delay_counts {} {
  set names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
  set fine [llength [lsearch -all -glob $names ${::node_delay_prefix}_fine_*]]
  list [expr {[llength [lsearch -all -glob $names ${::node_delay_prefix}_*]] - $fine}] $fine
}

proc node_delay_top_branch {tile_latency} {
  node_estimate
  set target [expr {[node_tile_mean slow] + $tile_latency}]
  lassign [node_delay_counts] count fine
  node_clock_edit { node_set_delay_chain $count 0 }
  node_estimate
  set start [node_top_mean slow]
  puts [format "clock: top registers at %.1f ps with %d line buffers, target %.1f ps" $start $count $target]

  # Line
  set trial [expr {$count + ($count >= 2 ? -2 : 2)}]
  node_clock_edit { node_set_delay_chain $trial 0 }
  node_estimate
  set step [expr {([node_top_mean slow] - $start) / ($trial - $count)}]
  # One line buffer fewer than fits, so that the later stage can take fine
  # cells out. That stage found the top 52 to 82 ps late on extracted wires
  # (runs n34s, n35s, n46 and n47), and fine cells move it about 25 ps at
  # the slow corner and 11 ps at the fast one, as the corners need. Without
  # fine cells it took a line buffer out instead (115 and 74 ps), which
  # left the fast corner's skew at 103 and 109 ps (run n46).
  set count [expr {max(0, $trial + int(floor(($target - [node_top_mean slow]) / $step)) - 1)}]
  node_clock_edit { node_set_delay_chain $count 0 }
  node_estimate
  set reached [node_top_mean slow]
  if {$reached > $target && $count > 0} {
    incr count -1
    node_clock_edit { node_set_delay_chain $count 0 }
    node_estimate
    set reached [node_top_mean slow]
  }
  puts [format "clock: %d line buffers, step %.1f ps, top registers at %.1f ps" $count $step $reached]

  # Fine cells
  set fine_step $::node_delay_step
  set fine [expr {max(0, round(($target - $reached) / $fine_step))}]
  for {set round 0} {$round < 3} {incr round} {
    node_clock_edit { node_set_delay_chain $count $fine }
    node_estimate
    set now [node_top_mean slow]
    if {$fine > 0} {
      set fine_step [expr {max(5.0, ($now - $reached) / $fine)}]
    }
    set miss [expr {$target - $now}]
    puts [format "clock: %d fine cells, step %.1f ps, top registers at %.1f ps, %.1f ps short" $fine $fine_step $now $miss]
    if {abs($miss) <= $fine_step / 2} {
      break
    }
    set fine [expr {max(0, $fine + round($miss / $fine_step))}]
  }
  return [list $count $fine]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
proc node_clock_report {file tile_latency} {
  set report [open $file w]
  puts $report [format "%-26s %-5s %6s %9s %9s %9s %8s" group corner pins min_ps max_ps mean_ps spread]
  set srams [lmap sram [node_srams] { get_pins [$sram getName]/clk }]
  foreach scene {slow fast} {
    set groups [list \
      tile_pins      [node_arrivals [node_tile_clock_pins] $scene] \
      top_core_regs  [node_arrivals [node_register_pins core_clk] $scene] \
      top_fabric_regs [node_arrivals [node_register_pins fabric_clk] $scene fabric_clk] \
      sram_core      [node_arrivals $srams $scene] \
      sram_fabric    [node_arrivals $srams $scene fabric_clk]]
    foreach {name values} $groups {
      if {![llength $values]} {
        continue
      }
      lassign [node_stats $values] count low high mean
      puts $report [format "%-26s %-5s %6d %9.1f %9.1f %9.1f %8.1f" $name $scene $count $low $high $mean [expr {$high - $low}]]
    }
    set tile_regs [expr {[node_tile_mean $scene] + ($scene eq "slow" ? $tile_latency : [node_tile_latency $scene])}]
    puts $report [format "%-26s %-5s %6s %9s %9s %9.1f" tile_regs_estimate $scene - - - $tile_regs]
  }
  close $report
}

# --------------------------------------------------------------------------
# H-tree trim
# --------------------------------------------------------------------------
# The wires of the H-tree are equal in length, but routing puts them on
# different layers. Each leaf buffer is sized so that its tile pins come
# closest to the mean arrival of all 16 pins at the slow corner.
proc node_leaf_mean {leaf scene} {
  set pins {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [get_pins [[$iterm getInst] getName]/core_clk]
    }
  }
  lindex [node_stats [node_arrivals $pins $scene]] 3
}

proc node_trim_htree {{rounds 2}} {
  set block [ord::get_db_block]
  set leaves [lmap inst [$block getInsts] {
    if {![string match u_clk_leaf_* [$inst getName]]} continue
    set inst
  }]
  for {set round 0} {$round < $rounds} {incr round} {
    node_estimate
    set target [node_tile_mean slow]
    foreach leaf $leaves {
      set best [[$leaf getMaster] getName]
      set best_miss [expr {abs([node_leaf_mean $leaf slow] - $target)}]
      foreach cell $::node_trim_cells {
        if {$cell eq [[$leaf getMaster] getName]} {
          continue
        }
        set previous [[$leaf getMaster] getName]
        node_swap $leaf $cell
        node_estimate
        set miss [expr {abs([node_leaf_mean $leaf slow] - $target)}]
        if {$miss < $best_miss} {
          set best $cell
          set best_miss $miss
        }
        node_swap $leaf $previous
      }
      node_clock_edit { node_swap $leaf $best }
      node_estimate
    }
    lassign [node_stats [node_arrivals [node_tile_clock_pins] slow]] count low high mean
    puts [format "clock: H-tree trim round %d, tile pins %.1f to %.1f ps (spread %.1f) at the slow corner" \
      $round $low $high [expr {$high - $low}]]
  }
  foreach leaf $leaves {
    puts "clock: [$leaf getName] is [[$leaf getMaster] getName]"
  }
}

proc node_swap {inst cell} {
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $cell]
  $inst setDoNotTouch 1
}

# --------------------------------------------------------------------------
# Gated branches
# --------------------------------------------------------------------------
# The tree builder balances the branches behind the clock gates on its own
# estimate, and on routed wires they came out up to 60 ps early or late.
# A late gate is fed one level higher in the tree, and an early one gets
# delay cells in front of its clock pin.
proc node_gate_registers {gate} {
  set pins {}
  foreach net [node_leaf_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp $::node_register_cell [[$inst getMaster] getName]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc node_level_gates {{rounds 3}} {
  set block [ord::get_db_block]
  set gates [lmap inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set inst
  }]
  for {set round 0} {$round < $rounds} {incr round} {
    node_estimate
    set means [dict create core_clk [node_top_mean slow] \
                 fabric_clk [lindex [node_stats [node_arrivals [node_register_pins fabric_clk] slow fabric_clk]] 3]]
    set moved 0
    foreach gate $gates {
      set clock_pin [$gate findITerm CLK]
      set clock [expr {[$block findBTerm fabric_clk] ne "NULL" && [node_in_tree $clock_pin fabric_clk] ? "fabric_clk" : "core_clk"}]
      set pins [node_gate_registers $gate]
      if {![llength $pins]} {
        continue
      }
      set late [expr {[lindex [node_stats [node_arrivals $pins slow $clock]] 3] - [dict get $means $clock]}]
      set feed [$clock_pin getNet]
      set parent [node_driver $feed]
      if {$parent eq "" || [string match u_clk_delay* [$parent getName]]} {
        continue
      }
      set parent_pin [get_pins [$parent getName]/[[[node_input_iterm $parent] getMTerm] getName]]
      set level [expr {[node_arrival [get_pins [$gate getName]/CLK] slow $clock] - [node_arrival $parent_pin slow $clock]}]
      if {$late > $level / 2} {
        # One level up overshoots by the rest of the level, which delay
        # cells take back
        set count [expr {round(($level - $late) / $::node_delay_step)}]
        node_clock_edit {
          $clock_pin disconnect
          $clock_pin connect [node_input_net $parent]
          if {$count > 0} { node_delay_pin $clock_pin $count }
        }
        incr moved
        puts [format "clock: %s %.1f ps late, fed one level higher with %d delay cells" [$gate getName] $late $count]
      } elseif {$late < -$::node_delay_step / 2} {
        set count [expr {round(-$late / $::node_delay_step)}]
        node_clock_edit { node_delay_pin $clock_pin $count }
        incr moved
        puts [format "clock: %s %.1f ps early, %d delay cells" [$gate getName] [expr {-$late}] $count]
      }
    }
    if {!$moved} {
      break
    }
  }
}

# Delay step of one BUFx2 in a chain, at the slow corner
set node_delay_step 25.0

proc node_in_tree {iterm clock} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $clock}]
    }
    set driver [node_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set net [node_input_net $driver]
  }
  return 0
}

proc node_delay_pin {iterm count} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set feed [$iterm getNet]
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set name "u_clk_gate_delay_[incr ::node_gate_delays]"
    while {[$block findInst $name] ne "NULL" && [$block findInst $name] ne ""} {
      set name "u_clk_gate_delay_[incr ::node_gate_delays]"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::node_gate_delay_cell] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  $iterm connect $feed
}
set node_gate_delays 0

# --------------------------------------------------------------------------
# Registers on port paths
# --------------------------------------------------------------------------
# The port budgets count from the mean arrival, so a register on a port
# path must lie close to it. Each core register that lies further than the
# limit is moved to the nearby leaf of the register tree whose driver comes
# nearest the mean.
proc node_level_port_registers {limit {reach 40.0}} {
  set block [ord::get_db_block]
  set mean [node_top_mean slow]
  # scan_en and test_mode are held by case analysis at sign-off
  set inputs [lmap port [all_inputs -no_clocks] {
    if {[get_full_name $port] in {scan_en test_mode}} continue
    set port
  }]
  set ends {}
  foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                       [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    lappend ends [get_full_name $inst]
  }
  set leaves {}
  foreach net [node_leaf_nets [$block findNet u_clk_top_out]] {
    set driver [node_driver $net]
    if {$driver eq ""} {
      continue
    }
    set output [get_pins [$driver getName]/[[[lindex [lmap iterm [$driver getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getMTerm] getName]]
    lappend leaves [list $net $driver [node_arrival $output slow]]
  }
  set moved 0
  foreach name [lsort -unique $ends] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq "" || ![regexp $::node_register_cell [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set arrival [node_arrival [get_pins $name/CLK] slow]
    if {$arrival eq "" || abs($arrival - $mean) <= $limit} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_miss 1e9
    foreach leaf $leaves {
      lassign $leaf net driver time
      lassign [$driver getLocation] dx dy
      if {$time eq "" || [node_um [expr {abs($dx - $x) + abs($dy - $y)}]] > $reach} {
        continue
      }
      set miss [expr {abs($time + 5.0 - $mean)}]
      if {$miss < $best_miss} {
        set best $net
        set best_miss $miss
      }
    }
    if {$best eq "" || $best eq [$clock_pin getNet]} {
      continue
    }
    node_clock_edit {
      $clock_pin disconnect
      $clock_pin connect $best
    }
    incr moved
    puts [format "clock: %s on a port path %.1f ps from the mean, moved to %s" $name [expr {$arrival - $mean}] [$best getName]]
  }
  return $moved
}

# --------------------------------------------------------------------------
# Early registers
# --------------------------------------------------------------------------
# A few registers far from the strip, such as the tile reset tree in the
# channels, hang on long branches that the tree builder balanced on its
# own estimate, and arrived up to 110 ps ahead of the mean once routed
# (run n09). Each register ahead of the mean by more than the limit gets
# delay cells in front of its own clock pin.
proc node_level_early_registers {limit} {
  set block [ord::get_db_block]
  set mean [node_top_mean slow]
  set early {}
  foreach pin [node_register_pins core_clk] {
    set arrival [node_arrival $pin slow]
    if {$arrival eq "" || $mean - $arrival <= $limit} {
      continue
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    set count [expr {round(($mean - $arrival) / $::node_delay_step)}]
    lappend early [list $inst $count]
    puts [format "clock: %s %.1f ps ahead of the mean, %d delay cells" [$inst getName] [expr {$mean - $arrival}] $count]
  }
  if {[llength $early]} {
    node_clock_edit {
      foreach item $early {
        lassign $item inst count
        node_delay_pin [$inst findITerm CLK] $count
      }
    }
  }
  return [llength $early]
}

