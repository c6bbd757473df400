# ============================================================================
# clock.tcl
# Clock wire values and tree settings of the top
# ============================================================================

# The trunks run on M5 and M7, not at the platform's 51 ohm/um average
set_wire_rc -clock -layer M5

# Tree settings
set clock_buffers  {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root     BUFx12_ASAP7_75t_L
set clock_max_skew 30
# Leaf clusters stay small, so that no routed leaf net is long enough to
# blunt the edge at its registers
set clock_tree_options {-sink_clustering_max_diameter 20}

# ----------------------------------------------------------------------------
# Balance between trees
# ----------------------------------------------------------------------------
# Each slice's clock pin is delayed until the slice's mean register meets the
# mean of the top's tex_clk registers, and fab_clk's root until its registers
# do too. The slice's insertion is its own clock report's, counted from the
# edge at its pin: its mean register latency less the arrival at the pin,
# which holds the driving cell of its SDC.
set slice_clock_report build/tmu_slice/reports/final.clocks.rpt

proc balance_trees {} {
  set tex    [get_clocks tex_clk]
  set target [mean_latency [tree_sinks $tex] $tex]
  set insertion [report_value $::slice_clock_report tex_clk_slow_insertion_mean_ps]

  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne "tmu_slice"} {
      continue
    }
    set name [$inst getName]
    tune_clock_chain [list [$inst findITerm tex_clk]] [get_pins $name/tex_clk] $tex \
      [expr {$target - $insertion}] ${name}_clock_delay
  }

  set fab  [get_clocks fab_clk]
  set root [[[block] findBTerm fab_clk] getNet]
  tune_clock_chain [$root getITerms] [tree_sinks $fab] $fab $target fab_clk_delay
}

# Errors of the slices' pins and of fab_clk's registers against the top's
# tex_clk register mean, with the parasitics that stand, as {prefix load
# measured error}
proc tree_errors {} {
  set tex    [get_clocks tex_clk]
  set fab    [get_clocks fab_clk]
  set target [mean_latency [tree_sinks $tex] $tex]
  set insertion [report_value $::slice_clock_report tex_clk_slow_insertion_mean_ps]
  set errors {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "tmu_slice"} {
      set name [$inst getName]
      set pin  [get_pins $name/tex_clk]
      lappend errors [list ${name}_clock_delay [list [$inst findITerm tex_clk]] $pin \
        [expr {[pin_latency $pin $tex] - ($target - $insertion)}]]
    }
  }
  set sinks [tree_sinks $fab]
  lappend errors [list fab_clk_delay {} $sinks [expr {[mean_latency $sinks $fab] - $target}]]
  return $errors
}
