#!/bin/sh
# ============================================================================
# slack_figure.sh
# Prints one slack figure of a timing report
# ============================================================================

# Words: report, figure name and, if given, the least slack that passes
# (0 ps by default). Fails when the figure is missing or below it.

set -u

report=$1
figure=$2
least=${3:-0}

if [ ! -f "$report" ]; then
  echo "slack_figure: $report is missing"
  exit 1
fi

value=$(awk -v name="$figure" '$1 == name { print $2 }' "$report")
if [ -z "$value" ]; then
  echo "slack_figure: no $figure in $report"
  exit 1
fi

echo "$figure $value ps ($report), at least $least ps"
awk -v value="$value" -v least="$least" 'BEGIN { exit !(value >= least) }'
