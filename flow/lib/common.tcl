# ============================================================================
# common.tcl
# Common procedures of the placement flow
# ============================================================================

set flow_dir  $::env(FLOW_DIR)
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# One corner is read plainly; several are defined first and each gets its own
# libraries. Macros with a typical view only serve every corner.
proc read_libraries {{corners {slow}}} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [corner_lib_files [lindex $corners 0]] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_lib_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Kit cells of each threshold voltage, SRAM views and the level's own extra
# views (::extra_lib_files, by corner)
proc corner_lib_files {corner} {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt $::env(VT_LIST) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # The platform's release of each group; a later one stands beside it
      # for some groups and is left out.
      lappend files [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_2*.lib*]] 0]
    }
  }
  foreach master $::sram_masters {
    lappend files $::platform/lib/NLDM/$master.lib
  }
  if {[info exists ::extra_lib_files] && [dict exists $::extra_lib_files $corner]} {
    lappend files {*}[dict get $::extra_lib_files $corner]
  }
  return $files
}

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------
proc stage_path {name ext} {
  return [file join $::build_dir "$name.$ext"]
}

proc load_stage {name {corners {slow}}} {
  read_libraries $corners
  read_db [stage_path $name odb]
  read_sdc $::sdc_file
  source $::flow_dir/lib/timing.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {name} {
  write_db  [stage_path $name odb]
  write_def [stage_path $name def]
  write_verilog [stage_path $name v]
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc instances_matching {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc standard_cells {} {
  set cells {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isEndCap] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      lappend cells $inst
    }
  }
  return $cells
}

proc macros {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[is_macro $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc net_of_port {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_area {name} {
  set std_area   [cell_area [standard_cells]]
  set macro_area [cell_area [macros]]
  set tap_area   [expr {[cell_area [[block] getInsts]] - $std_area - $macro_area}]
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set die [[block] getDieArea]
  set lines [list \
    [format "%-20s %s" stage $name] \
    [format "%-20s %.3f x %.3f" die_um [microns [$die dx]] [microns [$die dy]]] \
    [format "%-20s %.3f x %.3f" core_um [microns [$core dx]] [microns [$core dy]]] \
    [format "%-20s %d" cells [llength [standard_cells]]] \
    [format "%-20s %.1f" cell_area_um2 $std_area] \
    [format "%-20s %.1f" tap_area_um2 $tap_area] \
    [format "%-20s %.1f" macro_area_um2 $macro_area] \
    [format "%-20s %.1f" core_area_um2 $core_area] \
    [format "%-20s %.2f" utilization_pct [expr {100.0 * ($std_area + $macro_area) / $core_area}]] \
    [format "%-20s %.2f" utilization_taps_pct [expr {100.0 * ($std_area + $tap_area + $macro_area) / $core_area}]]]
  write_report $name.area $lines
}

proc report_timing {name {parasitics placement}} {
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  set lines [list \
    [format "%-20s %s" stage $name] \
    [format "%-20s %.1f" setup_wns_ps [picoseconds [sta::worst_slack_cmd max]]] \
    [format "%-20s %.1f" setup_tns_ps [picoseconds [sta::total_negative_slack_cmd max]]] \
    [format "%-20s %.1f" hold_wns_ps [picoseconds [sta::worst_slack_cmd min]]] \
    [format "%-20s %d" setup_failing [sta::endpoint_violation_count max]] \
    [format "%-20s %d" hold_failing [sta::endpoint_violation_count min]]]
  set scenes [lmap scene [sta::scenes] {$scene name}]
  if {[llength $scenes] > 1} {
    foreach scene $scenes {
      lappend lines [format "%-20s %.1f" "setup_wns_${scene}_ps" [worst_slack -max -scene $scene]]
      lappend lines [format "%-20s %.1f" "hold_wns_${scene}_ps" [worst_slack -min -scene $scene]]
    }
  }
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set paths [find_timing_paths -path_delay max -path_group $clock_name -group_path_count 1]
    if {[llength $paths]} {
      lappend lines [format "%-20s %.1f" "${clock_name}_wns_ps" [picoseconds [[lindex $paths 0] slack]]]
    }
  }
  write_report $name.timing $lines
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > [file join $::build_dir reports "$name.setup.rpt"]
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    > [file join $::build_dir reports "$name.hold.rpt"]
  report_tns -digits 1 >> [file join $::build_dir reports "$name.setup.rpt"]
}

# Violations that detailed routing left, from its report, and the wire
# length of the signal nets
proc report_route {name {routed_by ""}} {
  if {$routed_by eq ""} {
    set routed_by $name
  }
  set path [file join $::build_dir reports "$routed_by.drc.rpt"]
  set violations 0
  if {[file exists $path]} {
    set stream [open $path r]
    foreach line [split [read $stream] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $stream
  } else {
    error "no routing report $path"
  }
  set length 0
  foreach net [[block] getNets] {
    if {[$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK"} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        incr length [$wire getLength]
      }
    }
  }
  write_report $name.route [list \
    [format "%-20s %s" stage $name] \
    [format "%-20s %d" drc_violations $violations] \
    [format "%-20s %.0f" wire_length_um [microns $length]]]
}

# Extracted parasitics reach the timer through a SPEF file
proc extract_for_timing {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set path [stage_path $name spef]
  write_spef $path
  read_spef $path
}

# One value of a report written by write_report
proc report_value {path key} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    if {[lindex $line 0] eq $key} {
      return [lindex $line 1]
    }
  }
  error "no $key in $path"
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

proc write_report {name lines} {
  set path [file join $::build_dir reports "$name.rpt"]
  file mkdir [file dirname $path]
  set stream [open $path w]
  foreach line $lines {
    puts $stream $line
    puts $line
  }
  close $stream
}

proc site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $name]
    if {$found ne "NULL"} {
      return $found
    }
  }
  error "no site $name"
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
proc remove_dangling_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Logic groups
# ----------------------------------------------------------------------------
# Flat synthesis names only registers after their RTL hierarchy. A group is
# the cells whose names match, together with the logic cone that feeds
# them back to the next register, port or macro.
proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc group_cells {pattern} {
  set seeds [instances_matching $pattern]
  set member [dict create]
  foreach inst $seeds {
    dict set member [$inst getName] 1
  }
  set queue $seeds
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set name [$source getName]
          if {[dict exists $member $name] || [is_macro $source] || [is_register $source]} {
            continue
          }
          dict set member $name 1
          lappend seeds $source
          lappend next $source
        }
      }
    }
    set queue $next
  }
  return $seeds
}

# ----------------------------------------------------------------------------
# Decoder split
# ----------------------------------------------------------------------------
# The decoder group's share of the cell area sets the height of the southern
# part of the core that it fills, so both parts reach the same density.
proc decoder_split {} {
  set cells [group_cells $::env(DECODER_PATTERN)]
  set share [expr {[cell_area $cells] / [cell_area [standard_cells]]}]
  set core  [[block] getCoreArea]
  set row_height [microns [[site $::env(PLACE_SITE)] getHeight]]
  set y0 [microns [$core yMin]]
  set y1 [microns [$core yMax]]
  set split [expr {$y0 + ceil($share * ($y1 - $y0) / $row_height - 1e-9) * $row_height}]
  return [list $cells $share $split]
}

proc report_split {name} {
  lassign [decoder_split] decoders share split
  set split_dbu [dbu $split]
  set free [dict create south 0.0 north 0.0]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set part [expr {[$box yMin] < $split_dbu ? "south" : "north"}]
    dict set free $part [expr {[dict get $free $part] + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set used [dict create south 0.0 north 0.0]
  set decoder_south 0.0
  set is_decoder [dict create]
  foreach inst $decoders {
    dict set is_decoder [$inst getName] 1
  }
  foreach inst [standard_cells] {
    set box [$inst getBBox]
    set part [expr {([$box yMin] + [$box yMax]) / 2 < $split_dbu ? "south" : "north"}]
    set area [expr {[microns [$box dx]] * [microns [$box dy]]}]
    dict set used $part [expr {[dict get $used $part] + $area}]
    if {$part eq "south" && [dict exists $is_decoder [$inst getName]]} {
      set decoder_south [expr {$decoder_south + $area}]
    }
  }
  write_report $name.split [list \
    [format "%-24s %.2f" split_y_um $split] \
    [format "%-24s %.1f" decoder_share_pct [expr {100.0 * $share}]] \
    [format "%-24s %.1f" decoder_south_pct [expr {100.0 * $decoder_south / [cell_area $decoders]}]] \
    [format "%-24s %.1f" south_density_pct [expr {100.0 * [dict get $used south] / [dict get $free south]}]] \
    [format "%-24s %.1f" north_density_pct [expr {100.0 * [dict get $used north] / [dict get $free north]}]]]
}

source [file join [file dirname [info script]] clocks.tcl]
