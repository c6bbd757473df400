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
# Each edit runs inside an incremental global route: the fillers go, the
# edits are made and legalized, the changed nets are routed again and the
# gaps filled.
set ::last_route 7_route
proc eco_round {body} {
  set ::last_route 8_eco
  remove_fillers
  global_route -start_incremental
  uplevel #0 $body
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc [file join $::build_dir reports 8_eco.drc.rpt] \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
  filler_placement $::env(FILL_CELLS)
  extract_for_timing 8_eco
}

source $flow_dir/$level/route_eco.tcl

check_placement -verbose
report_area 8_eco
report_route 8_eco $::last_route
report_clocks 8_eco
report_timing 8_eco extracted
save_stage 8_eco
