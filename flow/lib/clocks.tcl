# ============================================================================
# clocks.tcl
# Macro clock pins around tree building, and the clock report
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Returns {instance pin net} for every SRAM clock pin, each disconnected.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [macros] {
    if {[lsearch -exact $::sram_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[$inst getName]: clock pin [[$iterm getMTerm] getName] is unconnected"
      }
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "clocks: [llength $detached] SRAM clock pins detached for tree building"
  return $detached
}

# Leaf nets of the tree under a net: nets that drive register clock pins,
# found through the buffers that the tree builder put in.
proc clock_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set is_leaf 1
      } elseif {[regexp {^BUF} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre_of [[$iterm getInst] getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [centre_of [[lindex [$bterm getBPins] 0] getBBox]]
  }
  error "net [$net getName] has no driver"
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM clock pin joins the leaf of its clock's register tree whose
# driver stands nearest to the pin.
proc attach_macro_clocks {detached} {
  set leaves_of [dict create]
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name
    set inst [[block] findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {![dict exists $leaves_of $net_name]} {
      set root [[block] findNet $net_name]
      if {$root eq "NULL"} {
        error "clock net $net_name is gone after tree building"
      }
      dict set leaves_of $net_name [clock_leaf_nets $root]
    }
    set leaves [dict get $leaves_of $net_name]
    if {![llength $leaves]} {
      error "no register tree leaf under $net_name for $inst_name"
    }
    set pin [centre_of [$iterm getBBox]]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [net_driver_location $leaf] x y
      set distance [expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts [format "clocks: %s/%s on %s, driver %.1f um away" $inst_name $pin_name [$best getName] \
      [microns $best_distance]]
  }
}

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
# Latency of each rising-edge register clock pin, midway between early and
# late arrival, by corner; macros and clock gates are left out, as in the
# port budgets.
proc register_latencies {clock corner} {
  set head "([get_name $clock] ^) r "
  set found {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend found [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

proc report_clocks {name} {
  set lines [list [format "%-20s %s" stage $name]]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach clock [all_clocks] {
      set latencies [register_latencies $clock $corner]
      if {![llength $latencies]} {
        continue
      }
      set low  [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      set key "[get_name $clock]_$corner"
      lappend lines [format "%-28s %d" ${key}_registers [llength $latencies]]
      lappend lines [format "%-28s %.1f" ${key}_latency_mean_ps $mean]
      lappend lines [format "%-28s %.1f" ${key}_latency_min_ps $low]
      lappend lines [format "%-28s %.1f" ${key}_latency_max_ps $high]
      lappend lines [format "%-28s %.1f" ${key}_spread_ps [expr {$high - $low}]]
    }
  }
  write_report $name.clocks $lines
  set path [file join $::build_dir reports "$name.clocks_detail.rpt"]
  set stream [open $path w]
  foreach command {
    {report_clock_latency -include_internal_latency -digits 1}
    {report_clock_skew -setup -include_internal_latency -digits 1}
    {report_clock_skew -hold -include_internal_latency -digits 1}
  } {
    with_output_to_variable text $command
    puts $stream $text
  }
  close $stream
}
