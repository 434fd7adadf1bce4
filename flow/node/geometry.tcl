# ==========================================================================
# geometry.tcl  Node outline and array geometry from the abstracts
# ==========================================================================

# Named sizes (um) and targets
set node_channel       10.0

# Each east turn takes 515 wires up the east margin on M3, M5 and M7, which
# offer about 58 free tracks an um outside the straps. At the router's 75 %
# that needs 11.8 um, so the margin is 12 um.
set node_east_margin   12.0
set node_west_gap      10.0
set node_edge_margin    5.0
set node_core_inset     0.54
set node_strip_util     0.52
# The top's cells in the strip after the tree, repair and routing, as the
# last routed node of this configuration measured them (AREA_FIGURES)
source $::env(AREA_FIGURES)
set node_array_rows     4
set node_array_columns  4
set node_ratio          1.2
# The SRAMs of the strip: channel and priors 256 x 128, samples 256 x 64
set node_sram_counts    {fakeram_256x128 7 fakeram_256x64 3}

# Instance queries
set node_tile_pattern   u_tile_*
set node_sram_masters   fakeram_*
set node_prior_pattern  *prior*
set node_column_patterns {*chan* *sample*}

proc node_um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc node_dbu {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Area of the strip's SRAMs from their LEF outlines
proc node_sram_lef_area {} {
  set area 0.0
  foreach {macro count} $::node_sram_counts {
    set file [open $::asap7_dir/lef/$macro.lef]
    set text [read $file]
    close $file
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
      error "no SIZE in $macro.lef"
    }
    set area [expr {$area + $count * $width * $height}]
  }
  return $area
}

# Round up to a whole number of grid steps
proc node_ceil {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc node_insts {name_pattern master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $name_pattern [$inst getName]] &&
        [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Repair buffers can inherit a tile's name, so only blocks count
proc node_tiles {} {
  lmap inst [node_insts $::node_tile_pattern *] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }
}

proc node_srams {} {
  node_insts * $::node_sram_masters
}

proc node_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::asap7_site]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "site $::asap7_site not found"
}

# Every size below follows from the tile and SRAM abstracts
proc node_geometry {} {
  global node_channel node_east_margin node_west_gap node_edge_margin
  global node_strip_util node_logic_area node_array_rows node_array_columns

  set tiles [node_tiles]
  if {[llength $tiles] != $node_array_rows * $node_array_columns} {
    error "expected [expr {$node_array_rows * $node_array_columns}] tiles, found [llength $tiles]"
  }
  set tile_master [[lindex $tiles 0] getMaster]
  set tile_w [node_um [$tile_master getWidth]]
  set tile_h [node_um [$tile_master getHeight]]

  set sram_area 0.0
  set sram_w 0.0
  foreach inst [node_srams] {
    set master [$inst getMaster]
    set width [node_um [$master getWidth]]
    set sram_area [expr {$sram_area + $width * [node_um [$master getHeight]]}]
    set sram_w [expr {max($sram_w, $width)}]
  }

  set site [node_site]
  set site_w [node_um [$site getWidth]]
  set row_h [node_um [$site getHeight]]

  set array_w [expr {$node_array_columns * $tile_w + ($node_array_columns - 1) * $node_channel}]
  set array_h [expr {$node_array_rows * $tile_h + ($node_array_rows - 1) * $node_channel}]
  set die_h [node_ceil [expr {$array_h + 2 * $node_edge_margin}] $row_h]
  set strip_w [node_ceil [expr {($sram_area + $node_logic_area) / ($node_strip_util * $die_h)}] $site_w]
  set array_x [expr {$strip_w + $node_west_gap}]
  set die_w [node_ceil [expr {$array_x + $array_w + $node_east_margin}] $site_w]
  set array_y [expr {($die_h - $array_h) / 2}]

  dict create \
    tile_w $tile_w tile_h $tile_h sram_w $sram_w sram_area $sram_area \
    site_w $site_w row_h $row_h \
    array_x $array_x array_y $array_y array_w $array_w array_h $array_h \
    strip_w $strip_w die_w $die_w die_h $die_h
}
