# ============================================================================
# memory_keepout.tcl
# M4 kept out beside the memories' pin corners
# ============================================================================

# The memories' signal pins end 24 nm from the supply rail in their row, a
# gap of the memory's own. An M4 wire on the track just outside a memory's
# bottom or top edge, under or over the pin corner, joins that rail and the
# wire on the pin in the deck's tip-to-tip check (M4.S.4), so M4 is kept off
# that track for MEMORY_PIN_KEEPOUT um on each side of the pin edge. The
# memories' pins lie on the master's left edge.
set keepout_layer [[[ord::get_db] getTech] findLayer M4]
set keepout_reach [dbu $::env(MEMORY_PIN_KEEPOUT)]
set keepout_depth [dbu 0.1]
set keepout_count 0

foreach inst [macros] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set pin_edge [$box xMax]
  } else {
    set pin_edge [$box xMin]
  }
  set x0 [expr {$pin_edge - $keepout_reach}]
  set x1 [expr {$pin_edge + $keepout_reach}]
  odb::dbObstruction_create [block] $keepout_layer $x0 [expr {[$box yMin] - $keepout_depth}] $x1 [$box yMin]
  odb::dbObstruction_create [block] $keepout_layer $x0 [$box yMax] $x1 [expr {[$box yMax] + $keepout_depth}]
  incr keepout_count 2
}
puts "keepout: $keepout_count M4 obstructions at memory pin corners"
