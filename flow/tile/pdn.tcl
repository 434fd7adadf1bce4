# ============================================================================
# pdn.tcl  Tile power grid
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------
# The M6 straps are the tile's supply pins, where the node's M7 straps land.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

# x centres of the supply straps on a vertical layer, in um
proc pdn_strap_centres {layer_name} {
    set centres {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            }
        }
    }
    return [lsort -real -unique $centres]
}
