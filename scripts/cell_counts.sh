#!/bin/sh
# ============================================================================
# cell_counts.sh
# Cell counts and threshold shares of the netlists
# ============================================================================

# Words: the slice netlist, then the top netlist, synthesized or placed. The
# top holds four slices, so the total counts the slice four times. SLVT may
# be at most 25% of cells.

set -eu

slice=$1
top=$2

# Fillers, decaps and taps of a placed netlist count as no cells
count() {
  grep -E '^ *[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM) ' "$1" | grep -v -E '^ *(FILLER|DECAP|TAPCELL)' |
    awk -v flavour="$2" '
    { split($1, part, "_ASAP7_75t_"); if (flavour == "" || part[2] == flavour) n++ }
    END { print n + 0 }'
}

macros() {
  grep -c -E '^ *(fakeram[A-Za-z0-9_]*|tmu_slice) ' "$1" || true
}

status=0
printf '%-10s %8s %8s %8s %8s %7s %7s\n' level cells RVT LVT SLVT SLVT% macros
for netlist in "$slice" "$top"; do
  level=$(basename "$(dirname "$netlist")")
  cells=$(count "$netlist" "")
  rvt=$(count "$netlist" R)
  lvt=$(count "$netlist" L)
  slvt=$(count "$netlist" SL)
  share=$(awk -v s="$slvt" -v c="$cells" 'BEGIN { printf "%.1f", c ? 100 * s / c : 0 }')
  printf '%-10s %8d %8d %8d %8d %7s %7d\n' "$level" "$cells" "$rvt" "$lvt" "$slvt" "$share" "$(macros "$netlist")"
  if awk -v s="$slvt" -v c="$cells" 'BEGIN { exit !(4 * s > c) }'; then
    echo "cell_counts: $level has more than 25% SLVT cells"
    status=1
  fi
  eval "cells_$level=$cells"
done

total=$((4 * cells_tmu_slice + cells_tmu_top))
echo "total (4 x tmu_slice + tmu_top): $total cells"
exit $status
