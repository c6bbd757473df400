# ============================================================================
# eco.tcl
# Setup repair round on the placed slice
# ============================================================================

place_reset_synchronizer tex_rst_n

# Sizing and buffering only, so the netlist keeps its logic for equivalence
repair_timing -setup -skip_pin_swap -skip_gate_cloning -max_passes 10

# Timing repair leaves slew and load limits to this pass
repair_design
