# ==========================================================================
# check.tcl  Landing checks of the placed node
# ==========================================================================

source [file join [file dirname [info script]] ../common/load.tcl]
source $root/flow/node/views.tcl
source $root/flow/node/geometry.tcl

# The landing checks read the functional mode as sign-off does, with
# scan_en held at 0.
set sdc $::env(FUNC_SDC_FILE)
node_load_views 0
read_db $build/place.odb
load_constraints

set block  [ord::get_db_block]
set faults 0

proc node_check {name passed text} {
  puts [format "check %-13s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $text]
  if {!$passed} {
    incr ::faults
  }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
check_setup -unconstrained_endpoints -verbose > $build/check_setup.rpt
set text [read [set channel [open $build/check_setup.rpt]]]
close $channel
set unconstrained 0
regexp {(\d+) unconstrained endpoints} $text -> unconstrained
node_check endpoints [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend illegal "[$inst getName] [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
node_check macros [expr {![llength $illegal]}] "[llength $macros] macros[expr {[llength $illegal] ? ": [lrange $illegal 0 4]" : ""}]"

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne [$iterm getSigType]} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
node_check supplies [expr {![llength $open]}] "[llength $open] supply pins unconnected[expr {[llength $open] ? ", such as [lindex $open 0]" : ""}]"

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
if {[catch {check_placement} message]} {
  node_check placement 0 $message
} else {
  node_check placement 1 "every cell legal"
}

if {$faults} {
  error "$faults landing checks failed"
}
