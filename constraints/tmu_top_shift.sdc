# ============================================================================
# tmu_top_shift.sdc
# Top constraints in scan shift mode
# ============================================================================

# Times in ps, loads in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name tex_clk -period 5000 [get_ports tex_clk]
create_clock -name fab_clk -period 5000 [get_ports fab_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 40 [get_clocks {tex_clk fab_clk apb_clk}]
set_clock_uncertainty -hold  10 [get_clocks {tex_clk fab_clk apb_clk}]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have a typical view only, so they carry twice the cells' derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Chains shift, and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set tex [at_mean_arrival tex_clk]
set fab [at_mean_arrival fab_clk]
set apb [at_mean_arrival apb_clk]

# ----------------------------------------------------------------------------
# Ports on tex_clk
# ----------------------------------------------------------------------------

set tex_chains {}
for {set chain 0} {$chain < 44} {incr chain} {
  lappend tex_chains $chain
}

set inputs [get_ports {req_valid req_sample* req_tag* rsp_ready}]
set inputs [concat $inputs [get_ports [lmap chain $tex_chains {string cat scan_in\[ $chain \]}]]]
set_input_delay {*}$tex -max 1000 $inputs
set_input_delay {*}$tex -min 0    $inputs

set outputs [get_ports {req_ready rsp_valid rsp_texel* rsp_tag*}]
set outputs [concat $outputs [get_ports [lmap chain $tex_chains {string cat scan_out\[ $chain \]}]]]
set_output_delay {*}$tex -max 1000 $outputs
set_output_delay {*}$tex -min 0    $outputs

# ----------------------------------------------------------------------------
# Ports on fab_clk
# ----------------------------------------------------------------------------

set inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast scan_in[44]}]
set_input_delay {*}$fab -max 1000 $inputs
set_input_delay {*}$fab -min 0    $inputs

set outputs [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_arlock axi_arcache* axi_arprot* axi_arqos* axi_rready scan_out[44]}]
set_output_delay {*}$fab -max 1000 $outputs
set_output_delay {*}$fab -min 0    $outputs

# ----------------------------------------------------------------------------
# Ports on apb_clk
# ----------------------------------------------------------------------------

set inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* scan_in[45]}]
set_input_delay {*}$apb -max 1000 $inputs
set_input_delay {*}$apb -min 0    $inputs

set outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[45]}]
set_output_delay {*}$apb -max 1000 $outputs
set_output_delay {*}$apb -min 0    $outputs

# The synchronizers between apb_clk and tex_clk are not on any chain and still
# capture while the chains shift. The tester may run the two clocks apart, so
# the crossing is bounded by half the shift period, and hold is not checked.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks tex_clk]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks tex_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks tex_clk]
set_false_path -hold -from [get_clocks tex_clk] -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Scan enable and resets
# ----------------------------------------------------------------------------

# The tester changes scan_en between 100 and 500 ps after a rising edge of
# tex_clk, with fab_clk and apb_clk in phase for that cycle, and the value
# must settle at every scan flop and clock gate before the next edge. Sign-off
# holds the pin at 1, and flat timing frees it.
set_input_delay {*}$tex -max 500 [get_ports scan_en]
set_input_delay {*}$tex -min 100 [get_ports scan_en]

# The tester holds every reset deasserted (high) while the chains shift, as
# the specification's scan section says, so no reset edge is timed in this
# mode. With the resets left free and only a bound from the ports, the four
# flops that the bypass feeds from them (the band reset copies, rready's
# register and tex_alive) were endpoints without a clocked start in flat
# timing.
set_case_analysis 1 [get_ports {tex_rst_n fab_rst_n apb_rst_n}]
