# ==========================================================================
# htree.tcl  Balanced core_clk tree to the tile clock pins
# ==========================================================================

source [file join [file dirname [info script]] geometry.tcl]

set clock_buffer       BUFx12f_ASAP7_75t_R
set clock_input        A
set clock_output       Y
set row_drop           2.5
set block              [ord::get_db_block]

# Sinks
# Every tile has its clock pin at the centre of its south edge, so the 16
# pins form a regular grid. All other sinks of core_clk belong to the top.
set clock_net [[$block findBTerm core_clk] getNet]
set tile_pins {}
set top_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match $node_tile_pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
    lappend tile_pins $iterm
  } else {
    lappend top_pins $iterm
  }
}
if {[llength $tile_pins] != $node_array_rows * $node_array_columns} {
  error "core_clk reaches [llength $tile_pins] tile pins"
}

proc node_pin_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set xs {}
set ys {}
foreach iterm $tile_pins {
  lassign [node_pin_xy $iterm] x y
  lappend xs $x
  lappend ys $y
}
# Mirrored rows put the pin a few tracks off the unmirrored column, so pin
# places within a few um count as one column or row.
proc node_grid_lines {values {tolerance 5.0}} {
  set lines {}
  set group {}
  foreach value [lsort -integer $values] {
    if {[llength $group] && $value - [lindex $group end] > [node_dbu $tolerance]} {
      lappend lines [expr {round([tcl::mathop::+ {*}$group] / double([llength $group]))}]
      set group {}
    }
    lappend group $value
  }
  lappend lines [expr {round([tcl::mathop::+ {*}$group] / double([llength $group]))}]
  return $lines
}

proc node_nearest {lines value} {
  set best 0
  for {set index 1} {$index < [llength $lines]} {incr index} {
    if {abs([lindex $lines $index] - $value) < abs([lindex $lines $best] - $value)} {
      set best $index
    }
  }
  return $best
}

set columns [node_grid_lines $xs]
set rows [node_grid_lines $ys]
if {[llength $columns] != 4 || [llength $rows] != 4} {
  error "tile clock pins do not form a 4 x 4 grid"
}

# Branch points
# Buffers sit in the horizontal channels and the south margin, where the
# node has rows. A point halfway between two neighbouring pin rows would
# fall inside a tile, so the first and third pin rows and the second and
# fourth are paired instead, and the root and the two branches are offset
# along the channels so that every path from the root to a tile pin has
# the same Manhattan length.
set drop [node_dbu $row_drop]
set pitch [expr {([lindex $rows 3] - [lindex $rows 0]) / 3}]
set left  [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set centre [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set right [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]
set trunk_y {}
foreach y $rows {
  lappend trunk_y [expr {$y - $drop}]
}

proc node_clock_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm $::clock_input] connect $input_net
  [$inst findITerm $::clock_output] connect $net
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $net
}

# Entry and branches
# The entry buffer sits next to the port. It feeds the tile tree and the
# top branch, which takes the register tree that the tree builder has
# built and is later delayed to the mean arrival at the tile registers.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set strip_x [expr {[node_dbu [dict get [node_geometry] sram_w]] + [node_dbu 4.0]}]

set entry [node_clock_buffer u_clk_entry $strip_x $port_y $clock_net]
set top_branch [node_clock_buffer u_clk_top [expr {$strip_x + [node_dbu 2.0]}] $port_y $entry]

set root [node_clock_buffer u_clk_root [expr {$centre - $pitch / 2}] [lindex $trunk_y 2] $entry]
set branch_even [node_clock_buffer u_clk_branch_0 [expr {$centre - $pitch}] [lindex $trunk_y 1] $root]
set branch_odd  [node_clock_buffer u_clk_branch_1 [expr {$centre + $pitch}] [lindex $trunk_y 2] $root]

# Trunks and leaves
for {set row 0} {$row < 4} {incr row} {
  set feed [expr {$row % 2 ? $branch_odd : $branch_even}]
  set trunk [node_clock_buffer u_clk_trunk_$row $centre [lindex $trunk_y $row] $feed]
  set leaf(0,$row) [node_clock_buffer u_clk_leaf_${row}_0 $left [lindex $trunk_y $row] $trunk]
  set leaf(1,$row) [node_clock_buffer u_clk_leaf_${row}_1 $right [lindex $trunk_y $row] $trunk]
}

# Sinks onto the tree
foreach iterm $tile_pins {
  lassign [node_pin_xy $iterm] x y
  $iterm disconnect
  $iterm connect $leaf([expr {$x > $centre}],[node_nearest $rows $y])
}
foreach iterm $top_pins {
  $iterm disconnect
  $iterm connect $top_branch
}

puts [format "tile clock tree: %d pins, root to pin %.1f um on every path" \
  [llength $tile_pins] \
  [node_um [expr {3 * $pitch / 2 + 2 * $pitch + ($right - $centre) + ([lindex $columns 1] - $left) + $drop}]]]
