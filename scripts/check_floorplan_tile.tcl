# ============================================================================
# check_floorplan_tile.tcl  Tile against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] ../flow/common/load.tcl]

# The placed tile by default, the routed one with CHECK_STAGE=final
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]

load_technology
read_db $build/$stage.odb
load_constraints

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set failures 0

proc result {name ok value} {
    global failures
    if {$ok} {
        puts [format "check %-22s pass  %s" $name $value]
    } else {
        puts [format "check %-22s FAIL  %s" $name $value]
        incr failures
    }
}

proc um {dbu} { expr {$dbu / 1000.0} }

set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The spare cells that the tree stage adds are unclocked by design, so a
# warning that lists only spare pins is dropped on the routed tile.
set setup_report [expr {$stage eq "final" ? "check_setup_final.rpt" : "check_setup.rpt"}]
check_setup -verbose > $build/$setup_report
set channel [open $build/$setup_report]
set lines [split [string trim [read $channel]] \n]
close $channel
set unconstrained {}
set warning {}
set pins {}
foreach line [concat $lines [list "Warning: end"]] {
    if {[string match "Warning:*" $line]} {
        set spare_only [expr {[llength $pins] && [llength [lsearch -all -not -glob $pins spare_*]] == 0}]
        if {$warning ne "" && !($stage eq "final" && $spare_only)} { lappend unconstrained $warning {*}$pins }
        set warning $line
        set pins {}
    } elseif {[string trim $line] ne ""} {
        lappend pins [string trim $line]
    }
}
result constrained [expr {![llength $unconstrained]}] "[llength $unconstrained] lines in $setup_report"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set cells 0
set slvt 0
set outside_core 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst; continue }
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside_core
    }
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set utilization [expr {$cell_area / $core_area}]
set aspect [expr {[$die dx] / double([$die dy])}]

# The floorplan's own plan, from its report
set plan {}
set channel [open $build/floorplan.rpt]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { dict set plan {*}$line }
}
close $channel
foreach key {synthesized_area_um2 scan_swap_area_um2 growth_plan aspect_plan} {
    if {![dict exists $plan $key]} { error "floorplan.rpt has no $key" }
}

# The routed tile is held to 58% within 3 points. Before the tree and
# repair, the floorplan's own plan is held to that band instead: the
# synthesized cells, the scan swap and the growth allowance from its
# report, over the core of this database.
set target 0.58
set band   0.03
if {$stage eq "final"} {
    result utilization [expr {abs($utilization - $target) <= $band}] \
        [format "%.1f%% of %.0f um2 routed (58%% within 3 points)" [expr {100 * $utilization}] $core_area]
} else {
    set planned [expr {([dict get $plan synthesized_area_um2] + [dict get $plan scan_swap_area_um2]) \
                       * (1 + [dict get $plan growth_plan]) / $core_area}]
    result utilization [expr {abs($planned - $target) <= $band && $utilization <= $target + $band}] \
        [format "%.1f%% planned after tree and repair (58%% within 3 points), %.1f%% placed, of %.0f um2" \
             [expr {100 * $planned}] [expr {100 * $utilization}] $core_area]
}

# The aspect target is the floorplan's own, the one that brings the node
# nearest 1.2 : 1
set aspect_plan [dict get $plan aspect_plan]
result aspect [expr {abs($aspect - $aspect_plan) <= 0.03}] \
    [format "%.3f, die %.2f x %.2f um (plan %.2f)" $aspect [um [$die dx]] [um [$die dy]] $aspect_plan]
result slvt_share [expr {$slvt <= 0.25 * $cells}] [format "%.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
result keep_out [expr {$outside_core == 0}] "$outside_core cells outside the core"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set illegal 0
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} { incr illegal }
    if {![$macro isFixed]} { incr illegal }
}
result macros [expr {$illegal == 0}] "[llength $macros] macros, $illegal illegal"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getName] ni {VDD VSS}} { incr open_supply }
    }
}
result supply_pins [expr {$open_supply == 0}] "$open_supply supply pins off VDD and VSS"
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    result grid_$net $ok [expr {$ok ? "connected" : $message}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $layer
}

proc bus {prefix width} { lmap i [lrange [lsearch -all [lrepeat $width x] x] 0 end] { format "%s\[%d\]" $prefix $i } }

set west [list ring_in_valid {*}[bus ring_in_data 256] chain_in_valid {*}[bus chain_in_data 256] chain_in_stop]
set east [list ring_out_valid {*}[bus ring_out_data 256] chain_out_valid {*}[bus chain_out_data 256] chain_out_stop]
set south [list core_clk core_rst_n scan_en {*}[bus scan_in 4] {*}[bus scan_out 4] {*}[bus tile_user 4]]

set wrong_side 0
set unaligned 0
set out_of_order 0
set wrong_layer 0
set last_y -1
foreach west_pin $west east_pin $east {
    lassign [pin_place $west_pin] wx wy wl
    lassign [pin_place $east_pin] ex ey el
    if {$wx != [$die xMin] && $wx > [$die xMin] + 1000} { incr wrong_side }
    if {$ex < [$die xMax] - 1000} { incr wrong_side }
    if {$wy != $ey} { incr unaligned }
    if {$wy <= $last_y} { incr out_of_order }
    set last_y $wy
    foreach layer [list $wl $el] { if {$layer ni {M4 M6}} { incr wrong_layer } }
}
foreach name $south {
    lassign [pin_place $name] x y layer
    if {$y > [$die yMin] + 1000} { incr wrong_side }
    if {$layer ni {M5}} { incr wrong_layer }
}
lassign [pin_place core_clk] clock_x
set clock_offset [expr {abs([um $clock_x] - [um [$die xMax]] / 2)}]
result pin_sides [expr {$wrong_side == 0}] "$wrong_side pins off their edge"
result pin_order [expr {$out_of_order == 0}] "$out_of_order west pins out of order south to north"
result pin_alignment [expr {$unaligned == 0}] "$unaligned east pins off their west pin's y"
result clock_pin [expr {$clock_offset <= 1.0}] [format "core_clk %.2f um from the south edge centre" $clock_offset]
result pin_layers [expr {$wrong_layer == 0}] "$wrong_layer pins off M4 and M6 (sides) or M5 (south)"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set high_supply 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > 6} { incr high_supply }
        }
    }
}
result routing_layers [expr {$top_layer eq "M6" && $high_supply == 0}] "signals up to $top_layer, $high_supply supply shapes above M6"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is followed from its scan input through SI and QN to the
# lockup latch that drives its scan output. Repair may have put buffers or
# inverters on the way, and these are followed too.
proc scan_next {net} {
    set nets [list $net]
    set found {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $inst
            } elseif {$pin eq "D" && $master eq $::asap7_lockup_cell} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

set chained 0
set chains_ok 0
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$length <= 20000} {
        set next [scan_next $net]
        if {[llength $next] != 1} break
        set inst [lindex $next 0]
        if {[[$inst getMaster] getName] eq $::asap7_lockup_cell} {
            set out [[$inst findITerm Q] getNet]
            for {set hops 0} {$hops < 8 && [$out getName] ne "scan_out\[$chain\]"} {incr hops} {
                foreach iterm [$out getITerms] {
                    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                        set out [[[$iterm getInst] findITerm Y] getNet]
                    }
                }
            }
            set ended [expr {[$out getName] eq "scan_out\[$chain\]"}]
            break
        }
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$ended} { incr chains_ok }
    incr chained $length
    lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SI] ne ""} { incr scan_flops }
}
result scan_chains [expr {$chains_ok == 4}] "$chains_ok of 4 chains end in a lockup latch on scan_out, lengths $lengths"
result scan_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

# The scan enable must reach every scan flop through a buffer tree
set nets [list [[$block findBTerm scan_en] getNet]]
set largest 0
set buffers 0
set enables 0
for {set i 0} {$i < [llength $nets]} {incr i} {
    set fanout 0
    foreach iterm [[lindex $nets $i] getITerms] {
        if {![$iterm isInputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            incr buffers
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            incr enables
        }
    }
    set largest [expr {max($largest, $fanout)}]
}
result scan_enable_tree [expr {$enables >= $scan_flops && $largest <= 64}] \
    "$buffers buffers, $enables scan enables, largest fanout $largest"

set plain 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[regexp {^(DFF|DHL)} [[$inst getMaster] getName]]} { incr plain }
}
result scan_flops [expr {$plain == 0}] "$plain registers without scan"

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
