# ============================================================================
# clock_skew.tcl  Clock skew over every register, blocks included
# ============================================================================

set skew_limit 100.0

set mode [file rootname [file tail [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : ""}]]]
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "SS"}]
set check_name clock_skew_${mode}_[string tolower $corner]
if {[info exists ::env(TIMING_CHECK_NAME)]} { set check_name $::env(TIMING_CHECK_NAME) }
set load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# ----------------------------------------------------------------------------
# Latency of every register clock pin
# ----------------------------------------------------------------------------
# The skew is the spread of network latency over all sinks of one clock. It
# is measured on nominal delays: the derates would add 10% of the whole
# latency, common trunk included, which the slack reports credit back.
if {[catch {
    unset_timing_derate
    set text [captured { report_clock_latency -digits 1 }]
} error]} {
    check_fail "latency report failed: $error"
}

set clock ""
set worst {}
set earliest {}
set latest {}
foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} { continue }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
        if {$clock eq ""} { check_fail "latency line before any clock: $line" }
        dict set earliest $clock [expr {[dict exists $earliest $clock] ? min($low, [dict get $earliest $clock]) : $low}]
        dict set latest $clock [expr {[dict exists $latest $clock] ? max($high, [dict get $latest $clock]) : $high}]
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+skew\s*$} $line -> value]} {
        if {$clock eq ""} { check_fail "skew line before any clock: $line" }
        if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
            dict set worst $clock $value
        }
    }
}
foreach object [all_clocks] {
    set clock [get_property $object name]
    set sinks [llength [all_registers -clock $clock -clock_pins]]
    if {$sinks > 1 && ![dict exists $worst $clock]} { check_fail "no skew reported for $clock" }
}
if {[dict size $worst] == 0} { check_fail "no clock reaches a register" }

puts [format "%-12s %10s %12s %12s %10s %10s" clock registers "min latency" "max latency" "skew (ps)" "limit"]
set failures {}
dict for {clock value} $worst {
    set sinks [llength [all_registers -clock $clock -clock_pins]]
    set low  [expr {[dict exists $earliest $clock] ? [dict get $earliest $clock] : "-"}]
    set high [expr {[dict exists $latest $clock] ? [dict get $latest $clock] : "-"}]
    puts [format "%-12s %10d %12s %12s %10.1f %10.1f" $clock $sinks $low $high $value $skew_limit]
    if {$value > $skew_limit} { lappend failures "$clock skew $value ps" }
}

if {$estimated ne ""} {
    set figures [expr {[llength $failures] ? [join $failures ", "] : "skew within $skew_limit ps"}]
    check_fail "no SPEF, timed with $estimated ($figures)"
}
if {[llength $failures]} { check_fail "[join $failures ", "] over $skew_limit ps" }
puts "CHECK PASS $check_name"
exit 0
