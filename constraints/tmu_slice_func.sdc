# ============================================================================
# tmu_slice_func.sdc
# Slice constraints in functional mode
# ============================================================================

# Times in ps, loads in fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name tex_clk -period 714 [get_ports tex_clk]
set_clock_uncertainty -setup 20 [get_clocks tex_clk]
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

# Scan shift and the reset bypass are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

# The slice's timing views are written without the driving cell, which the
# model would count into every arc; the layout sets ::timing_view for them.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Ports on tex_clk
# ----------------------------------------------------------------------------

# The slice registers every input and output, and the top registers the other
# end, so each side takes half of the period.
source /opt/signoff/sdc.tcl
set tex [at_mean_arrival tex_clk]

set inputs [get_ports {fp_valid fp_blk_* fp_quad_* fp_tex_* fp_frac_* res_ready blkreq_ready blk_* inval_req* scan_in*}]
set_input_delay {*}$tex -max 357 $inputs
set_input_delay {*}$tex -min 0   $inputs

set outputs [get_ports {fp_ready res_valid res_texel* blkreq_valid* blkreq_addr* inval_done scan_out*}]
set_output_delay {*}$tex -max 357 $outputs
set_output_delay {*}$tex -min 0   $outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# tex_rst_n is asserted asynchronously and released by the slice's own reset
# synchronizer, so it is bounded by one period and has no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_ports tex_rst_n]
set_false_path -hold -from [get_ports tex_rst_n]
