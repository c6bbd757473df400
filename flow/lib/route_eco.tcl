# ============================================================================
# route_eco.tcl
# Scripted ECO on the routed database, timed on extracted parasitics
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl
set ::clock_tree_built 1
load_stage 7_route {slow fast}
source $flow_dir/$level/clock.tcl
set_propagated_clock [all_clocks]

extract_for_timing 8_eco_before
report_timing 8_eco_before extracted

# ----------------------------------------------------------------------------
# The level's edits
# ----------------------------------------------------------------------------
# Each round makes the level's edits on extracted wires and legalizes only
# new and resized cells. The incremental router left over 4,000 violations
# at the top after a round of repair, while a full route takes under a
# minute, so every signal and clock net loses its wires and the design is
# routed again from global routing on, and the gaps are filled.
set ::last_route 7_route
proc eco_round {body} {
  set ::last_route 8_eco
  remove_fillers
  set before [dict create]
  foreach inst [standard_cells] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  uplevel #0 $body

  set held {}
  foreach inst [standard_cells] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  foreach net [[block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -congestion_report_file [file join $::build_dir reports 8_eco.congestion.rpt] \
    -critical_nets_percentage 10
  detailed_route -output_drc [file join $::build_dir reports 8_eco.drc.rpt] \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_for_timing 8_eco
}

source $flow_dir/$level/route_eco.tcl

check_placement -verbose
report_area 8_eco
report_route 8_eco $::last_route
report_clocks 8_eco
report_timing 8_eco extracted
save_stage 8_eco
