# ============================================================================
# cts.tcl
# Clock trees, the SDC sourced again, and timing repair at both corners
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl
load_stage 5_eco {slow fast}
source $flow_dir/$level/clock.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The SRAMs' clock pins leave their nets while the trees are built, so that
# the tree builder gives them no tree of their own, and join the nearest leaf
# of their clock's register tree afterwards.
set detached [detach_macro_clocks]

clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
  -max_skew $clock_max_skew {*}$clock_tree_options

attach_macro_clocks $detached

# ----------------------------------------------------------------------------
# Constraints with the trees built
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which the
# SDC finds once the trees stand.
set ::clock_tree_built 1
read_sdc $sdc_file
source $flow_dir/lib/timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement -verbose

report_area 6_cts
report_clocks 6_cts
report_timing 6_cts
save_stage 6_cts
