# ============================================================================
# hold_classes.tcl  Hold buffers of a routed level by path class
# ============================================================================
# Environment: HOLD_DB (routed database), HOLD_SPEF (fast-corner SPEF),
# HOLD_SDC (one mode's constraints), HOLD_BLOCK_LIBS (the blocks' fast
# views) and HOLD_OUT (report). One corner is loaded, as sign-off times one
# corner a session.

foreach name {HOLD_DB HOLD_SPEF HOLD_SDC HOLD_BLOCK_LIBS HOLD_OUT} {
    if {![info exists ::env($name)]} { error "hold_classes: $name is not set" }
}
source [file join [file dirname [info script]] ../flow/common/asap7.tcl]
foreach lib [concat [asap7_liberty FF] [glob $::asap7_dir/lib/NLDM/fakeram_256x*.lib] $::env(HOLD_BLOCK_LIBS)] {
    read_liberty $lib
}
read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc is_hold {inst} { string match hold* [$inst getName] }

# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------
# Each hold buffer is traced back to the first driver that is not a hold
# buffer, and forward to every pin that its chain reaches.
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc root_driver {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} { return [list port [[lindex $bterms 0] getName]] }
            return [list none [$net getName]]
        }
        set inst [$driver getInst]
        if {![is_hold $inst]} { return [list iterm $driver] }
        set net [input_net $inst]
    }
}

proc sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_hold $inst]} {
                lappend pending [output_net $inst]
            } else {
                lappend found [list iterm $iterm]
            }
        }
        foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
proc pin_kind {entry} {
    lassign $entry type object
    if {$type ne "iterm"} { return $type }
    set inst [$object getInst]
    set master [$inst getMaster]
    set pin [[$object getMTerm] getName]
    if {[string match fakeram* [$master getName]]} { return sram }
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} { return port }
    if {[$master isBlock]} {
        if {[string match scan_* $pin]} { return tile_scan }
        return tile
    }
    if {$pin eq "SI"} { return scan }
    if {[regexp {sync|synchron} [$inst getName]]} { return sync }
    return cell
}

proc path_class {source sink} {
    set from [pin_kind $source]
    set to   [pin_kind $sink]
    if {$to in {scan tile_scan} || $from eq "tile_scan"} { return "scan hops" }
    if {$from eq "sram" || $to eq "sram"} { return "SRAM pins" }
    if {$to eq "sync"} { return "synchronizers" }
    if {$from eq "tile" && $to eq "tile"} { return "tile to tile links" }
    if {$to eq "tile"} { return "top to tile links" }
    if {$from eq "tile"} { return "tile to top links" }
    if {$from eq "port" || $to eq "port"} { return "ports" }
    return "register to register"
}

set classes {"scan hops" "top to tile links" "tile to top links" "tile to tile links" "SRAM pins" "synchronizers" "ports" "register to register"}
foreach class $classes {
    set count($class) 0
    set ends($class) {}
}

set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set source [root_driver [input_net $inst]]
    set chosen ""
    foreach sink [sinks [output_net $inst]] {
        set class [path_class $source $sink]
        if {$chosen eq "" || [lsearch $classes $class] < [lsearch $classes $chosen]} { set chosen $class }
        lassign $sink type object
        if {$type eq "iterm"} {
            set to "[[$object getInst] getName]/[[$object getMTerm] getName]"
        } else {
            set to $object
        }
        lappend ends($class) $to
        regsub -all {\\?\[[0-9]+\\?\]} $to {[*]} to
        regsub -all {_[0-9]+_} $to {_*_} to
        incr target($class,$to)
    }
    if {$chosen eq ""} { error "hold_classes: [$inst getName] reaches no pin" }
    incr count($chosen)
    lassign $source type object
    if {$type eq "iterm"} {
        set from "[[$object getInst] getName]/[[$object getMTerm] getName]"
    } else {
        set from $object
    }
    regsub -all {\\?\[[0-9]+\\?\]} $from {[*]} from
    regsub -all {_[0-9]+_} $from {_*_} from
    incr origin($chosen,$from)
}

# ----------------------------------------------------------------------------
# Clock arrivals at the repaired ends
# ----------------------------------------------------------------------------
# start is the arrival at the path's startpoint (a register's output or an
# input port, whose delay counts from its reference register), capture the
# capture clock's arrival, and need the delay that the path must take from
# its startpoint: capture less start, plus uncertainty and the hold check.
set report [open $::env(HOLD_OUT) w]
puts $report "hold buffers: $total in $::env(HOLD_DB)"
puts $report "constraints:  $::env(HOLD_SDC)"
puts $report [format "%-22s %7s %7s %7s %9s %10s %9s %9s" class buffers ends timed start_ps capture_ps need_ps slack_ps]
puts $report [string repeat - 86]
set counted 0
foreach class $classes {
    incr counted $count($class)
    set names [lsort -unique $ends($class)]
    set pins {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin ne ""} { lappend pins $pin }
    }
    set timed 0
    set start 0.0
    set capture 0.0
    set need 0.0
    set slack 0.0
    if {[llength $pins]} {
        foreach end [sta::find_timing_paths -path_delay min -to $pins -endpoint_path_count 1 -group_path_count [llength $pins] -unique_paths_to_endpoint] {
            incr timed
            set first   [get_property [lindex [get_property $end points] 0] arrival]
            set start   [expr {$start + $first}]
            set capture [expr {$capture + [$end target_clk_delay] * 1e12}]
            set need    [expr {$need + [$end data_required_time] * 1e12 - $first}]
            set slack   [expr {$slack + [$end slack] * 1e12}]
        }
    }
    if {$timed} {
        puts $report [format "%-22s %7d %7d %7d %9.1f %10.1f %9.1f %9.1f" $class $count($class) [llength $names] $timed \
            [expr {$start / $timed}] [expr {$capture / $timed}] [expr {$need / $timed}] [expr {$slack / $timed}]]
    } else {
        puts $report [format "%-22s %7d %7d %7d %9s %10s %9s %9s" $class $count($class) [llength $names] 0 - - - -]
    }
}
puts $report [string repeat - 86]
puts $report [format "%-22s %7d" total $counted]

# Largest sources (buffers) and ends (pins) of each class, indices folded
foreach class $classes {
    puts $report ""
    puts $report "$class:"
    foreach {table label} {origin from target to} {
        set list {}
        foreach key [array names $table "$class,*"] {
            lappend list [list [string range $key [string length $class,] end] [set ${table}($key)]]
        }
        foreach item [lrange [lsort -integer -decreasing -index 1 $list] 0 5] {
            puts $report [format "  %-4s %6d  %s" $label [lindex $item 1] [lindex $item 0]]
        }
    }
}
close $report
if {$counted != $total} { error "hold_classes: $counted buffers classed of $total" }
