# ============================================================================
# stitch.tcl
# First placement and scan chains stitched by location
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl
load_stage 2_scan

global_placement -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# A domain's flops are cut into equal vertical stripes, one a chain. Each
# chain climbs the west half of its stripe and comes down the east half, so
# it starts and ends near its ports on the south edge.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_chains {flops count} {
  set located {}
  foreach flop $flops {
    lappend located [list $flop {*}[centre $flop]]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last  [expr {($i + 1) * $total / $count - 1}]
    set stripe [lrange $located $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set up   [lsort -integer -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]
    set chain {}
    foreach entry [concat $up $down] {
      lappend chain [lindex $entry 0]
    }
    lappend chains $chain
  }
  return $chains
}

# A chain's first and last flops face the scan ports, so sign-off counts them
# among the port registers, whose clock arrival must stay near the mean. A
# flop behind a clock gate hangs below a leaf of the tree and ran 30 to 80 ps
# late at the routed top, so each chain starts and ends on an ungated flop.
proc is_gated {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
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
  foreach chain [order_chains $flops $count] {
    if {[info exists ::env(SCAN_END_AT_PORT)] && $::env(SCAN_END_AT_PORT)} {
      set chain [start_ungated $chain "scan_in\[$index\]"]
      set chain [end_ungated $chain "scan_out\[$index\]"]
    } else {
      set chain [start_ungated $chain]
      set chain [end_ungated $chain]
    }
    stitch_chain $chain $index
    puts [format "scan: chain %2d on %-8s %5d flops" $index $clock_name [llength $chain]]
    foreach flop $chain {
      puts $chain_file "$index [$flop getName]"
    }
    incr index
  }
}
close $chain_file

report_area 3_stitch
save_stage 3_stitch
