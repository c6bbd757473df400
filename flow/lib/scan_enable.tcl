# ============================================================================
# scan_enable.tcl
# Planned scan_en buffer tree by band
# ============================================================================

set scan_leaf_cell    BUFx4f_ASAP7_75t_R
set scan_node_cell    BUFx8_ASAP7_75t_R
set scan_trunk_cell   BUFx12f_ASAP7_75t_R
set scan_leaf_fanout  24
set scan_node_fanout  12
set scan_leaf_bin     15.0
set scan_bin_growth   3.0
set scan_repeat_um    60.0

# ----------------------------------------------------------------------------
# Tree cells
# ----------------------------------------------------------------------------
# A tree buffer joins the placement group of the region that its point lies
# in. Outside the group, legalization would move it out of a fenced band,
# away from its loads.
set scan_tree_cells {}

proc scan_tree_buffer {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set core [[block] getCoreArea]
  set x [expr {min(max(round($x - [$master getWidth] / 2.0), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y - [$master getHeight] / 2.0), [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create [block] $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $buffer
      }
    }
  }
  lappend ::scan_tree_cells $name
  return $buffer
}

# Point of a load pin: a block's pin shape, or a cell's centre
proc scan_load_point {iterm} {
  set inst [$iterm getInst]
  if {[is_macro $inst]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [centre_of $box]
}

# Moves the given nodes onto a new net, driven by a new buffer at the given
# point or else at their centre. A node is {iterm x y}, the iterm a load pin
# or a buffer's input. Returns the new buffer's input as a node.
proc scan_drive {nodes master_name name {x ""} {y ""}} {
  if {$x eq ""} {
    set x 0.0
    set y 0.0
    foreach node $nodes {
      set x [expr {$x + [lindex $node 1]}]
      set y [expr {$y + [lindex $node 2]}]
    }
    set x [expr {$x / [llength $nodes]}]
    set y [expr {$y / [llength $nodes]}]
  }
  set buffer [scan_tree_buffer $master_name $name $x $y]
  set net [odb::dbNet_create [block] ${name}_net]
  [$buffer findITerm Y] connect $net
  set index 0
  foreach node $nodes {
    set iterm [lindex [scan_reach $node $x $y ${name}_$index] 0]
    incr index
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return [list [$buffer findITerm A] $x $y]
}

# Nodes grouped by square bins of the given side, at most fanout a group
proc scan_cluster {nodes bin fanout} {
  set side [dbu $bin]
  set bins [dict create]
  foreach node $nodes {
    set key [expr {int([lindex $node 1] / $side)}],[expr {int([lindex $node 2] / $side)}]
    dict lappend bins $key $node
  }
  set groups {}
  foreach key [lsort [dict keys $bins]] {
    set members [lsort -real -index 1 [dict get $bins $key]]
    set parts [expr {([llength $members] + $fanout - 1) / $fanout}]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * [llength $members] / $parts}]
      set last  [expr {($part + 1) * [llength $members] / $parts - 1}]
      lappend groups [lrange $members $first $last]
    }
  }
  return $groups
}

# Repeaters from a driver's point towards a node, at most scan_repeat_um
# apart, so that no long wire is left to placement repair. Returns the node
# that the driver then reaches.
proc scan_reach {node from_x from_y name} {
  lassign $node iterm x y
  set step [dbu $::scan_repeat_um]
  set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set repeats [expr {int(ceil($distance / double($step))) - 1}]
  for {set index $repeats} {$index > 0} {incr index -1} {
    set fraction [expr {double($index) / ($repeats + 1)}]
    set node [scan_drive [list $node] $::scan_trunk_cell ${name}_repeat$index \
      [expr {$from_x + ($x - $from_x) * $fraction}] [expr {$from_y + ($y - $from_y) * $fraction}]]
  }
  return $node
}

# One branch: leaves, then nodes over ever larger bins, until one buffer
# can drive what is left
proc scan_branch {loads name} {
  set level 0
  set nodes $loads
  set bin $::scan_leaf_bin
  set fanout $::scan_leaf_fanout
  set cell $::scan_leaf_cell
  while {1} {
    set groups [scan_cluster $nodes $bin $fanout]
    set next {}
    set index 0
    foreach group $groups {
      lappend next [scan_drive $group $cell ${name}_l${level}_$index]
      incr index
    }
    set nodes $next
    incr level
    set bin [expr {$bin * $::scan_bin_growth}]
    set fanout $::scan_node_fanout
    set cell $::scan_node_cell
    if {[llength $nodes] <= $fanout} {
      break
    }
  }
  set head [scan_drive $nodes $::scan_trunk_cell ${name}_head]
  puts [format "scan_en: branch %-12s %6d loads, %d levels below its head" $name [llength $loads] [expr {$level + 1}]]
  return $head
}

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------
# The slice's port buffer, which repair may not touch, is the root. Elsewhere
# a root buffer stands at the pin, ahead of what placement left on the net.
set scan_port     [[block] findBTerm scan_en]
set scan_port_net [net_of_port scan_en]
set scan_loads    [$scan_port_net getITerms]
set port_buffer   [expr {[llength $scan_loads] == 1 ? [[lindex $scan_loads 0] getInst] : ""}]
if {$port_buffer ne "" && [$port_buffer isDoNotTouch] && [regexp {^BUF} [[$port_buffer getMaster] getName]]} {
  set scan_root $port_buffer
} else {
  lassign [centre_of [[lindex [$scan_port getBPins] 0] getBBox]] pin_x pin_y
  set scan_root [scan_tree_buffer $scan_trunk_cell scan_en_root $pin_x $pin_y]
  set root_net [odb::dbNet_create [block] scan_en_root_net]
  foreach iterm $scan_loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$scan_root findITerm A] connect $scan_port_net
  [$scan_root findITerm Y] connect $root_net
}
set scan_source [[$scan_root findITerm Y] getNet]
lassign [centre_of [$scan_root getBBox]] root_x root_y

# Buffers and inverter pairs that timing-driven placement left on the net
# are taken out, and their loads join the root's net
set repeaters {}
set end_loads {}
set queue [list [list $scan_source 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net parity
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master_name] && ![$inst isDoNotTouch]} {
      lappend repeaters $inst
      lappend queue [list [[$inst findITerm Y] getNet] [expr {$parity ^ [string match INV* $master_name]}]]
    } elseif {$parity} {
      error "scan_en reaches [$inst getName] inverted"
    } else {
      lappend end_loads $iterm
    }
  }
}
foreach iterm $end_loads {
  $iterm disconnect
  $iterm connect $scan_source
}
foreach inst $repeaters {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set removed [llength $repeaters]
puts "scan_en: $removed placement buffers taken off the net"

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# apb_clk registers see scan_en against the 2.5 ns bound between tex_clk and
# apb_clk in shift mode, half the shift period, so they take a branch of
# their own from the root. Each hardened block's pin gets a buffer of its
# own, and the rest is split into a north and a south band at the middle of
# the die. Every other load has the full shift period.
set apb_registers [dict create]
if {[llength [get_clocks -quiet apb_clk]]} {
  foreach cell [all_registers -clock apb_clk] {
    set inst [[block] findInst [get_full_name $cell]]
    if {$inst ne "NULL"} {
      dict set apb_registers [$inst getName] 1
    }
  }
}

set die [[block] getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set branches [dict create]
foreach iterm [$scan_source getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set node [list $iterm {*}[scan_load_point $iterm]]
  if {[is_macro $inst]} {
    dict lappend branches block_[$inst getName] $node
  } elseif {[dict exists $apb_registers [$inst getName]]} {
    dict lappend branches apb $node
  } elseif {[lindex $node 2] > $middle_y} {
    dict lappend branches north $node
  } else {
    dict lappend branches south $node
  }
}

dict for {branch loads} $branches {
  set name scan_en_[regsub -all {\W} $branch _]
  if {[string match block_* $branch]} {
    set head [scan_drive $loads $scan_trunk_cell ${name}_head]
    puts [format "scan_en: branch %-12s %6d loads, at the pin" $branch [llength $loads]]
  } else {
    set head [scan_branch $loads $name]
  }
  [lindex [scan_reach $head $root_x $root_y $name] 0] connect $scan_source
}

set_dont_touch [get_cells $scan_tree_cells]
puts "scan_en: [llength $scan_tree_cells] tree buffers placed"
