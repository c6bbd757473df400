# ============================================================================
# tmu_slice_shift.sdc
# Slice constraints in scan shift mode
# ============================================================================

# Times in ps, loads in fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name tex_clk -period 5000 [get_ports tex_clk]
set_clock_uncertainty -setup 40 [get_clocks tex_clk]
set_clock_uncertainty -hold  10 [get_clocks tex_clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have a typical view only, so they carry twice the cells' derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Chains shift, and the reset synchronizer is bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Ports on tex_clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set tex [at_mean_arrival tex_clk]

set inputs [get_ports {fp_valid fp_blk_* fp_quad_* fp_tex_* fp_frac_* res_ready blkreq_ready blk_* inval_req* scan_in*}]
set_input_delay {*}$tex -max 1000 $inputs
set_input_delay {*}$tex -min 0    $inputs

set outputs [get_ports {fp_ready res_valid res_texel* blkreq_valid* blkreq_addr* inval_done scan_out*}]
set_output_delay {*}$tex -max 1000 $outputs
set_output_delay {*}$tex -min 0    $outputs

# ----------------------------------------------------------------------------
# Scan enable and reset
# ----------------------------------------------------------------------------

# The tester changes scan_en between 100 and 500 ps after a rising edge of
# tex_clk, and the value must settle at every scan flop and clock gate before
# the next edge. Sign-off holds the pin at 1.
set_input_delay {*}$tex -max 500 [get_ports scan_en]
set_input_delay {*}$tex -min 100 [get_ports scan_en]

# The tester holds the reset deasserted (high) while the chains shift, as
# the specification's scan section says, so no reset edge is timed in this
# mode.
set_case_analysis 1 [get_ports tex_rst_n]
