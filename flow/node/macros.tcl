# ==========================================================================
# macros.tcl  Tile array and SRAM columns of the node
# ==========================================================================

source [file join [file dirname [info script]] geometry.tcl]

set geometry [node_geometry]
set tile_w  [dict get $geometry tile_w]
set tile_h  [dict get $geometry tile_h]
set array_x [dict get $geometry array_x]
set array_y [dict get $geometry array_y]
set array_w [dict get $geometry array_w]
set strip_w [dict get $geometry strip_w]
set sram_w  [dict get $geometry sram_w]
set die_w   [dict get $geometry die_w]
set die_h   [dict get $geometry die_h]
set row_h   [dict get $geometry row_h]
set block   [ord::get_db_block]

# Distance from a pin of the instance back to the last track of its layer,
# taken on the first pin whose layer runs in the given direction
proc node_track_offset {inst direction} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne $direction} {
      continue
    }
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {$direction eq "VERTICAL"} {
      lassign [$grid getGridPatternX 0] origin count step
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      lassign [$grid getGridPatternY 0] origin count step
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [expr {($centre - $origin) % $step}]
  }
  return 0
}

proc node_place {inst x y orient} {
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list [node_um $x] [node_um $y]] \
    -orientation $orient -exact
}

# Stack a column of SRAMs from y upwards. Their pins lie on M4 at the
# macro's edge, and the router reaches a pin only from an M4 track, so the
# column is moved down onto the tracks of the first macro's pins. The
# macro heights and the gap are whole multiples of the M4 pitch. Abutted
# macros left the wire to the top pin of each one within M4 spacing of the
# next macro's obstruction, so they stand 0.48 um apart.
set node_sram_gap 0.480

proc node_place_column {srams x y orient} {
  set first [lindex $srams 0]
  node_place $first [node_dbu $x] [node_dbu $y] $orient
  set y [expr {[node_dbu $y] - [node_track_offset $first HORIZONTAL]}]
  foreach sram $srams {
    node_place $sram [node_dbu $x] $y $orient
    set y [expr {$y + [[$sram getMaster] getHeight] + [node_dbu $::node_sram_gap]}]
  }
}

# Tile array
# Ring order runs east in odd rows and west in even rows, counted from the
# south. Mirrored rows put their west-edge inputs on the east side, so every
# link crosses its channel straight. Each tile is moved back onto the tracks
# of its pin layers, so a channel can only narrow.
set tiles [node_tiles]
set y [node_dbu $array_y]
for {set row 0} {$row < $node_array_rows} {incr row} {
  set orient [expr {$row % 2 ? "MY" : "R0"}]
  set members [lrange $tiles [expr {$row * $node_array_columns}] [expr {($row + 1) * $node_array_columns - 1}]]
  if {$row % 2} {
    set members [lreverse $members]
  }
  set x [node_dbu $array_x]
  node_place [lindex $members 0] $x $y $orient
  set y [expr {$y - [node_track_offset [lindex $members 0] HORIZONTAL]}]
  foreach tile $members {
    node_place $tile $x $y $orient
    set x [expr {$x - [node_track_offset $tile VERTICAL]}]
    node_place $tile $x $y $orient
    set x [expr {$x + [node_dbu [expr {$tile_w + $node_channel}]]}]
  }
  set y [expr {$y + [node_dbu [expr {$tile_h + $node_channel}]]}]
}

# Priors column
# Placed on the west edge of the core and mirrored, so its pins face the
# top logic.
set priors [node_insts $node_prior_pattern $node_sram_masters]
set height [expr {([llength $priors] - 1) * $node_sram_gap}]
foreach sram $priors {
  set height [expr {$height + [node_um [[$sram getMaster] getHeight]]}]
}
set x [node_um [[$block getCoreArea] xMin]]
set y [node_ceil [expr {($die_h - $height) / 2}] $row_h]
node_place_column $priors $x $y MY

# Channel and sample column
# Placed against the gap with its pins facing west into the top logic.
set column {}
foreach pattern $node_column_patterns {
  lappend column {*}[node_insts $pattern $node_sram_masters]
}
set height [expr {([llength $column] - 1) * $node_sram_gap}]
foreach sram $column {
  set height [expr {$height + [node_um [[$sram getMaster] getHeight]]}]
}
set x [expr {$strip_w - $sram_w}]
set y [node_ceil [expr {($die_h - $height) / 2}] $row_h]
node_place_column $column $x $y R0

set placed [expr {[llength $priors] + [llength $column]}]
if {$placed != [llength [node_srams]]} {
  error "[llength [node_srams]] SRAMs in the netlist, $placed matched the column patterns"
}

# Row bands
# Rows stay in the strip, in the horizontal channels and in the margins
# above and below the array. The gap, the east margin and the vertical
# channels carry the ring and the chain, so they get no rows.
set tile_halo 1.0
set blocked [list \
  [list [node_dbu $strip_w] 0 [node_dbu $array_x] [node_dbu $die_h]] \
  [list [node_dbu [expr {$array_x + $array_w}]] 0 [node_dbu $die_w] [node_dbu $die_h]]]
for {set row 0} {$row < $node_array_rows} {incr row} {
  set low {}
  set high {}
  foreach tile [lrange [node_tiles] [expr {$row * $node_array_columns}] [expr {($row + 1) * $node_array_columns - 1}]] {
    set box [$tile getBBox]
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
  set y0 [expr {[tcl::mathfunc::min {*}$low] - [node_dbu $tile_halo]}]
  set y1 [expr {[tcl::mathfunc::max {*}$high] + [node_dbu $tile_halo]}]
  lappend blocked [list [node_dbu $array_x] $y0 [node_dbu $die_w] $y1]
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach area $blocked {
    lassign $area bx0 by0 bx1 by1
    if {[$box yMax] <= $by0 || [$box yMin] >= $by1} {
      continue
    }
    set next {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$bx1 <= $px0 || $bx0 >= $px1} {
        lappend next $piece
        continue
      }
      if {$bx0 > $px0} { lappend next [list $px0 $bx0] }
      if {$bx1 < $px1} { lappend next [list $bx1 $px1] }
    }
    set pieces $next
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set site [$row getSite]
  set site_w [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set origin [$box xMin]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set part 0
  foreach piece $pieces {
    lassign $piece px0 px1
    set px0 [expr {$origin + (($px0 - $origin + $site_w - 1) / $site_w) * $site_w}]
    set count [expr {($px1 - $px0) / $site_w}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_$part $site $px0 $y $orient HORIZONTAL $count $site_w
      incr part
    }
  }
}
