# ==========================================================================
# scan.tcl  Scan swap and chain splicing of the node's own flops
# ==========================================================================

set node_scan_chains       16
set node_scan_tile_chains   4
set node_scan_clocks       {core_clk fabric_clk}
# First stages of the level and reset synchronizers. A segment never ends
# on one of them, so that the crossing check sees no chain leave a
# synchronizer. A bracket in a pattern of this list is lost when the list
# is read, so the index is matched by single characters.
set node_scan_sync_first   {*u_sync.stage?0?* *plain_stage?0?*}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------
# The reset synchronizer stages that are cleared asynchronously have no
# scan twin and stay plain flops off every chain.
proc node_scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set twin [scan_twin $master]
    if {$twin eq ""} {
      if {[string match DFFASRHQN* $master]} {
        lappend kept [$inst getName]
      } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "scan: no scan twin for [$inst getName] ($master)"
      }
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] asynchronously cleared flops left off the chains"
  return $swapped
}

# --------------------------------------------------------------------------
# Clock domains
# --------------------------------------------------------------------------
# Each clock port's net is followed through clock gates and buffers to the
# flops it reaches.
proc node_scan_domains {} {
  set block [ord::get_db_block]
  set domain [dict create]
  foreach clock $::node_scan_clocks {
    set nets [list [[$block findBTerm $clock] getNet]]
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SI] ne ""} {
          dict set domain [$inst getName] $clock
          continue
        }
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[regexp {^(ICG|BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne ""} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  return $domain
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------
# Serpentine order in strips of a band, so that a segment keeps short hops
proc node_scan_order {flops strips} {
  set order {}
  set up 1
  foreach strip [scan_slices [lsort -integer -index 0 $flops] $strips] {
    set strip [lsort -integer -index 1 $strip]
    if {!$up} {
      set strip [lreverse $strip]
    }
    lappend order {*}$strip
    set up [expr {!$up}]
  }
  set order [lmap item $order { lindex $item 2 }]

  # Move a synchronizer's first stage off the end of the segment
  return [scan_keep_off_end $order $::node_scan_sync_first]
}

proc node_scan_latch {name after clock_net} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::asap7_lockup_cell] $name]
  lassign [$after getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect $clock_net
  return $latch
}

# Each of the 16 node chains runs from its scan_in port through chain i of
# the four tiles of its array row, as the RTL wires it, and then through a
# share of the top's flops to its scan_out port. The shares are bands of
# the strip from south to north, in the order of the tile rows. The tile's
# scan output leaves through its own falling-edge lockup latch, so the
# first top flop needs none. Fabric flops lead a share and hand over to
# the core flops through a lockup latch on fabric_clk.
proc node_scan_stitch {{strips 2}} {
  set block [ord::get_db_block]
  set domain [node_scan_domains]
  set flops {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || $si eq ""} {
      continue
    }
    if {![dict exists $domain [$inst getName]]} {
      error "scan: [$inst getName] is clocked by neither $::node_scan_clocks"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }

  set tiles [node_tiles]
  set report {}
  set chain 0
  foreach band [scan_slices [lsort -integer -index 1 $flops] $::node_scan_chains] {
    set row [expr {$chain / $::node_scan_tile_chains}]
    set lane [expr {$chain % $::node_scan_tile_chains}]
    set tile [lindex $tiles [expr {$row * $::node_scan_tile_chains + $::node_scan_tile_chains - 1}]]
    set tile_pin [$tile findITerm "scan_out\[$lane\]"]
    set previous [$tile_pin getNet]

    # The port keeps its own buffer, which now takes the last top flop
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
    }
    set buffer_input ""
    if {$port_buffer ne ""} {
      foreach iterm [$port_buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $previous} { set buffer_input $iterm }
      }
    }
    if {$buffer_input eq ""} {
      error "scan: [$tile getName]/scan_out\[$lane\] does not reach scan_out\[$chain\] through one port buffer"
    }
    $buffer_input disconnect

    # Fabric flops first, so that the band ends on core flops and scan_out
    # takes no data from the fabric domain
    set groups {}
    foreach clock [lreverse $::node_scan_clocks] {
      set members [lmap item $band {
        if {[dict get $domain [[lindex $item 2] getName]] ne $clock} continue
        set item
      }]
      if {[llength $members]} {
        lappend groups $clock $members
      }
    }

    set count 0
    set latches 0
    set last ""
    foreach {clock members} $groups {
      if {$last ne ""} {
        set latch [node_scan_latch "scan_lockup_${chain}_$latches" $last [[$last findITerm CLK] getNet]]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block "scan_chain${chain}_lockup_$latches"]
        [$latch findITerm Q] connect $previous
        incr latches
      }
      set order [node_scan_order $members $strips]
      foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL" && [$si getNet] ne ""} {
          $si disconnect
        }
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL" || $previous eq ""} {
          set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
          $qn connect $previous
        }
        incr count
      }
      set last [lindex $order end]
    }

    $buffer_input connect $previous
    lappend report [list $chain $count $latches [$tile getName]]
    incr chain
  }
  foreach entry $report {
    lassign $entry chain count latches tile
    puts "scan: chain $chain has $count top flops and $latches lockup latches after $tile"
  }
  return $report
}
