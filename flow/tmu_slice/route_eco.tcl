# ============================================================================
# route_eco.tcl
# ECO rounds on the routed level for what earlier repair left
# ============================================================================

# Gate chains that came out late on extracted wires are cut first
set errors [gate_errors]
puts "eco: [llength $errors] gate chains late on extracted wires"
if {[llength $errors]} {
  eco_round [list balance_routed_trees $errors]
}
report_clocks 8_eco_balance

# Setup and hold repair on extracted wires, one incremental routing round at
# a time, while setup misses or hold is short of HOLD_MARGIN and a round still
# gains. Setup aims SETUP_MARGIN past zero, because rerouting the changed nets
# gives some back. Hold is repaired to HOLD_MARGIN, 5 ps over sign-off's
# goal, because hold inside a block can read 4 to 6 ps worse in flat timing
# than in the block alone, and the slice's sign-off read hold 1.5 ps worse
# than the flow (+5.0 ps against +6.5 ps in release 1.2).
set round 1
set last_slack [worst_slack -max]
while {$round <= 3 && ($last_slack < 0 || [worst_slack -min] < $::env(HOLD_MARGIN))} {
  eco_round {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 5
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  }
  set slack [worst_slack -max]
  puts [format "eco: round %d, setup slack %.1f ps to %.1f ps" $round $last_slack $slack]
  if {$slack <= $last_slack && $slack < 0} {
    break
  }
  set last_slack $slack
  incr round
}
