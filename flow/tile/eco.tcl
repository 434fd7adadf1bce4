# ============================================================================
# eco.tcl  Timing repair on the routed tile with incremental routing
# ============================================================================

source [file join [file dirname [info script]] ../common/load.tcl]
source $root/flow/tile/links.tcl

set ::clock_tree_built 1
load_technology_corners
read_db $build/route.odb
load_constraints
tile_keep_link_drivers
load_layers
load_clock_wires

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads
set hold_margin 5
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so both corners share a SPEF.
proc extract_and_read {spef} {
    extract_parasitics -ext_model_file $::asap7_rcx_rules
    write_spef $spef
    read_spef $spef
}

proc report_stage {name} {
    set report [open $::build/$name.rpt w]
    puts $report [format "wns_ps           %.1f" [worst_slack -max]]
    puts $report [format "tns_ps           %.1f" [total_negative_slack -max]]
    puts $report [format "hold_wns_ps      %.1f" [worst_slack -min]]
    puts $report [format "hold_tns_ps      %.1f" [total_negative_slack -min]]
    close $report
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::build/${name}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $::build/${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/${name}_limits.rpt
    report_clock_skew -digits 1 > $::build/${name}_skew.rpt
}

extract_and_read $build/route.spef
report_stage route

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every net's connections before the repair, so that the nets it touches
# can be rerouted and all others keep their wires.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [net_signatures]
set existing {}
foreach inst [$block getInsts] { dict set existing [$inst getName] [[$inst getMaster] getName] }

remove_fillers
global_route -start_incremental
repair_design

# Sign-off's extraction read a few ps worse than the router's estimate on
# the chain inputs (runs r08 and r09), so setup is repaired with a margin.
set setup_margin 20
repair_timing -setup -setup_margin $setup_margin

# Setup repair leaves the clock gates' enable checks as they are. The chain
# entry gate drives about 500 registers, so its clock runs some 200 ps ahead
# of the mean, and its enable comes from chain_in_valid. Placed mid-core in
# RVT it missed its check by 36 ps at the slow corner (run r41), so a gate
# short of the margin takes the SLVT cell, whose setup time at the slow
# corner is about 34 ps against 57 ps in RVT.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICGx* $master]} continue
    set end [lindex [sta::find_timing_paths -path_delay max -to [get_pins [$inst getName]/ENA]] 0]
    if {$end eq "" || [get_property $end slack] >= $setup_margin} continue
    regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster
    if {$faster eq $master} continue
    $inst swapMaster [[ord::get_db] findMaster $faster]
    puts [format "eco: %s %.1f ps short of the margin at its enable, %s -> %s" [$inst getName] \
        [expr {$setup_margin - [get_property $end slack]}] $master $faster]
}

# Hold is repaired against the margin added to the hold uncertainty, and the
# constraints are read again after it.
set_clock_uncertainty -hold [expr {10 + $hold_margin}] [all_clocks]

# The repair also pads endpoints that already meet hold with a few ps to
# spare. In the three-unit tile that stacked two more buffers on exit paths
# with 18 ps of hold slack at the fast corner and took 53 ps of their setup
# slack (run r23), so only what is short of the margin is repaired.
with_hold_cells { tile_repair_hold -hold_margin -0.1 }
read_sdc $sdc

# Hold padding on the chain inputs takes back part of the setup margin, so
# setup is repaired once more by sizing, which leaves the padding in place.
repair_timing -setup -setup_margin $setup_margin -skip_buffering

tile_check_link_drivers

# Cells that the repair left alone keep their places, so that only new and
# resized cells move in legalization.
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
set touched 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL" && [$net getWire] ne ""} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------
filler_placement $::asap7_fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build/final_drc.rpt -droute_time_limit 1800 -verbose 1
set antennas [check_antennas -report_file $build/final_antenna.rpt]
puts "eco: $antennas antenna violations"

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat [list $::asap7_tap_cell] $::asap7_fill_cells] $build/final.v

extract_and_read $build/final.spef
report_stage final
report_design_area
