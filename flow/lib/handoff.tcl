# ============================================================================
# handoff.tcl
# Netlist with supply pins and parasitics check of a level
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

# ----------------------------------------------------------------------------
# Extraction corners
# ----------------------------------------------------------------------------
# The final stage extracts with the first model of the rules file and writes
# one SPEF, which serves every timing corner. A rules file with more models
# would need a SPEF for each, so it stops the hand-off.
set stream [open $platform/rcx_patterns.rules r]
set models [regexp -all -line {^DensityModel\s+\d+} [read $stream]]
close $stream
if {$models != 1} {
  error "the extraction rules hold $models models, and the final stage writes one SPEF"
}
if {![file exists [stage_path final spef]]} {
  error "no [stage_path final spef]"
}

# ----------------------------------------------------------------------------
# Netlist with supply pins
# ----------------------------------------------------------------------------
foreach lef $::lef_files {
  read_lef $lef
}
read_db [stage_path final odb]
write_verilog -include_pwr_gnd [stage_path final_pg v]
puts "handoff: [stage_path final_pg v] written, one extraction model"
