# ============================================================================
# asap7.tcl  ASAP7 library and LEF file lists
# ============================================================================

if {[info exists ::env(FLOW_HOME)]} {
    set ::asap7_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set ::asap7_dir /opt/orfs/flow/platforms/asap7
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Corner is SS or FF. Each Vt flavour comes as five files.
proc asap7_liberty {corner {flavours {LVT RVT SLVT}}} {
    set dir $::asap7_dir/lib/NLDM
    set files {}
    foreach vt $flavours {
        lappend files \
            $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
set ::asap7_tech_lef $::asap7_dir/lef/asap7_tech_1x_201209.lef
set ::asap7_cell_lefs [list \
    $::asap7_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $::asap7_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $::asap7_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set ::asap7_rc_script    $::asap7_dir/setRC.tcl
set ::asap7_tracks       $::asap7_dir/openRoad/make_tracks.tcl
set ::asap7_rcx_rules    $::asap7_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# The tiny xp cells are barred as in the platform. Flops without a scan twin
# (DFFHQx4, DFFLQx4, the asynchronous DFFASRHQN) and latches are barred, so
# that every register can be swapped for an SDFH after the floorplan.
set ::asap7_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

set ::asap7_hold_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}

set ::asap7_site         asap7sc7p5t
set ::asap7_tap_cell     TAPCELL_ASAP7_75t_R
set ::asap7_tie_high     {TIEHIx1_ASAP7_75t_R H}
set ::asap7_tie_low      {TIELOx1_ASAP7_75t_R L}
set ::asap7_lockup_cell  DLLx1_ASAP7_75t_R

# Fill must match the threshold implant of its neighbours, so every flavour
# of filler and decap is offered.
set ::asap7_fill_cells {}
foreach vt {R L SL} {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend ::asap7_fill_cells ${fill}_ASAP7_75t_$vt
    }
}
