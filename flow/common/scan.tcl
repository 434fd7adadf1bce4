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
