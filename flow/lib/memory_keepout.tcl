# ============================================================================
# memory_keepout.tcl
# M4 kept out beside the memories' pin corners
# ============================================================================

# The memories' signal pins end 24 nm from the supply rail in their row, a
# gap of the memory's own. An M4 wire on the tracks just outside a memory's
# bottom or top edge, under or over the pin corner, joins that rail and the
# wire on the pin in the deck's tip-to-tip check (M4.S.4), so M4 is kept off
# those tracks for MEMORY_PIN_KEEPOUT um on each side of the pin edge. The
# memories' pins lie on the master's left edge. Each obstruction is 72 nm
# deep, so that a wire below it keeps its sized shape clear of a rail at the
# memory's edge, and it counts as a minimum-width shape for spacing: at its
# own width the router found 12 spacing errors between it and the wires on
# the lowest pins, 48 nm away.
set keepout_layer [[[ord::get_db] getTech] findLayer M4]
set keepout_reach [dbu $::env(MEMORY_PIN_KEEPOUT)]
set keepout_depth [dbu 0.072]
set keepout_width [$keepout_layer getWidth]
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
  foreach {y0 y1} [list [expr {[$box yMin] - $keepout_depth}] [$box yMin] [$box yMax] [expr {[$box yMax] + $keepout_depth}]] {
    set obstruction [odb::dbObstruction_create [block] $keepout_layer $x0 $y0 $x1 $y1]
    $obstruction setEffectiveWidth $keepout_width
    incr keepout_count
  }
}
puts "keepout: $keepout_count M4 obstructions at memory pin corners"
