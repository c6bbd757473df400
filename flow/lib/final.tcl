# ============================================================================
# final.tcl
# Final database, netlist, DEF and parasitics of a level
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl
set ::clock_tree_built 1
load_stage 8_eco {slow fast}
set_propagated_clock [all_clocks]

# The memory pin keepouts only guide the router. Left in, they read as metal
# in sign-off's routing check, which found 49 wires closer to them than a
# shape of their size allows.
if {[info exists ::env(MEMORY_PIN_KEEPOUT)]} {
  set removed 0
  foreach obstruction [[block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne "NULL" && [[[$obstruction getBBox] getTechLayer] getName] eq "M4"
        && [$obstruction hasEffectiveWidth]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "final: $removed memory pin keepouts removed"
}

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
