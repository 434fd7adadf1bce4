# ============================================================================
# views.tcl  Tile Liberty timing view for one corner
# ============================================================================

source [file join [file dirname [info script]] ../common/load.tcl]

# One corner a session: with both loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the node.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
set ::timing_view 1
load_technology_corners [list $corner]
read_db $build/final.odb
load_constraints
read_spef $build/final.spef

write_timing_model -library_name stilbite_tile_$corner -cell_name stilbite_tile \
    $build/stilbite_tile_$corner.lib.new
file rename -force $build/stilbite_tile_$corner.lib.new $build/stilbite_tile_$corner.lib

# ----------------------------------------------------------------------------
# Register latency
# ----------------------------------------------------------------------------
# The view's clock tree path is the shortest one to a register. The node
# balances its own registers against the mean, which this report gives,
# from the clock pin to the registers, without derates. The node's skew
# check counts the earliest early and the latest late arrival of either
# edge, which lie some 10 ps outside the mid-points even without derates,
# so the report gives those bounds too.
unset_timing_derate
set half [expr {[get_property [get_clocks core_clk] period] / 2}]
set latencies {}
set bounds {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set at [string first "(core_clk ^) r " $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + 15}] end] %f:%f early late] == 2} {
        lappend latencies [expr {($early + $late) / 2}]
        lappend bounds $early $late
    }
    if {[regexp {\(core_clk v\) r \S+ f (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        lappend bounds [expr {$early - $half}] [expr {$late - $half}]
    }
}
if {![llength $latencies]} { error "views: no register latency measured" }
set report [open $build/clock_latency_$corner.rpt w]
puts $report [format "registers     %d" [llength $latencies]]
puts $report [format "min_ps        %.1f" [tcl::mathfunc::min {*}$latencies]]
puts $report [format "max_ps        %.1f" [tcl::mathfunc::max {*}$latencies]]
puts $report [format "mean_ps       %.1f" [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
puts $report [format "low_ps        %.1f" [tcl::mathfunc::min {*}$bounds]]
puts $report [format "high_ps       %.1f" [tcl::mathfunc::max {*}$bounds]]
close $report
