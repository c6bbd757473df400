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
# a time, while an end misses and a round still gains. Setup aims a few
# picoseconds past zero, because rerouting the changed nets gives some back.
set round 1
set last_slack [worst_slack -max]
while {$round <= 3 && ($last_slack < 0 || [worst_slack -min] < 0)} {
  eco_round {
    repair_timing -setup -setup_margin 5 -max_passes 5
    repair_timing -hold -hold_margin 0
  }
  set slack [worst_slack -max]
  puts [format "eco: round %d, setup slack %.1f ps to %.1f ps" $round $last_slack $slack]
  if {$slack <= $last_slack && $slack < 0} {
    break
  }
  set last_slack $slack
  incr round
}
