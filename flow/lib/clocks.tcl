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

# Each SRAM clock pin gets a leaf buffer of its own, a copy of the register
# tree's leaf buffer that stands nearest to the pin, driven from the same
# net, so that it sees the registers' latency and no register leaf carries
# the macro's load.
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
    set leaf_buffer ""
    foreach leaf_iterm [$best getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        set leaf_buffer [$leaf_iterm getInst]
      }
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set name clkbuf_macro_[regsub -all {\W} $inst_name _]
    set buffer [odb::dbInst_create [block] [$leaf_buffer getMaster] $name]
    set output [odb::dbNet_create [block] ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation [lindex $pin 0] [lindex $pin 1]
    $buffer setPlacementStatus PLACED
    puts [format "clocks: %s/%s on its own copy of %s, %.1f um away" $inst_name $pin_name \
      [$leaf_buffer getName] [microns $best_distance]]
  }
}

# ----------------------------------------------------------------------------
# Balance between trees
# ----------------------------------------------------------------------------
# Latency of one clock pin at the slow corner, midway between early and late
proc pin_latency {pin clock} {
  set head "([get_name $clock] ^) r "
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of [get_name $clock] at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_latency {pins clock} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_latency $pin $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Registers of a clock at this level, without macros and clock gates
proc tree_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Puts a buffer ahead of the given loads of one clock net, next to the first
proc insert_clock_buffer {iterms master_name name} {
  set net [[lindex $iterms 0] getNet]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create [block] $master $name]
  set output [odb::dbNet_create [block] ${name}_net]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [centre_of [[lindex $iterms 0] getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Delays the loads of a clock net by a chain of buffers until the latency at
# the measured pins reaches the target, less half a buffer
proc delay_clock_loads {iterms measured clock target master prefix} {
  set count 0
  set latency [mean_latency $measured $clock]
  set before $latency
  set chain {}
  while {$target - $latency > 8.0 && $count < 40} {
    set buffer [insert_clock_buffer $iterms $master ${prefix}_$count]
    lappend chain [$buffer getName]
    set iterms [list [$buffer findITerm A]]
    incr count
    estimate_parasitics -placement
    set latency [mean_latency $measured $clock]
  }
  if {[llength $chain]} {
    set_dont_touch [get_cells $chain]
  }
  puts [format "clocks: %s delayed by %d buffers, %.1f to %.1f ps against %.1f ps" \
    $prefix $count $before $latency $target]
}

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
# Latency of each rising-edge register clock pin, midway between early and
# late arrival, by corner; macros and clock gates are left out, as in the
# port budgets.
proc register_latencies {clock corner} {
  set found {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set latency [clock_arrival $pin $clock $corner]
    if {$latency ne ""} {
      lappend found $latency
    }
  }
  return $found
}

# Rising arrival of a clock at one pin, midway between early and late, or
# nothing where the clock does not reach the pin
proc clock_arrival {pin clock corner} {
  set head "([get_name $clock] ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Clock pins of hardened blocks, as {instance pin} for each clock
proc block_clock_pins {clock} {
  set found {}
  foreach inst [macros] {
    if {[lsearch -exact $::sram_masters [[$inst getMaster] getName]] >= 0} {
      continue
    }
    foreach source [get_property $clock sources] {
      set pin [get_pins -quiet [$inst getName]/[get_full_name $source]]
      if {[llength $pin]} {
        lappend found [list [$inst getName] $pin]
      }
    }
  }
  return $found
}

# Registers behind a clock gate, as timer pins, found through the buffers
# below its output
proc gate_pin {inst pin} {
  set name [$inst getName]
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
    set found [get_pins -quiet $candidate/$pin]
    if {[llength $found] == 1} {
      return $found
    }
  }
  error "the timer has no pin $pin of [$inst getName]"
}

proc gated_registers {gate} {
  set pins {}
  foreach leaf [clock_leaf_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_register $inst]} {
        lappend pins [gate_pin $inst CLK]
      }
    }
  }
  return $pins
}

# Each clock gate's branch against the level's tex_clk register mean, by
# corner: its register count, the branch's mean and its latest register.
# The tree stage, the routed ECO stage and the final stage each write it,
# so that a branch's drift is seen where it starts. It measures; sign-off
# judges the skew.
proc report_gate_branches {name} {
  set lines [list [format "%-20s %s" stage $name]]
  set gates {}
  foreach inst [standard_cells] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set tex [get_clocks -quiet tex_clk]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set reference [register_latencies $tex $corner]
    if {![llength $reference]} {
      error "no tex_clk register latency at $corner"
    }
    set target [expr {[tcl::mathop::+ {*}$reference] / [llength $reference]}]
    lappend lines [format "%-56s %.1f" tex_clk_${corner}_mean_ps $target]
    foreach gate $gates {
      set key "gate_[regsub -all {\W+} [$gate getName] _]_$corner"
      set latencies {}
      foreach pin [gated_registers $gate] {
        foreach clock [all_clocks] {
          set arrival [clock_arrival $pin $clock $corner]
          if {$arrival ne ""} {
            lappend latencies $arrival
            break
          }
        }
      }
      if {![llength $latencies]} {
        error "clock gate [$gate getName] clocks no timed register"
      }
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      lappend lines [format "%-56s %d" ${key}_registers [llength $latencies]]
      lappend lines [format "%-56s %.1f" ${key}_mean_late_ps [expr {$mean - $target}]]
      lappend lines [format "%-56s %.1f" ${key}_latest_late_ps \
        [expr {[tcl::mathfunc::max {*}$latencies] - $target}]]
    }
  }
  write_report $name.gates $lines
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
      lappend lines [format "%-36s %d" ${key}_registers [llength $latencies]]
      lappend lines [format "%-36s %.1f" ${key}_latency_mean_ps $mean]
      lappend lines [format "%-36s %.1f" ${key}_latency_min_ps $low]
      lappend lines [format "%-36s %.1f" ${key}_latency_max_ps $high]
      lappend lines [format "%-36s %.1f" ${key}_spread_ps [expr {$high - $low}]]

      # The insertion counts from the edge at the clock pin, without the
      # driving cell of the SDC, which the level above has in its own tree.
      set source [clock_arrival [lindex [get_property $clock sources] 0] $clock $corner]
      if {$source eq ""} {
        error "no arrival of [get_name $clock] at its source"
      }
      lappend lines [format "%-36s %.1f" ${key}_source_ps $source]
      lappend lines [format "%-36s %.1f" ${key}_insertion_mean_ps [expr {$mean - $source}]]

      foreach entry [block_clock_pins $clock] {
        lassign $entry inst pin
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival eq ""} {
          error "no arrival of [get_name $clock] at [get_full_name $pin]"
        }
        lappend lines [format "%-36s %.1f" ${key}_pin_${inst}_ps $arrival]
      }
    }
  }
  write_report $name.clocks $lines
  report_gate_branches $name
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
