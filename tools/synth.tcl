# ============================================================================
# synth.tcl  Synthesis of one level with gatesyn
# ============================================================================
# gatesyn tools/synth.tcl TOP FILELIST SDC OUT_DIR

lassign $argv top filelist sdc out_dir
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/asap7.tcl
file mkdir $out_dir
file delete -force $out_dir/stages

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_liberty {*}[asap7_liberty SS {RVT LVT SLVT}]
read_lef -tech $::asap7_tech_lef
read_lef -library {*}$::asap7_cell_lefs
set_dont_use $::asap7_dont_use
set_tie_cells -high $::asap7_tie_high -low $::asap7_tie_low
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, so that the register-by-register
# checks of the netlist against the RTL can follow every bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
foreach line [split [string trim [read [set channel [open $filelist]]]] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $channel
read_rtl -top $top {*}$sources
link_design $top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# estimate must not add the tree's depth to them.
set_clock_latency 0 [all_clocks]
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The estimate met the clock where the placed netlist at the slow corner
# missed it by up to 190 ps in the MAC sums, so synthesis aims at 85%.
set_layout_estimate -figures {aim 0.85}
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
write_netlist $out_dir/synth.v
