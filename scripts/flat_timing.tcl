# ============================================================================
# flat_timing.tcl  Setup and hold across the hierarchy, one corner
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/asap7.tcl

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc check_fail {reason} {
    puts "CHECK FAIL $::check_name: $reason"
    exit 1
}

# Run a report, print it and return its text
proc captured {script} {
    sta::redirect_string_begin
    set status [catch { uplevel 1 $script } result]
    set text [sta::redirect_string_end]
    if {$status} { error $result }
    puts -nonewline $text
    return $text
}

set top      [setting TIMING_TOP]
set netlist  [setting TIMING_NETLIST]
set blocks   [setting TIMING_BLOCKS]
set spef     [setting TIMING_SPEF]
set sdc      [setting TIMING_SDC]
set corner   [setting TIMING_CORNER SS]
set def      [setting TIMING_DEF]
set mode     [file rootname [file tail $sdc]]
if {[info exists ::env(TIMING_CHECK_NAME)]} {
    set check_name $::env(TIMING_CHECK_NAME)
} elseif {![info exists check_name]} {
    set check_name flat_timing_${mode}_[string tolower $corner]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {$top eq "" || $sdc eq ""} { check_fail "TIMING_TOP and TIMING_SDC must be set" }
if {$netlist eq "" && $def eq ""} { check_fail "TIMING_NETLIST or TIMING_DEF must be set" }
if {$corner ni {SS FF}} { check_fail "corner $corner is neither SS nor FF" }
foreach path [concat $netlist $blocks $spef $sdc $def] {
    if {![file readable $path]} { check_fail "cannot read $path" }
}
# Block SPEFs are given as module=file, one file for every instance of it
set block_spefs {}
foreach pair [setting TIMING_BLOCK_SPEFS] {
    if {![regexp {^([^=]+)=(.+)$} $pair -> module file]} { check_fail "block SPEF '$pair' is not module=file" }
    if {![file readable $file]} { check_fail "cannot read $file" }
    dict set block_spefs $module $file
}
if {$def ne "" && [llength $blocks]} { check_fail "a DEF stands for one level, without blocks" }

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
set rams {fakeram_256x128 fakeram_256x64}
if {[catch {
    if {[info commands suppress_message] ne ""} { suppress_message STA 1212 }
    foreach lib [asap7_liberty $corner] { read_liberty $lib }
    foreach ram $rams { read_liberty $::asap7_dir/lib/NLDM/$ram.lib }
    if {[info commands read_lef] ne ""} {
        read_lef $::asap7_tech_lef
        foreach lef $::asap7_cell_lefs { read_lef $lef }
        foreach ram $rams { read_lef $::asap7_dir/lef/$ram.lef }
    }
    if {$def ne ""} {
        read_def $def
    } else {
        foreach file [concat $blocks $netlist] { read_verilog $file }
        # The router's database flattens the design unless told otherwise, and
        # the top SPEF then finds no pins on the tile boundaries.
        if {[llength $blocks] && [info commands read_lef] ne ""} {
            link_design -hier $top
        } else {
            link_design $top
        }
    }
} error]} {
    check_fail "design not loaded: $error"
}
if {[llength [get_cells *]] == 0} { check_fail "$top has no cells" }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set estimated ""
set spef_instances {}
if {$spef ne "" || [dict size $block_spefs]} {
    if {[catch {
        if {$spef ne ""} { read_spef $spef }
        # Instances are taken from the netlist, because a tool may flatten
        # or rename the modules as it links them.
        set text [read [set handle [open $netlist]]]
        close $handle
        dict for {module file} $block_spefs {
            foreach {match instance} [regexp -all -inline "\\m$module\\s+(\\S+)\\s*\\(" $text] {
                read_spef -path $instance $file
                dict lappend spef_instances $module $instance
            }
        }
    } error]} {
        check_fail "parasitics not read: $error"
    }
    foreach module [dict keys $block_spefs] {
        if {![dict exists $spef_instances $module]} {
            check_fail "no instance of $module for its SPEF"
        }
        puts "parasitics: [llength [dict get $spef_instances $module]] instances of $module"
    }
    foreach module [concat [dict keys $block_spefs] [setting TIMING_BLOCK_MODULES]] {
        if {![dict exists $block_spefs $module]} { check_fail "no SPEF for the instances of $module" }
    }
    if {$spef eq ""} {
        set estimated "the blocks' SPEF files only, no wire parasitics on the top"
    } else {
        # A net that crosses a block boundary is cut in two by the SPEF files, and
        # the report counts each part as partly annotated, so such nets are
        # counted apart. Drivers of nets without loads, such as an unused adder
        # carry, get no wires from the extractor and are left out.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> reported]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
            check_fail "parasitic annotation report not understood"
        }
        if {[catch {
            set block_instances [concat {*}[dict values $spef_instances]]
            set missing {}
            set boundary 0
            set section ""
            foreach line [split $annotation "\n"] {
                if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} { continue }
                if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} { continue }
                set pin [get_pins -quiet $name]
                set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
                if {$pin eq "" && [get_ports -quiet $name] eq ""} { check_fail "annotation report names unknown pin $name" }
                if {$net eq ""} { continue }
                set sides {}
                set loads 0
                foreach other [get_pins -quiet -of_objects $net] {
                    set first [lindex [split [get_full_name $other] /] 0]
                    dict set sides [expr {$first in $block_instances ? $first : "top"}] 1
                    if {[get_property $other direction] eq "input"} { incr loads }
                }
                foreach port [get_ports -quiet -of_objects $net] {
                    dict set sides top 1
                    if {[get_property $port direction] eq "output"} { incr loads }
                }
                if {$loads == 0} { continue }
                if {[dict size $sides] > 1} {
                    incr boundary
                } else {
                    lappend missing "$name ($section)"
                }
            }
        } error]} {
            check_fail "annotation not checked: $error"
        }
        puts "parasitics: $reported drivers unannotated and $partial partly, $boundary of them on block boundaries"
        if {[llength $missing]} {
            check_fail "parasitics missing on [llength $missing] loaded nets, such as [lindex $missing 0]"
        }
    }
} elseif {$def ne "" && [info commands estimate_parasitics] ne ""} {
    source $::asap7_rc_script
    estimate_parasitics -placement
    set estimated "placement estimates"
} else {
    set estimated "no wire parasitics at all"
}
if {$estimated ne ""} {
    puts "############################################################################"
    puts "##  NO SPEF: timed with $estimated, not with extracted wires."
    puts "##  The figures below prove the mechanics only, and the check fails."
    puts "############################################################################"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC is read after the parasitics and with the tree marked as built,
# because its port budgets count from the clock arrival that it measures as
# it is read. The functional tile constraints hold scan_en low only when told
# that they are read for sign-off.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) 1

# Port reference
# The port budgets count from the register that the level's own sign-off
# chose near the mean clock arrival. Sign-off sees the blocks as macros and
# counts the macros' clock pins into the mean, so a mean taken again over
# the flat design picks another register. The flat copy of the SDC
# therefore takes the register named in sign-off's effective SDC of the
# same mode and corner (TIMING_REFERENCE).
set flat_blocks [concat {*}[dict values $spef_instances]]
set reference_pins {}
set reference_sdc [setting TIMING_REFERENCE]
if {[llength $flat_blocks]} {
    if {$reference_sdc eq ""} { check_fail "TIMING_REFERENCE must name sign-off's effective SDC for a design with blocks" }
    if {![file readable $reference_sdc]} { check_fail "cannot read $reference_sdc" }
    set channel [open $reference_sdc]
    foreach line [split [read $channel] \n] {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} continue
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
            close $channel
            check_fail "reference line without a clock in $reference_sdc: $line"
        }
        dict set reference_pins $clock $pin 1
    }
    close $channel
}
proc at_top_mean_arrival {clock} {
    if {![dict exists $::reference_pins $clock]} { check_fail "$::reference_sdc names no reference pin of $clock" }
    set names [dict keys [dict get $::reference_pins $clock]]
    if {[llength $names] != 1} { check_fail "$::reference_sdc names [llength $names] reference pins of $clock" }
    set pin [get_pins -quiet [lindex $names 0]]
    if {[llength $pin] != 1} { check_fail "reference pin [lindex $names 0] of $clock is not in the flat design" }
    puts "port reference: [lindex $names 0], as sign-off chose for $clock"
    return [list -clock $clock -reference_pin $pin]
}
if {[llength $flat_blocks]} {
    set text [read [set channel [open $sdc]]]
    close $channel
    set count [regsub -all {\mat_mean_arrival\M} $text at_top_mean_arrival text]
    set work [setting TIMING_WORK $root/build/checks]
    file mkdir $work
    set flat_sdc "$work/flat_[pid]_[file tail $sdc]"
    set channel [open $flat_sdc w]
    puts $channel "# Flat copy of $sdc, port reference as sign-off chose it\n"
    puts -nonewline $channel [string map [list {[file dirname [info script]]} "\"[file dirname [file normalize $sdc]]\""] $text]
    close $channel
    puts "port reference: $count at_mean_arrival calls of $sdc take sign-off's register"
    set sdc $flat_sdc
}
if {[catch { read_sdc $sdc } error]} { check_fail "constraints not read: $error" }
if {[llength [all_clocks]] == 0} { check_fail "$sdc defines no clock" }
set_propagated_clock [all_clocks]

if {[info exists load_only]} { return }

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
puts "flat timing: $top, mode $mode, corner $corner, [llength [get_cells -hierarchical *]] instances"
set slack {}
set internal {}
if {[catch {
    foreach {check delay} {setup max hold min} {
        report_checks -path_delay $delay -format full_clock_expanded -digits 1 -group_path_count 3
        set text [captured { report_worst_slack -$delay -digits 1 }]
        if {![regexp {worst slack\s+\S*\s*(-?[0-9.]+|INF)} $text -> value]} {
            error "worst $check slack not understood: $text"
        }
        set text [captured { report_tns -$delay -digits 1 }]
        if {![regexp {tns\s+\S*\s*(-?[0-9.]+)} $text -> total]} {
            error "total $check slack not understood: $text"
        }
        dict set slack $check [list $value $total]

        # Port budgets count from a mean arrival that, when flat, takes in the
        # tiles' registers too, so the paths between registers are shown apart.
        set text [captured {
            report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] \
                -path_delay $delay -format slack_only -digits 1
        }]
        set inside INF
        foreach {line group value} [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+)\s*$} $text] {
            if {$inside eq "INF" || $value < $inside} { set inside $value }
        }
        dict set internal $check $inside
    }
} error]} {
    check_fail "timing report failed: $error"
}

puts [format "%-6s %12s %12s %22s" check "WNS (ps)" "TNS (ps)" "WNS reg to reg (ps)"]
set failures {}
foreach check {setup hold} {
    lassign [dict get $slack $check] value total
    puts [format "%-6s %12s %12s %22s" $check $value $total [dict get $internal $check]]
    if {$value ne "INF" && $value < 0} { lappend failures "$check WNS $value ps" }
}
if {[dict get $slack setup] eq {INF 0.0} && [dict get $slack hold] eq {INF 0.0}} {
    check_fail "no path was timed"
}

if {$estimated ne ""} {
    set figures [expr {[llength $failures] ? [join $failures ", "] : "slack met"}]
    check_fail "no SPEF, timed with $estimated ($figures)"
}
if {[llength $failures]} { check_fail [join $failures ", "] }
puts "CHECK PASS $check_name"
exit 0
