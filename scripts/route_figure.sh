#!/bin/sh
# ============================================================================
# route_figure.sh
# Prints one count of a routing report
# ============================================================================

# Words: report, figure name. Fails when the figure is missing or not zero.

set -u

report=$1
figure=$2

if [ ! -f "$report" ]; then
  echo "route_figure: $report is missing"
  exit 1
fi

value=$(awk -v name="$figure" '$1 == name { print $2 }' "$report")
if [ -z "$value" ]; then
  echo "route_figure: no $figure in $report"
  exit 1
fi

echo "$figure $value ($report)"
[ "$value" -eq 0 ] 2> /dev/null
