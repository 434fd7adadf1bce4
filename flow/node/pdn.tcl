# ==========================================================================
# pdn.tcl  Node power grid from M1 rails to the M9 mesh
# ==========================================================================

source [file join [file dirname [info script]] geometry.tcl]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes in um
set m5_width  0.120 ; set m5_spacing 0.072 ; set m5_pitch  5.400 ; set m5_offset 0.300
set m6_width  0.288 ; set m6_spacing 0.096 ; set m6_pitch  5.400 ; set m6_offset 0.513
set m7_width  0.544 ; set m7_spacing 0.416 ; set m7_pitch 10.800 ; set m7_offset 2.000
set m8_width  1.600 ; set m8_spacing 1.600 ; set m8_pitch 21.600 ; set m8_offset 4.000
set m9_width  1.600 ; set m9_spacing 1.600 ; set m9_pitch 21.600 ; set m9_offset 4.000

# Node grid
# M5 and M6 feed the rows outside the tiles. M7 runs over the whole core
# and joins the strip, the gap, the channels and the tile pins to the M8
# and M9 mesh, whose M9 straps are the supply pins. At a pitch of 10.8 um
# two M7 pairs cross the priors column and leave about 220 of its 261
# tracks to the port wires.
define_pdn_grid -name node -voltage_domains CORE -pins M9
add_pdn_stripe -grid node -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid node -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid node -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid node -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid node -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid node -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid node -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# Grid vias
# Cut pitches from M6 up are set by hand because the default via arrays
# break the V6 to V8 spacing rules of the kit.
add_pdn_connect -grid node -layers {M1 M2}
add_pdn_connect -grid node -layers {M2 M5}
add_pdn_connect -grid node -layers {M5 M6}
add_pdn_connect -grid node -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid node -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid node -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM rails
# Each SRAM gets M5 straps of its own, aligned to the macro, so that no
# strap of the node grid straddles a macro edge and misses its vias.
set sram_masters {}
foreach inst [node_srams] {
  lappend sram_masters [[$inst getMaster] getName]
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] \
  -grid_over_boundary -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch 4.320 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Tile pins
set tile_master [[lindex [node_tiles] 0] getMaster]
define_pdn_grid -name tile -macro -cells [$tile_master getName] \
  -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
