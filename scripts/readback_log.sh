#!/bin/sh
# ============================================================================
# readback_log.sh
# Judges the log of a hand-off read-back session
# ============================================================================

# Every error or warning after the session starts on the hand-off views
# fails, as does a log without that start or without its closing line. A
# missing timing view is allowed only for the fill, decap and tap cells that
# the session lists, which the kit gives no Liberty.

log=$1
awk '
  /^physical cells: / { for (n = 3; n <= NF; n++) physical[$n] = 1 }
  /^readback: hand-off views/ { reading = 1 }
  reading && /^readback: / { print }
  reading && /ORD-2011\] LEF master [^ ]+ has no liberty cell/ && ($5 in physical) { next }
  reading && /\[(ERROR|WARNING) / { print "  " $0; faults++ }
  END {
    if (!reading) { print "readback: the session did not reach the hand-off views"; exit 1 }
    exit faults > 0
  }' "$log" || { echo "readback: $log shows faults"; exit 1; }
grep -q '^readback: .*\(linked\|agree\)' "$log" || { echo "readback: $log has no result line"; exit 1; }
