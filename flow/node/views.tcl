# ==========================================================================
# views.tcl  Libraries and abstracts of the node's macros
# ==========================================================================

# The tile is a hard macro at the node. Its abstract comes from the tile
# flow, and its timing views are read once they exist.
set tile_lef [expr {[info exists ::env(TILE_LEF)] ? $::env(TILE_LEF) : "$root/build/tile/stilbite_tile.lef"}]
set tile_libs [expr {[info exists ::env(TILE_LIBS)] ? $::env(TILE_LIBS) : {}}]

proc node_load_views {{with_lef 1}} {
  load_technology
  foreach sram {fakeram_256x128 fakeram_256x64} {
    if {$with_lef} {
      read_lef $::asap7_dir/lef/$sram.lef
    }
    read_liberty $::asap7_dir/lib/NLDM/$sram.lib
  }
  if {$with_lef} {
    read_lef $::tile_lef
  }
  foreach lib $::tile_libs {
    read_liberty $lib
  }
}

# Slow and fast corners for the stages from the clock tree on. The SRAMs
# have a single view, which serves both corners.
set tile_fast_libs [expr {[info exists ::env(TILE_FAST_LIBS)] ? $::env(TILE_FAST_LIBS) : {}}]

proc node_load_corners {} {
  read_lef $::asap7_tech_lef
  foreach lef $::asap7_cell_lefs {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [asap7_liberty SS] {
    read_liberty -corner slow $lib
  }
  foreach lib [asap7_liberty FF] {
    read_liberty -corner fast $lib
  }
  foreach sram {fakeram_256x128 fakeram_256x64} {
    read_liberty -corner slow $::asap7_dir/lib/NLDM/$sram.lib
    read_liberty -corner fast $::asap7_dir/lib/NLDM/$sram.lib
  }
  foreach lib $::tile_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::tile_fast_libs {
    read_liberty -corner fast $lib
  }
}
