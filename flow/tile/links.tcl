# ============================================================================
# links.tcl  Drivers of the tile's ring and chain outputs
# ============================================================================

# The ring and chain outputs drive the next tile, up to 160 um away where
# the serpentine turns. A BUFx2 left 44 turn-link pins over the slew limit
# at the node, so each link output gets a BUFx6f, sized for the longest
# turn. The drivers are dont_touch, so that repair keeps their size.
set ::tile_link_driver BUFx6f_ASAP7_75t_R

proc tile_link_drivers {} {
    set block [ord::get_db_block]
    set drivers {}
    foreach port [get_ports {ring_out_* chain_out_* chain_in_stop}] {
        if {[get_property $port direction] ne "output"} continue
        set net [[$block findBTerm [get_full_name $port]] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
        }
    }
    return $drivers
}

# Pairs of a ring or chain port and the buffer that buffer_ports gave it
proc tile_link_port_buffers {} {
    set block [ord::get_db_block]
    set pairs {}
    foreach port [get_ports {ring_* chain_*}] {
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            error "links: port [$bterm getName] reaches [llength $iterms] cell pins, not one buffer"
        }
        lappend pairs $bterm [[lindex $iterms 0] getInst]
    }
    return $pairs
}

proc tile_link_driver_cells {} {
    get_cells [lmap driver [tile_link_drivers] { $driver getName }]
}

proc tile_size_link_drivers {} {
    set master [[ord::get_db] findMaster $::tile_link_driver]
    foreach driver [tile_link_drivers] { $driver swapMaster $master }
    set_dont_touch [tile_link_driver_cells]
    puts "links: [llength [tile_link_drivers]] link outputs driven by $::tile_link_driver"
}

# Hold repair pads no net that feeds a dont_touch cell and sizes the
# drivers down when they are free. The drivers are therefore freed for a
# first pass, sized back, and a second pass pads what the size took back.
proc tile_repair_hold {args} {
    set master [[ord::get_db] findMaster $::tile_link_driver]
    unset_dont_touch [tile_link_driver_cells]
    repair_timing -hold {*}$args
    foreach driver [tile_link_drivers] { $driver swapMaster $master }
    set_dont_touch [tile_link_driver_cells]
    repair_timing -hold {*}$args
}

proc tile_check_link_drivers {} {
    set weak {}
    foreach driver [tile_link_drivers] {
        if {[[$driver getMaster] getName] ne $::tile_link_driver} { lappend weak [$driver getName] }
    }
    if {[llength $weak]} { error "links: [llength $weak] link drivers changed size, such as [lindex $weak 0]" }
}

# The attribute is set again in every stage after the database is read
proc tile_keep_link_drivers {} {
    set_dont_touch [tile_link_driver_cells]
}
