# ============================================================================
# readback.tcl
# Reads a level's hand-off views back in a fresh session
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

set handoff $::env(HANDOFF_DIR)
set design  $::env(DESIGN_NAME)
set part    $::env(READBACK_PART)
set corners {slow typical fast}
if {$part ni {views netlist supply_netlist}} {
  error "no read-back part $part"
}

# Views of the levels below this one come from the hand-off folder too
set below {}
if {[info exists ::extra_lib_files]} {
  set below [lsort -unique [lmap path [concat {*}[dict values $::extra_lib_files]] {
    regsub {_(slow|typical|fast)$} [file rootname [file tail $path]] {}
  }]]
}

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
foreach lef $::lef_files {
  if {[file rootname [file tail $lef]] ni $below} {
    read_lef $lef
  }
}
unset -nocomplain ::extra_lib_files
if {$part eq "views"} {
  set lib_corners $corners
} else {
  set lib_corners {slow}
}
if {[llength $lib_corners] > 1} {
  define_corners {*}$lib_corners
}
foreach corner $lib_corners {
  foreach lib [corner_lib_files $corner] {
    if {[llength $lib_corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# Fill, decap and tap cells have no timing view in the kit
puts "physical cells: $::env(FILL_CELLS) $::env(TAP_CELL_NAME)"
puts "readback: hand-off views of $design ($part)"

foreach cell $below {
  read_lef [file join $handoff $cell.lef]
}
foreach cell $below {
  foreach corner $lib_corners {
    if {[llength $lib_corners] > 1} {
      read_liberty -corner $corner [file join $handoff ${cell}_$corner.lib]
    } else {
      read_liberty [file join $handoff ${cell}_$corner.lib]
    }
  }
}

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------
# The abstract's signal pins and the pins of each corner's timing view must
# be the same bits.
proc lef_pins {cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no macro $cell in the hand-off LEF"
  }
  set signal {}
  set supply {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply [$mterm getName]
    } else {
      lappend signal [$mterm getName]
    }
  }
  return [list [lsort $signal] [lsort $supply]]
}

proc lib_pins {library cell} {
  set pins {}
  foreach pin [get_lib_pins -quiet $library/$cell/*] {
    if {![$pin is_bus] && ![$pin is_bundle]} {
      lappend pins [get_name $pin]
    }
  }
  return [lsort -unique $pins]
}

# Pins without arcs are judged against the netlist in its own session
proc untimed_pins {library cell} {
  set timed {}
  foreach arcs [[get_lib_cells $library/$cell] timing_arc_sets] {
    lappend timed [get_name [$arcs from]] [get_name [$arcs to]]
  }
  set untimed {}
  foreach pin [get_lib_pins $library/$cell/*] {
    if {![$pin is_bus] && ![$pin is_bundle] && ![$pin is_pwr_gnd] && [get_name $pin] ni $timed} {
      lappend untimed [list [get_name $pin] [get_property $pin direction]]
    }
  }
  return $untimed
}
suppress_message STA 9716

if {$part eq "views"} {
  read_lef [file join $handoff $design.lef]
  lassign [lef_pins $design] lef_signal lef_supply
  if {[llength $lef_supply] < 2} {
    error "the abstract of $design has supply pins {$lef_supply}"
  }
  foreach corner $corners {
    read_liberty -corner $corner [file join $handoff ${design}_$corner.lib]
    set untimed [lsort [untimed_pins ${design}_$corner $design]]
    if {[info exists first_untimed] && $untimed ne $first_untimed} {
      error "$design at $corner: other pins without arcs than at [lindex $corners 0]"
    }
    set first_untimed $untimed
    set lib_signal [lib_pins ${design}_$corner $design]
    if {$lib_signal ne $lef_signal} {
      set missing [lmap pin $lef_signal {expr {$pin in $lib_signal ? [continue] : $pin}}]
      set extra   [lmap pin $lib_signal {expr {$pin in $lef_signal ? [continue] : $pin}}]
      error "$design at $corner: [llength $missing] abstract pins without timing ([lrange $missing 0 4]),\
             [llength $extra] timing pins not in the abstract ([lrange $extra 0 4])"
    }
  }
  puts "readback: $design abstract and timing views agree on [llength $lef_signal] signal pins,\
        supply pins $lef_supply"
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
if {$part eq "netlist"} {
  read_verilog [file join $handoff $design.v]
  link_design $design
  read_spef [file join $handoff $design.spef]
  set ::timing_view 1
  read_sdc $::sdc_file

  # A pin that the timing views leave without an arc must be an output that
  # no register or input drives, or an input that nothing reads once the
  # views' SDC holds its case values.
  read_liberty [file join $handoff ${design}_slow.lib]
  set untimed [untimed_pins ${design}_slow $design]
  foreach pin $untimed {
    lassign $pin name direction
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "timing view pin $name is no port of the netlist"
    }
    set connected {}
    if {$direction eq "output"} {
      foreach source [get_fanin -to $port -startpoints_only] {
        if {[get_full_name $source] eq $name} {
          continue
        }
        set cell [get_cells -quiet -of_objects $source]
        if {$cell eq "" || ![string match TIE* [get_property $cell ref_name]]} {
          lappend connected [get_full_name $source]
        }
      }
    } else {
      foreach sink [get_fanout -from $port -endpoints_only -trace_arcs enabled] {
        if {[get_full_name $sink] ne $name} {
          lappend connected [get_full_name $sink]
        }
      }
    }
    if {[llength $connected]} {
      error "timing view pin $name ($direction) has no arc, but reaches [lrange $connected 0 2]"
    }
  }
  puts "readback: $design netlist linked, [llength [get_cells *]] instances, parasitics read,\
        [llength $untimed] pins without arcs are constant outputs or unread inputs"
}

if {$part eq "supply_netlist"} {
  read_verilog [file join $handoff ${design}_pg.v]
  link_design $design
  puts "readback: $design netlist with supply pins linked, [llength [get_cells *]] instances"
}
