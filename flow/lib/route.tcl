# ============================================================================
# route.tcl
# Global routing with a repair round, fillers and detailed routing
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl
set ::clock_tree_built 1
load_stage 6_cts {slow fast}
source $flow_dir/$level/clock.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
if {[info exists ::env(MEMORY_PIN_KEEPOUT)]} {
  source $flow_dir/lib/memory_keepout.tcl
}

# Each layer keeps the share of its tracks that the level's settings leave
# it; the router fails on overflow.
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir [file join $build_dir reports]
global_route -congestion_report_file [file join $build_dir reports 7_route.congestion.rpt] \
  -critical_nets_percentage 10
report_timing 7_route_global global_routing

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
# A level whose global routes detour far from their estimate leaves this
# repair to the ECO rounds on extracted wires (GLOBAL_ROUTE_REPAIR = 0).
if {$::env(GLOBAL_ROUTE_REPAIR)} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 10
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
  detailed_placement
  global_route -end_incremental -congestion_report_file [file join $build_dir reports 7_route.congestion_repair.rpt]
  report_timing 7_route_repaired global_routing
}

# ----------------------------------------------------------------------------
# Fillers and detailed routing
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose
detailed_route -output_drc [file join $build_dir reports 7_route.drc.rpt] \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1

report_area 7_route
report_route 7_route
save_stage 7_route
