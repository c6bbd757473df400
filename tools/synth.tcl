# ============================================================================
# synth.tcl
# gatesyn script for one level
# ============================================================================

# Words: top, output folder, platform copy, SDC, threads, then the sources.
# A source written as -blackbox=MODULE keeps that module as an instance.
set top        [lindex $argv 0]
set out_dir    [lindex $argv 1]
set kit_dir    [lindex $argv 2]
set sdc_file   [lindex $argv 3]
set threads    [lindex $argv 4]
set sources    {}
set blackboxes {}
foreach word [lrange $argv 5 end] {
  if {[string match -blackbox=* $word]} {
    lappend blackboxes [string range $word 10 end]
  } else {
    lappend sources $word
  }
}

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner in RVT, LVT and SLVT. The first file sets the units, and the
# macros come last.
set lib_dir $kit_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram_256x64 fakeram7_64x28 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# Cells kept out
# Flops without a scan twin (DFFHQx4, the falling-edge ones), scan flops and
# latches, which the scan insertion adds itself, and the smallest drives, which
# the platform bars in layout.
set_dont_use {*DFFHQx4_* *DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set read_options [list -top $top]
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources

# Registers keep their names and polarity, so the sign-off RTL check and the
# equivalence checker can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' mean clock arrival at sign-off. Zero
# latency keeps the estimate of the clock tree from shortening output paths.
set_clock_latency 0 [all_clocks]

# The reset ports also reach data pins through the synchronizers' test bypass,
# which case analysis on test_mode does not cut here, and their set_max_delay
# bound then reads as a late arrival that takes the whole clock out of reach.
# Synthesis leaves them untimed, and layout and sign-off keep the bound.
set_false_path -from [get_ports *_rst_n]

# Instantiated clock gates stay, also those whose enable is constant, and so
# do the reset bypass cells, so that no consensus term is built around them
set gates [get_cells -hierarchical -quiet {*u_icg *u_bypass *u_bypass_select}]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out_dir/synth.v
report_results                 > $out_dir/synth_results.rpt
report_cell_usage -flat        > $out_dir/synth_cells.rpt
report_estimate -path_count 4  > $out_dir/synth_estimate.rpt
report_checks -path_count 20   > $out_dir/synth_checks.rpt
report_check_types -violators  > $out_dir/synth_electrical.rpt
report_results
