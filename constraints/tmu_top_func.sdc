# ============================================================================
# tmu_top_func.sdc
# Top constraints in functional mode
# ============================================================================

# Times in ps, loads in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name tex_clk -period 714  [get_ports tex_clk]
set_clock_uncertainty -setup 20 [get_clocks tex_clk]

# fab_clk rises with every second tex_clk edge, so paths between the two are
# timed as ordinary synchronous paths.
create_clock -name fab_clk -period 1428 -waveform {0 714} [get_ports fab_clk]
set_clock_uncertainty -setup 40 [get_clocks fab_clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 40 [get_clocks apb_clk]

set_clock_uncertainty -hold 10 [get_clocks {tex_clk fab_clk apb_clk}]

# The fab_clk pin may rise up to 20 ps before or after its tex_clk edge at
# the boundary. Between the two clocks the offset is added to the
# uncertainties above, since an inter-clock value replaces them.
set fab_offset 20
set_clock_uncertainty -setup [expr {40 + $fab_offset}] -from [get_clocks tex_clk] -to [get_clocks fab_clk]
set_clock_uncertainty -setup [expr {20 + $fab_offset}] -from [get_clocks fab_clk] -to [get_clocks tex_clk]
set_clock_uncertainty -hold  [expr {10 + $fab_offset}] -from [get_clocks tex_clk] -to [get_clocks fab_clk]
set_clock_uncertainty -hold  [expr {10 + $fab_offset}] -from [get_clocks fab_clk] -to [get_clocks tex_clk]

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

# Scan shift and the reset bypasses are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Requests and results on tex_clk
# ----------------------------------------------------------------------------

set tex [at_mean_arrival tex_clk]

set inputs [get_ports {req_valid req_sample* req_tag* rsp_ready}]
set_input_delay {*}$tex -max 290 $inputs
set_input_delay {*}$tex -min 0   $inputs

set outputs [get_ports {req_ready rsp_valid rsp_texel* rsp_tag*}]
set_output_delay {*}$tex -max 360 $outputs
set_output_delay {*}$tex -min 0   $outputs

# ----------------------------------------------------------------------------
# AXI read master on fab_clk
# ----------------------------------------------------------------------------

set fab [at_mean_arrival fab_clk]

set inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}]
set_input_delay {*}$fab -max 700 $inputs
set_input_delay {*}$fab -min 0   $inputs

set outputs [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_arlock axi_arcache* axi_arprot* axi_arqos* axi_rready}]
set_output_delay {*}$fab -max 640 $outputs
set_output_delay {*}$fab -min 0   $outputs

# ----------------------------------------------------------------------------
# APB slave on apb_clk
# ----------------------------------------------------------------------------

set apb [at_mean_arrival apb_clk]

set inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay {*}$apb -max 5000 $inputs
set_input_delay {*}$apb -min 0    $inputs

set outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 5000 $outputs
set_output_delay {*}$apb -min 0    $outputs

# apb_clk is asynchronous to tex_clk. Requests, acknowledges and held data cross
# through two-stage synchronizers, so each way is bounded by one tex_clk period
# instead of being timed, and hold is not checked.
set_max_delay 714 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks tex_clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks tex_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks tex_clk]
set_false_path -hold -from [get_clocks tex_clk] -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 43 shift on tex_clk, 44 on fab_clk and 45 on apb_clk. They are
# idle here but stay timed, at half the period of their clock. The tex_clk
# chain ports keep a quarter period outside: chains 0 to 31 pass through a
# slice, which times its own chain ports at half the period, and cross the
# south band to their ports.
set tex_chains {}
for {set chain 0} {$chain < 44} {incr chain} {
  lappend tex_chains $chain
}

set inputs  [get_ports [lmap chain $tex_chains {string cat scan_in\[ $chain \]}]]
set outputs [get_ports [lmap chain $tex_chains {string cat scan_out\[ $chain \]}]]
set_input_delay  {*}$tex -max 178.5 $inputs
set_input_delay  {*}$tex -min 0   $inputs
set_output_delay {*}$tex -max 178.5 $outputs
set_output_delay {*}$tex -min 0   $outputs

set_input_delay  {*}$fab -max 714 [get_ports {scan_in[44]}]
set_input_delay  {*}$fab -min 0   [get_ports {scan_in[44]}]
set_output_delay {*}$fab -max 714 [get_ports {scan_out[44]}]
set_output_delay {*}$fab -min 0   [get_ports {scan_out[44]}]

set_input_delay  {*}$apb -max 5000 [get_ports {scan_in[45]}]
set_input_delay  {*}$apb -min 0    [get_ports {scan_in[45]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[45]}]
set_output_delay {*}$apb -min 0    [get_ports {scan_out[45]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously, released by a synchronizer of its own
# domain and gates that domain's valid and ready outputs at once. Each is
# bounded by one period of its own clock, output delay included, and has no
# hold check.
set_max_delay 714   -ignore_clock_latency -from [get_ports tex_rst_n]
set_max_delay 1428  -ignore_clock_latency -from [get_ports fab_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports {tex_rst_n fab_rst_n apb_rst_n}]

# Each slice takes the south band's reset copy into a synchronizer of its own.
# The copy is a tex_clk register, so its release is timed into the slices'
# first stages like any tex_clk path, and all four slices leave reset on the
# same edge.
