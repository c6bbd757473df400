# ============================================================================
# stitch.tcl
# First placement and scan chains stitched by clock branch
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl
load_stage 2_scan

global_placement -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock gate that drives a flop's clock pin, or nothing for a flop on
# the free tree
proc clock_branch {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc branch_crossings {chain} {
  set crossings 0
  set previous [clock_branch [lindex $chain 0]]
  foreach flop [lrange $chain 1 end] {
    set branch [clock_branch $flop]
    if {$branch ne $previous} {
      incr crossings
    }
    set previous $branch
  }
  return $crossings
}

# Entries {flop x y} in nearest-neighbour order, from the entry nearest to
# the given point
proc tour {entries x y} {
  set path {}
  while {[llength $entries]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend path $entry
    lassign $entry -> x y
  }
  return $path
}

# Where runs from west to east cannot fit the chains, as at the slice, whose
# largest gates hold 505 to 548 flops each, the largest gate goes first to
# the chain with room whose stripe centre lies nearest to its own.
proc deal_gates {gates flops sizes} {
  set xs [lsort -integer [lmap flop $flops {lindex [centre $flop] 0}]]
  set centres {}
  set rooms {}
  set first 0
  foreach size $sizes {
    lappend centres [lindex $xs [expr {$first + $size / 2}]]
    lappend rooms [expr {$size - 2}]
    incr first $size
  }
  set shares [lrepeat [llength $sizes] {}]
  foreach gate [lsort -command {apply {{a b} {
      expr {[llength [lindex $b 3]] - [llength [lindex $a 3]]}}}} $gates] {
    set size [llength [lindex $gate 3]]
    set best -1
    set best_distance -1
    for {set i 0} {$i < [llength $sizes]} {incr i} {
      set distance [expr {abs([lindex $centres $i] - [lindex $gate 1])}]
      if {$size <= [lindex $rooms $i] && ($best < 0 || $distance < $best_distance)} {
        set best $i
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "gate [lindex $gate 0] of $size flops fits no chain beside its free flops"
    }
    lset rooms $best [expr {[lindex $rooms $best] - $size}]
    lset shares $best [concat [lindex $shares $best] [list $gate]]
  }
  puts "scan: gates dealt by size, runs from west to east did not fit"
  return $shares
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# A shift step between two clock branches is a hold path whose clocks share
# only the top of the tree. Stitched by location, the top's chains crossed
# between branches at 11,337 of 18,169 steps. Each gate's flops therefore
# run together in one chain, and a chain holds its gates' runs back to back
# between a head and a tail of free-tree flops, so that a chain with k gates
# crosses k + 1 times.
#
# Gates are dealt to the chains from west to east by their centres, so that
# each chain keeps the stripe that its ports face, and the free flops make
# up each chain to the length that equal stripes gave it. The head climbs
# the west half of the chain's free flops, the gated runs come down the west
# and go up the east, and the tail comes down the east half to the south
# edge.
proc order_chains {flops count} {
  set groups [dict create]
  set free {}
  foreach flop $flops {
    set entry [list $flop {*}[centre $flop]]
    set branch [clock_branch $flop]
    if {$branch eq ""} {
      lappend free $entry
    } else {
      dict lappend groups $branch $entry
    }
  }

  set total [llength $flops]
  set sizes {}
  for {set i 0} {$i < $count} {incr i} {
    lappend sizes [expr {($i + 1) * $total / $count - $i * $total / $count}]
  }

  # Gates by centre, west to east
  set gates {}
  set gated 0
  dict for {branch entries} $groups {
    set x 0
    set y 0
    foreach entry $entries {
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    set size [llength $entries]
    lappend gates [list $branch [expr {$x / $size}] [expr {$y / $size}] $entries]
    incr gated $size
  }
  set gates [lsort -integer -index 1 $gates]

  # Gates dealt to chains in runs, west to east. Each boundary between runs
  # stays as near as it can to the gated flops' share of the chains before
  # it (least squares over the boundaries), and each chain keeps room for
  # two free flops to start and end on.
  set prefix {0}
  foreach gate $gates {
    lappend prefix [expr {[lindex $prefix end] + [llength [lindex $gate 3]]}]
  }
  set gate_count [llength $gates]
  set best [dict create 0,0 0.0]
  set share 0.0
  for {set i 1} {$i <= $count} {incr i} {
    set room [expr {[lindex $sizes [expr {$i - 1}]] - 2}]
    set share [expr {$share + double([lindex $sizes [expr {$i - 1}]]) * $gated / $total}]
    for {set k 0} {$k <= $gate_count} {incr k} {
      if {$i == $count && $k != $gate_count} {
        continue
      }
      set cost [expr {$i == $count ? 0.0 : ([lindex $prefix $k] - $share) ** 2}]
      for {set j $k} {$j >= 0} {incr j -1} {
        if {[lindex $prefix $k] - [lindex $prefix $j] > $room} {
          break
        }
        if {![dict exists $best [expr {$i - 1}],$j]} {
          continue
        }
        set total_cost [expr {[dict get $best [expr {$i - 1}],$j] + $cost}]
        if {![dict exists $best $i,$k] || $total_cost < [dict get $best $i,$k]} {
          dict set best $i,$k $total_cost
          dict set from $i,$k $j
        }
      }
    }
  }
  if {[dict exists $best $count,$gate_count]} {
    set shares {}
    set k $gate_count
    for {set i $count} {$i > 0} {incr i -1} {
      set j [dict get $from $i,$k]
      set shares [linsert $shares 0 [lrange $gates $j [expr {$k - 1}]]]
      set k $j
    }
  } else {
    set shares [deal_gates $gates $flops $sizes]
  }

  # Free flops make up each chain's length, west to east
  set free [lsort -integer -index 1 $free]
  set chains {}
  set next 0
  for {set i 0} {$i < $count} {incr i} {
    set gated_here 0
    foreach gate [lindex $shares $i] {
      incr gated_here [llength [lindex $gate 3]]
    }
    set wanted [expr {[lindex $sizes $i] - $gated_here}]
    if {$i == $count - 1} {
      set wanted [expr {[llength $free] - $next}]
    }
    if {$wanted < 2} {
      error "chain $i has room for $wanted free flops, two are needed for its ends"
    }
    set own [lrange $free $next [expr {$next + $wanted - 1}]]
    incr next $wanted
    if {[llength $own] < 2} {
      error "chain $i has [llength $own] free flops, two are needed for its ends"
    }

    set own [lsort -integer -index 1 $own]
    set middle [expr {[llength $own] / 2}]
    set head [lsort -integer -index 2 [lrange $own 0 [expr {$middle - 1}]]]
    set tail [lsort -integer -decreasing -index 2 [lrange $own $middle end]]
    set split [expr {[lindex $own $middle 1]}]

    set west {}
    set east {}
    foreach gate [lindex $shares $i] {
      if {[lindex $gate 1] < $split} {
        lappend west $gate
      } else {
        lappend east $gate
      }
    }
    set runs [concat [lsort -integer -decreasing -index 2 $west] [lsort -integer -index 2 $east]]

    set order {}
    foreach entry $head {
      lappend order [lindex $entry 0]
    }
    lassign [lrange [lindex $head end] 1 2] x y
    foreach gate $runs {
      foreach entry [tour [lindex $gate 3] $x $y] {
        lappend order [lindex $entry 0]
        lassign [lrange $entry 1 2] x y
      }
    }
    foreach entry $tail {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  puts [format "scan: %d gated flops under %d gates, %d on the free tree" $gated [dict size $groups] [llength $free]]
  return $chains
}

# A chain's first and last flops face the scan ports, so sign-off counts them
# among the port registers, whose clock arrival must stay near the mean. A
# flop behind a clock gate hangs below a leaf of the tree and ran 30 to 80 ps
# late at the routed top, so each chain starts and ends on an ungated flop.
proc is_gated {flop} {
  return [expr {[clock_branch $flop] ne ""}]
}

# A chain that starts on a gated flop starts instead on the ungated flop
# nearest to the given port, or on its first ungated flop without a port
proc start_ungated {chain {port_name ""}} {
  if {![is_gated [lindex $chain 0]]} {
    return $chain
  }
  set best [nearest_ungated $chain 0 $port_name]
  if {$best < 0} {
    error "chain of [llength $chain] flops has no ungated flop to start on"
  }
  return [concat [list [lindex $chain $best]] [lreplace $chain $best $best]]
}

# Position of the ungated flop nearest to a port, from position first on;
# without a port, the first ungated one, or -1
proc nearest_ungated {chain first port_name {last_wins 0}} {
  if {$port_name ne ""} {
    set port [[block] findBTerm $port_name]
    lassign [centre_of_box [[lindex [$port getBPins] 0] getBBox]] port_x port_y
  }
  set best -1
  set best_distance -1
  for {set position $first} {$position < [llength $chain]} {incr position} {
    set flop [lindex $chain $position]
    if {[is_gated $flop]} {
      continue
    }
    if {$port_name eq ""} {
      set best $position
      if {!$last_wins} {
        break
      }
      continue
    }
    lassign [centre $flop] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  return $best
}

# Moves the ungated flop nearest to the chain's output port to the end of
# the chain. At the top, a stripe's lowest flop could still be a north band
# register, whose path to its port on the south edge then missed the half
# period. Without a port to aim at, the chain's last ungated flop ends it.
proc end_ungated {chain {port_name ""}} {
  set best [nearest_ungated $chain 1 $port_name 1]
  if {$best < 0} {
    error "chain of [llength $chain] flops has no second ungated flop to end on"
  }
  return [concat [lreplace $chain $best $best] [list [lindex $chain $best]]]
}

proc centre_of_box {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc stitch_chain {chain index} {
  set previous [net_of_port "scan_in\[$index\]"]
  foreach flop $chain {
    set iterm [$flop findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    set previous [output_net $flop]
  }
  set port [[block] findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous
  remove_dangling_tie $old_net
}

set chain_file [open [stage_path scan_chains txt] w]
foreach domain $::env(SCAN_DOMAINS) {
  lassign [split $domain :] clock_name first count
  set flops {}
  foreach cell [all_registers -clock $clock_name -edge_triggered] {
    set inst [[block] findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  # Chains that are too long are stitched all the same, so the layout goes on
  # to placement. The floorplan check fails on their length.
  set limit [expr {$count * $::env(SCAN_MAX_LENGTH)}]
  if {[llength $flops] > $limit} {
    puts "scan: warning, $clock_name has [llength $flops] flops, more than $count chains of $::env(SCAN_MAX_LENGTH)"
  }
  set index $first
  set domain_crossings 0
  foreach chain [order_chains $flops $count] {
    if {[info exists ::env(SCAN_END_AT_PORT)] && $::env(SCAN_END_AT_PORT)} {
      set chain [start_ungated $chain "scan_in\[$index\]"]
      set chain [end_ungated $chain "scan_out\[$index\]"]
    } else {
      set chain [start_ungated $chain]
      set chain [end_ungated $chain]
    }
    stitch_chain $chain $index
    set crossings [branch_crossings $chain]
    incr domain_crossings $crossings
    puts [format "scan: chain %2d on %-8s %5d flops, %4d branch crossings" $index $clock_name \
      [llength $chain] $crossings]
    foreach flop $chain {
      puts $chain_file "$index [$flop getName]"
    }
    incr index
  }
  puts "scan: $clock_name chains cross between clock branches $domain_crossings times"
}
close $chain_file

report_area 3_stitch
save_stage 3_stitch
