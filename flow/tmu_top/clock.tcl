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
# The tree builder counts a slice's latest register as its insertion delay,
# and fab_clk's small tree comes out far ahead of tex_clk's. Each slice's
# clock pin is delayed until the slice's mean register, by the slice's own
# clock report, meets the mean of the top's tex_clk registers, and fab_clk's
# root until its registers do too.
set slice_clock_report build/tmu_slice/reports/final.clocks.rpt

proc balance_trees {} {
  set tex    [get_clocks tex_clk]
  set target [mean_latency [tree_sinks $tex] $tex]
  set insertion [report_value $::slice_clock_report tex_clk_slow_latency_mean_ps]

  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne "tmu_slice"} {
      continue
    }
    set name [$inst getName]
    delay_clock_loads [list [$inst findITerm tex_clk]] [get_pins $name/tex_clk] $tex \
      [expr {$target - $insertion}] BUFx4_ASAP7_75t_L ${name}_clock_delay
  }

  set fab  [get_clocks fab_clk]
  set root [[[block] findBTerm fab_clk] getNet]
  delay_clock_loads [$root getITerms] [tree_sinks $fab] $fab $target BUFx4_ASAP7_75t_L fab_clk_delay
}
