# ============================================================================
# eco.tcl
# Setup and hold repair round on the placed top
# ============================================================================

# The chain ports get their buffers once the chains are stitched
buffer_port_pins [buffered_ports 1]

# Buffers of every net planned again from the placement, since those that
# placement left on the long block buses and reset nets were chains of small
# buffers
repair_design -pre_placement

# Sizing and buffering only, so the netlist keeps its logic for equivalence
repair_timing -setup -skip_pin_swap -skip_gate_cloning -max_passes 10

# The top's chain ports stand under their stripes, next to the first flop of
# each chain, and scan_in is timed from zero at hold
repair_timing -hold -skip_pin_swap -skip_gate_cloning

# Timing repair leaves slew and load limits to this pass
repair_design

# Design repair splits loads for slew without timing them, and on one
# placement strung ten small buffers along the reset path from tex_rst_n on
# the south edge to the north edge's output gating (85 ps short). A last
# setup pass takes up what it broke.
repair_timing -setup -skip_pin_swap -skip_gate_cloning -max_passes 3
