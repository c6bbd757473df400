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

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------
# A chain is the buffers PREFIX_0, PREFIX_1 and so on, PREFIX_0 next to the
# loads. The chain is cut from its source end while the loads are late, a
# single load is moved up the tree while still late, buffers are added while
# they are early, and the buffer at the source end is sized to the closest
# figure. Each figure is the measured pins' mean latency on placement
# estimates.
set chain_masters {
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L
  BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
}

proc chain_buffers {prefix} {
  set chain {}
  for {set index 0} {[set inst [[block] findInst ${prefix}_$index]] ne "NULL"} {incr index} {
    lappend chain $inst
  }
  return $chain
}

proc chain_latency {measured clock} {
  estimate_parasitics -placement
  return [mean_latency $measured $clock]
}

proc bypass_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Moves a clock load onto the input net of the buffer that drives it, and
# removes the buffer once it drives nothing
proc move_clock_load_up {iterm} {
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    return 0
  }
  $iterm disconnect
  $iterm connect [[$driver findITerm A] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return 1
}

proc tune_clock_chain {loads measured clock target prefix {new_cells 1}} {
  set chain [chain_buffers $prefix]
  if {[llength $chain]} {
    unset_dont_touch [get_cells [lmap inst $chain {$inst getName}]]
    set first [lindex $chain 0]
    set loads {}
    foreach iterm [[[$first findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $first} {
        lappend loads $iterm
      }
    }
  }
  set latency [chain_latency $measured $clock]
  set before $latency

  set slack [expr {$new_cells ? 4.0 : 10.0}]
  while {$latency > $target + $slack && [llength [set chain [chain_buffers $prefix]]]} {
    bypass_buffer [lindex $chain end]
    set latency [chain_latency $measured $clock]
  }
  while {$latency > $target + $slack && [llength $loads] == 1 && [move_clock_load_up [lindex $loads 0]]} {
    set latency [chain_latency $measured $clock]
  }
  while {$new_cells && $target - $latency > 4.0 && [llength [chain_buffers $prefix]] < 40} {
    set chain [chain_buffers $prefix]
    set iterms [expr {[llength $chain] ? [list [[lindex $chain end] findITerm A]] : $loads}]
    set buffer [insert_clock_buffer $iterms BUFx12_ASAP7_75t_L ${prefix}_[llength $chain]]
    set latency [chain_latency $measured $clock]
  }

  set chain [chain_buffers $prefix]
  if {$new_cells && [llength $chain]} {
    set last [lindex $chain end]
    set best [[$last getMaster] getName]
    set best_error [expr {abs($latency - $target)}]
    foreach master $::chain_masters {
      $last swapMaster [[ord::get_db] findMaster $master]
      set error [expr {abs([chain_latency $measured $clock] - $target)}]
      if {$error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    $last swapMaster [[ord::get_db] findMaster $best]

    set latency [chain_latency $measured $clock]
  }
  if {[llength $chain]} {
    set_dont_touch [get_cells [lmap inst $chain {$inst getName}]]
  }
  puts [format "clocks: %s, %d buffers, %.1f to %.1f ps against %.1f ps" \
    $prefix [llength $chain] $before $latency $target]
  return [expr {$latency - $target}]
}

proc balance_trees {} {
  set tex    [get_clocks tex_clk]
  set target [mean_latency [tree_sinks $tex] $tex]
  set insertion [report_value $::slice_clock_report tex_clk_slow_insertion_mean_ps]
  balance_macro_clocks $tex $target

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

# On the routed level the trees are judged on extracted wires, but an edit
# can only be judged on placement estimates. Each chain is tuned by the
# estimate to the extracted error, and the caller routes and extracts again.
# Chains are only cut and moved up the tree here: the router found no access
# to buffers that an ECO round had added or resized by a slice.
proc balance_routed_trees {errors} {
  foreach entry $errors {
    lassign $entry prefix loads measured error clock_name
    if {$clock_name eq ""} {
      set clock_name [expr {[string match fab_* $prefix] ? "fab_clk" : "tex_clk"}]
    }
    set clock [get_clocks $clock_name]
    puts [format "clocks: %s late by %.1f ps on extracted wires" $prefix $error]
    set estimate [chain_latency $measured $clock]
    # A chain that is early by more than a buffer's step may grow; a late
    # one is only cut or moved up.
    tune_clock_chain $loads $measured $clock [expr {$estimate - $error}] $prefix [expr {$error < -10.0}]
  }
}
