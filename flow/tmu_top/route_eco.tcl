# ============================================================================
# route_eco.tcl
# ECO rounds on the routed level for what earlier repair left
# ============================================================================

# Setup and hold repair on extracted wires, one full routing round at a time,
# while a round still gains. Setup aims 10 ps past zero, because rerouting the
# changed nets gives some back. A round is judged by the worse of setup and
# hold slack. Design repair stays out of the rounds: on the routed top it
# buffered 4,327 nets at once, and detailed routing of the next round still
# had over 900 violations after 13 minutes.
proc eco_score {} {
  return [expr {min([worst_slack -max], [worst_slack -min])}]
}

# Where the layout tool can take a round back (LAYOUT_HOOKS), a round that
# loses is undone; otherwise it stays and ends the rounds. Without this, the
# second round of the first routed top gave back 5.7 ps.
set trials [expr {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""}]
if {$trials} {
  source $::env(LAYOUT_HOOKS)
}

# Trees evened out on extracted wires first, where the layout tool can
# (LAYOUT_HOOKS). The south band's branches, which the placement estimate at
# the tree put about 20 ps after the register mean, were up to 75 ps late on
# extracted wires, against a port register skew limit of 35.7 ps.
if {[llength [info procs even_clock_trees]]} {
  remove_fillers
  even_clock_trees 30
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_for_timing 8_eco
  set ::last_route 8_eco
  report_clocks 8_eco_trees
  puts [format "eco: trees evened out, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

# The slices' clock pins and fab_clk's root are balanced to the top's tex_clk
# registers on extracted wires, because the tree stage balances them on
# placement estimates: those put the top's registers 33 ps later than the
# routed trees and the slices' pins 10 ps earlier, and the slices' registers
# ended 52 ps after the top's on the mean. A pass that leaves a chain more
# than 10 ps off is followed by another.
#
# Each block bus copy's clock gate is judged the same way, by the mean of its
# 128 registers, and moved up the tree while they are more than 20 ps late,
# about half the step that a move takes. With a gate for each copy, the
# copies of banks 2 and 3 ended 45 to 64 ps after the top's register mean on
# extracted wires, against a port register skew limit of 35.7 ps, and moving
# every gate more than 10 ps late left two copies 40 ps early.
proc bus_gate_errors {} {
  set tex    [get_clocks tex_clk]
  set target [mean_latency [tree_sinks $tex] $tex]
  set errors {}
  foreach inst [[block] getInsts] {
    if {![regexp {^(u_ccache\.u_cbank\d)\.g_bus\\?\[(\d)\\?\]\.u_bus_gate\.u_icg$} [$inst getName] -> bank copy]} {
      continue
    }
    set registers {}
    for {set bit [expr {128 * $copy}]} {$bit < 128 * ($copy + 1)} {incr bit} {
      lappend registers [get_pins "$bank.blk_data\[$bit\]\$_DFF_P_/CLK"]
    }
    set late [expr {[mean_latency $registers $tex] - $target}]
    lappend errors [list [$inst getName]_clock_delay [list [$inst findITerm CLK]] $registers \
      [expr {max(0.0, $late - 10.0)}]]
  }
  if {[llength $errors] != 8} {
    error "found [llength $errors] block bus clock gates, not 8"
  }
  return $errors
}

for {set pass 1} {$pass <= 2} {incr pass} {
  set errors [concat [tree_errors] [bus_gate_errors]]
  set worst [tcl::mathfunc::max {*}[lmap entry $errors {expr {abs([lindex $entry 3])}}]]
  puts [format "eco: balance pass %d, worst chain %.1f ps off" $pass $worst]
  if {$worst <= 10.0} {
    break
  }
  eco_round [list balance_routed_trees $errors]
}
report_clocks 8_eco_balance

# Rounds go on until setup keeps 5 ps in hand, because the final stage's
# extraction read the third round of the first such run 2.7 ps slower than
# the round's own. A round that loses is taken back and tried again with a
# setup margin 15 ps wider, twice at most, before the rounds end: with the
# bus gates balanced, the second loss ended the rounds 2.0 ps short.
set round 1
set margin 10
set losses 0
set best [eco_score]
while {$round <= 6 && ([worst_slack -max] < 5.0 || [worst_slack -min] < 0)} {
  if {$trials} {
    round_begin
  }
  set route_before $::last_route
  eco_round {
    repair_timing -setup -setup_margin $::margin -max_passes 5
    repair_timing -hold -hold_margin 0
  }
  set score [eco_score]
  puts [format "eco: round %d, setup margin %d ps, setup %.1f ps, hold %.1f ps, worse of both %.1f ps to %.1f ps" \
    $round $margin [worst_slack -max] [worst_slack -min] $best $score]
  incr round
  if {$score <= $best} {
    if {!$trials} {
      break
    }
    round_end 0
    set ::last_route $route_before
    puts [format "eco: round taken back, worse of both %.1f ps" [eco_score]]
    incr losses
    if {$losses > 2} {
      break
    }
    set margin [expr {$margin + 15}]
    continue
  }
  if {$trials} {
    round_end 1
  }
  set best $score
}
