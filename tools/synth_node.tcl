# ============================================================================
# synth_node.tcl  Synthesis of the node top with gatesyn
# ============================================================================
# gatesyn tools/synth_node.tcl FILELIST SDC OUT_DIR [TILE_LIB]

lassign $argv filelist sdc out_dir tile_lib
set top  stilbite_node
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/asap7.tcl
file mkdir $out_dir
file delete -force $out_dir/stages

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The macros come last, because the first file sets the units.
set macro_libs [list $::asap7_dir/lib/NLDM/fakeram_256x128.lib $::asap7_dir/lib/NLDM/fakeram_256x64.lib]
if {$tile_lib ne ""} {
    lappend macro_libs $tile_lib
}
read_liberty {*}[asap7_liberty SS {RVT LVT SLVT}] {*}$macro_libs
read_lef -tech $::asap7_tech_lef
read_lef -library {*}$::asap7_cell_lefs

# The eight reset synchronizer stages that are cleared asynchronously have
# no scan twin, so DFFASRHQNx1 is freed for them alone.
set node_dont_use [lsearch -all -inline -not -exact $::asap7_dont_use DFFASRHQN*]
set_dont_use $node_dont_use
set_tie_cells -high $::asap7_tie_high -low $::asap7_tie_low
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
foreach line [split [string trim [read [set channel [open $filelist]]]] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $channel

# Without timing views the tile is read from its RTL port list only.
if {$tile_lib eq ""} {
    read_rtl -top $top -blackbox stilbite_tile {*}$sources
} else {
    read_rtl -top $top {*}$sources
}
link_design $top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc

set_clock_latency 0 [all_clocks]
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
set_layout_estimate -figures {aim 0.85}
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
write_netlist $out_dir/synth.v
