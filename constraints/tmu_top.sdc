# ============================================================================
# tmu_top.sdc
# Layout constraints of the top, both modes at once
# ============================================================================

source [file join [file dirname [info script]] tmu_top_func.sdc]

# Layout times the functional clocks with scan_en free, so that shift paths
# get their hold repair too. test_mode stays at 0 as in functional sign-off:
# left free, the reset synchronizers' test bypass times the raw reset
# port into every reset flop in one cycle, which no mode has, and repair
# spends its effort there. Sign-off holds both pins in each mode by case
# analysis.
unset_case_analysis [get_ports scan_en]

# Synthesis builds the tex synchronizer's bypass mux with a consensus term that
# the raw reset enters alone, so test_mode at 0 still leaves a structural path
# from the port into the reset flops and the slices. No raw reset reaches a
# register's data pin in functional operation (they gate output ports only),
# so these paths are cut for layout.
set_false_path -setup -from [get_ports {tex_rst_n fab_rst_n apb_rst_n}] \
  -to [concat [all_registers -data_pins] [get_pins u_slice*/tex_rst_n]]

# Sign-off holds the slew at register clock pins to 60 ps at the typical
# corner. Layout aims the trees and their repair at that figure at the slow
# corner, which leaves room for the routed wires.
set_max_transition 60 -clock_path [all_clocks]
