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

# Port budgets count from the register nearest the mean clock arrival, picked
# when the SDC is read, so it is read again on the extracted wires, as
# sign-off reads it.
read_sdc $sdc_file
source $flow_dir/lib/timing.tcl
set_propagated_clock [all_clocks]
report_timing final extracted
report_clocks final

write_db      [stage_path final odb]
write_def     [stage_path final def]
write_verilog [stage_path final v]
