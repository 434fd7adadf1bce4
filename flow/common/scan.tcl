# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The scan twin of a plain ASAP7 flop, or "" if the cell has none. Both keep
# D, CLK and QN.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    if {[regexp {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
        return SDFLx${size}_ASAP7_75t_$vt
    }
    return ""
}

# Swap every register for its scan twin and tie its enable to the port.
# Scan inputs stay open until the chains are stitched.
proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set refused {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        set twin [scan_twin $name]
        if {$twin eq ""} {
            if {[regexp {^(DFF|DHL|DLL)} $name]} { lappend refused "[$inst getName] ($name)" }
            continue
        }
        # swapMaster refuses masters with more pins, so the flop is rebuilt
        # under its own name with its nets
        set inst_name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne "" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
        foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }
    if {[llength $refused]} { error "scan: no scan twin for [llength $refused] flops, such as [lindex $refused 0]" }
    puts "scan: $swapped flops swapped"
    return $swapped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc scan_location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Cut a list ordered on one key into count slices of equal length
proc scan_slices {items count} {
    set slices {}
    set total [llength $items]
    for {set i 0} {$i < $count} {incr i} {
        lappend slices [lrange $items [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    }
    return $slices
}

# Stitch the placed scan flops into chains: the core is cut into one column
# per chain, and each column into an even number of strips that the chain
# runs up and down in turn, so that it starts and ends at the south edge.
# Every chain leaves through a lockup latch on the clock of its last flop,
# because the next tile in the row is clocked by another tree. A level with
# several clock domains passes the flops of one domain in members and
# stitches each domain apart.
proc scan_stitch {chains in_format out_format {strips 4} {members {}} {first 0}} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    if {![llength $members]} {
        foreach inst [$block getInsts] {
            if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SI] ne ""} { lappend members $inst }
        }
    }
    set flops [lmap inst $members { list {*}[scan_location $inst] $inst }]
    set flops [lsort -integer -index 0 $flops]
    set latch_master [$db findMaster $::asap7_lockup_cell]

    set report {}
    set chain $first
    foreach column [scan_slices $flops $chains] {
        set order {}
        set up 1
        foreach strip [scan_slices [lsort -integer -index 0 $column] $strips] {
            set strip [lsort -integer -index 1 $strip]
            if {!$up} { set strip [lreverse $strip] }
            lappend order {*}$strip
            set up [expr {!$up}]
        }

        set previous [[$block findBTerm [format $in_format $chain]] getNet]
        foreach item $order {
            set inst [lindex $item 2]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL" && [$si getNet] ne ""} { $si disconnect }
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL" || $previous eq ""} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
                $qn connect $previous
            }
        }

        # lockup latch, and the scan output taken off its tie cell
        set last   [lindex $order end 2]
        set latch  [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
        lassign [scan_location $last] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D]   connect $previous
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        set out_net [[$block findBTerm [format $out_format $chain]] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    set loads 0
                    foreach other [$driver getITerms] {
                        if {[$other getNet] ne "NULL" && [$other getNet] ne "" && [$other isOutputSignal]} { incr loads }
                    }
                    if {!$loads} { odb::dbInst_destroy $driver }
                }
            }
        }
        [$latch findITerm Q] connect $out_net
        lappend report [list $chain [llength $order]]
        incr chain
    }
    foreach entry $report { puts "scan: chain [lindex $entry 0] has [lindex $entry 1] flops" }
    return $report
}

# ----------------------------------------------------------------------------
# Reorder by clock leaf
# ----------------------------------------------------------------------------
# Once the clock tree is built, the flops of each chain segment are
# reordered so that flops on one leaf net follow each other. A hop between
# two leaves sees the skew and the derated latency below their common
# buffer, and needs hold padding where a hop on one leaf needs none. The
# segments keep their members, their first flop's source and their end.

# Repair may leave buffers or inverters on a hop. The chain's polarity
# may change with the order, which the shift simulation traces.
proc scan_is_buffer {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc scan_is_flop {inst} {
    set si [$inst findITerm SI]
    return [expr {$si ne "NULL" && $si ne ""}]
}

proc scan_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} { return [$iterm getNet] }
    }
    return ""
}

# The flop whose QN reaches this scan input, through buffers only, or ""
proc scan_predecessor {flop} {
    set net [[$flop findITerm SI] getNet]
    while {$net ne "NULL" && $net ne ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[scan_is_flop $inst] && [[$driver getMTerm] getName] eq "QN"} { return $inst }
        if {![scan_is_buffer $inst]} { return "" }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        set net [$input getNet]
    }
    return ""
}

# The scan load that follows the last flop of a segment: a lockup latch, a
# block's scan input, a scan output buffer or a scan output port
proc scan_segment_end {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list bterm $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} { return [list iterm $iterm] }
            if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} { return [list iterm $iterm] }
            if {[string match scan_out* [$inst getName]] && [scan_is_buffer $inst]} { return [list iterm $iterm] }
            if {[scan_is_buffer $inst] && ![string match clkbuf* [$inst getName]]} {
                set out [scan_output_net $inst]
                if {$out ne ""} { lappend nets $out }
            }
        }
    }
    return ""
}

# Remove buffers that drive nothing any more, back along their inputs
proc scan_sweep_buffer {net} {
    while {$net ne "" && $net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads || $driver eq "" || ![scan_is_buffer $driver]} { return }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Hops between clock leaves along an order of flops
proc scan_leaf_hops {order} {
    set hops 0
    set previous ""
    foreach flop $order {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr hops }
        set previous $leaf
    }
    return $hops
}

# Moves the last flop whose name matches none of the patterns to the end of
# the order, so that no segment ends on such a flop. The database escapes
# the brackets of a name, and the patterns are matched against the name
# without the escapes. Neither was so before, and a chain of the node ended
# on a synchronizer's first stage (run n32).
proc scan_keep_off_end {order patterns} {
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i > 0} {incr i -1} {
        set held 0
        set name [string map {\\ {}} [[lindex $order $i] getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set held 1 }
        }
        if {!$held} break
    }
    if {$i != $last} {
        set moved [lindex $order $i]
        set order [concat [lreplace $order $i $i] [list $moved]]
    }
    return $order
}

# The latch by the scan output takes the clock of the segment's last flop.
# A latch more than 30 um from that flop's leaf buffer is clocked late on
# the long leaf wire (two chains of the three-unit tile: 61 and 75 um, 70 ps
# after the mean), so the flops of the segment's leaf nearest to the latch
# then end the segment instead.
set ::scan_latch_leaf_reach 30.0

proc scan_leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc scan_distance {a b} {
    lassign [scan_location $a] ax ay
    lassign [scan_location $b] bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}
}

proc scan_end_near_latch {order latch} {
    set last_leaf [[[lindex $order end] findITerm CLK] getNet]
    set driver [scan_leaf_driver $last_leaf]
    if {$driver eq "" || [scan_distance $driver $latch] <= $::scan_latch_leaf_reach} { return $order }
    set nearest ""
    set best 1e30
    foreach flop $order {
        set leaf [[$flop findITerm CLK] getNet]
        set leaf_driver [scan_leaf_driver $leaf]
        if {$leaf_driver eq ""} continue
        set distance [scan_distance $leaf_driver $latch]
        if {$distance < $best} {
            set best $distance
            set nearest [$leaf getName]
        }
    }
    set kept {}
    set moved {}
    foreach flop $order {
        if {[[[$flop findITerm CLK] getNet] getName] eq $nearest} { lappend moved $flop } else { lappend kept $flop }
    }
    puts [format "scan: %s ends on leaf %s, %.1f um away, in place of one %.1f um away" \
              [$latch getName] $nearest $best [scan_distance $driver $latch]]
    concat $kept $moved
}

proc scan_reorder_by_leaf {{keep_off_end {}}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[scan_is_flop $inst]} { lappend flops $inst }
    }
    set next [dict create]
    set heads {}
    foreach flop $flops {
        set previous [scan_predecessor $flop]
        if {$previous eq ""} {
            lappend heads $flop
        } else {
            dict set next [$previous getName] $flop
        }
    }

    set hops_before 0
    set hops_after 0
    set segments 0
    foreach head $heads {
        set members [list $head]
        while {[dict exists $next [[lindex $members end] getName]]} {
            lappend members [dict get $next [[lindex $members end] getName]]
        }
        set end [scan_segment_end [lindex $members end]]
        if {$end eq ""} { error "scan: no scan load after [[lindex $members end] getName]" }
        incr segments

        # Leaves in the order of their mean position along the segment
        set sum [dict create]
        set count [dict create]
        set index 0
        set leaf_of {}
        foreach flop $members {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            lappend leaf_of $leaf
            dict incr sum $leaf $index
            dict incr count $leaf
            incr index
        }
        set keyed {}
        set index 0
        foreach flop $members leaf $leaf_of {
            lappend keyed [list [expr {double([dict get $sum $leaf]) / [dict get $count $leaf]}] $leaf $index $flop]
            incr index
        }
        set keyed [lsort -index 1 [lsort -integer -index 2 $keyed]]
        set order [lmap item [lsort -real -index 0 $keyed] { lindex $item 3 }]
        set order [scan_keep_off_end $order $keep_off_end]
        incr hops_before [scan_leaf_hops $members]
        incr hops_after [scan_leaf_hops $order]

        # A lockup latch at the end hangs on the leaf of the last flop
        lassign $end kind object
        if {$kind eq "iterm" && [regexp {^(DLL|DHL)} [[[$object getInst] getMaster] getName]]} {
            set order [scan_keep_off_end [scan_end_near_latch $order [$object getInst]] $keep_off_end]
        }
        if {$kind eq "iterm" && [regexp {^(DLL|DHL)} [[[$object getInst] getMaster] getName]]} {
            set latch_clock [[$object getInst] findITerm CLK]
            $latch_clock disconnect
            $latch_clock connect [[[lindex $order end] findITerm CLK] getNet]
        }
        if {$order eq $members} continue

        # Rewire: the first flop takes the old source, each flop the QN of
        # the one before, and the end the QN of the last
        set source [[$head findITerm SI] getNet]
        set old_nets {}
        foreach flop [lrange $members 1 end] {
            set si [$flop findITerm SI]
            lappend old_nets [$si getNet]
            $si disconnect
        }
        lappend old_nets [$object getNet]
        $object disconnect
        set first [lindex $order 0]
        if {$first ne $head} {
            [$head findITerm SI] disconnect
            [$first findITerm SI] connect $source
        }
        set previous $first
        foreach flop [lrange $order 1 end] {
            [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
            set previous $flop
        }
        set qn [[$previous findITerm QN] getNet]
        $object connect $qn
        foreach net $old_nets { scan_sweep_buffer $net }
    }
    puts "scan: $segments segments reordered by clock leaf, $hops_before hops between leaves before, $hops_after after"
}
