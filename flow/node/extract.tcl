# ============================================================================
# extract.tcl  Node parasitics as sign-off extracts them
# ============================================================================

# Runs in the open tool, which sign-off extracts with. The router's own
# extraction read the long wires of the top's clock line 6 to 11 ps a
# stage faster (run n24), so the skew rounds of the ECO balance on this one.
source [file join [file dirname [info script]] ../common/asap7.tcl]

read_lef $::asap7_tech_lef
foreach lef $::asap7_cell_lefs { read_lef $lef }
foreach sram {fakeram_256x128 fakeram_256x64} { read_lef $::asap7_dir/lef/$sram.lef }
read_lef $::env(TILE_LEF)
read_def $::env(EXTRACT_DEF)

# The cut layers take the platform's via resistances, which the
# technology LEF leaves out
set file [open $::asap7_rc_script]
set text [read $file]
close $file
foreach {line cut kilohms} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::asap7_rcx_rules
write_spef $::env(EXTRACT_SPEF)
