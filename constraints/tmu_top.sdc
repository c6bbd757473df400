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

# Scan enable's hold budget of shift mode, so that hold repair sees its paths.
# Its setup is left to the 5 ns shift period, which layout does not time.
set_input_delay {*}[at_mean_arrival tex_clk] -min 100 [get_ports scan_en]

# Sign-off holds the slew at register clock pins to 60 ps at the typical
# corner. Layout aims the trees and their repair at that figure at the slow
# corner, which leaves room for the routed wires.
set_max_transition 60 -clock_path [all_clocks]
