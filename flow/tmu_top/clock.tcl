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

# SRAM clocks
# The copy of the nearest leaf buffer gave the compressed banks' macros
# latencies from 398 to 580 ps against a register mean of 527 ps, and the
# head address paths into the earliest macros lost up to 170 ps. Each macro's
# buffer is moved up the tree while the macro is more than half a buffer
# (about 20 ps) late, then delayed by a buffer chain to the register mean
# while it is more than that early.
proc balance_macro_clocks {clock target} {
  foreach inst [macros] {
    if {[lsearch -exact $::sram_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set name   [$inst getName]
    set pin    [get_pins $name/clk]
    set iterm  [$inst findITerm clk]
    set buffer [[block] findInst clkbuf_macro_[regsub -all {\W} $name _]]
    if {$buffer eq "NULL"} {
      error "$name has no clock buffer of its own"
    }
    set latency [pin_latency $pin $clock]
    set before  $latency
    while {$latency > $target + 20.0} {
      set input  [$buffer findITerm A]
      set driver ""
      foreach other [[$input getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
      set parent [[$driver findITerm A] getNet]
      $input disconnect
      $input connect $parent
      estimate_parasitics -placement
      set latency [pin_latency $pin $clock]
    }
    puts [format "clocks: %s from %.1f to %.1f ps before its delay chain" $name $before $latency]
    if {$target - $latency > 20.0} {
      delay_clock_loads [list $iterm] $pin $clock $target BUFx4_ASAP7_75t_L \
        clkbuf_macro_delay_[regsub -all {\W} $name _]
    }
  }
}

proc balance_trees {} {
  set tex    [get_clocks tex_clk]
  set target [mean_latency [tree_sinks $tex] $tex]
  set insertion [report_value $::slice_clock_report tex_clk_slow_latency_mean_ps]
  balance_macro_clocks $tex $target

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
