# ============================================================================
# final.tcl
# Final database, netlist, DEF and parasitics of a level
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl
set ::clock_tree_built 1
load_stage 8_eco {slow fast}
set_propagated_clock [all_clocks]

extract_for_timing final
report_timing final extracted
report_clocks final

write_db      [stage_path final odb]
write_def     [stage_path final def]
write_verilog [stage_path final v]
