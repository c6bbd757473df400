# ============================================================================
# abstract.tcl
# Abstract and timing view of a routed level for the next level up
# ============================================================================

# One corner a session: with several loaded, the fast view would take the
# slow corner's clock-to-output and hide hold misses at the top. The SDC is
# read without its driving cell, which the model would count into every arc.
source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
set ::timing_view 1
load_stage final [list $corner]
set_propagated_clock [all_clocks]
read_spef [stage_path final spef]

write_abstract_lef -bloat_occupied_layers [stage_path $::env(DESIGN_NAME) lef]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner [stage_path $::env(DESIGN_NAME)_$corner lib]
report_timing views_$corner extracted
