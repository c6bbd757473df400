#!/bin/sh
# ============================================================================
# bank_map_doc_check.sh
# Bank map check on the routed DEFs and on broken copies
# ============================================================================

set -u
cd "$(dirname "$0")/.."
work=build/bank_map_doc_check
mkdir -p "$work"
status=0

python3 scripts/bank_map_doc.py --check || status=1

# One macro of the slice removed, then one listed twice, with the count kept right
for change in removed duplicated; do
  awk -v change="$change" '
    /^COMPONENTS / { header = NR }
    /^END COMPONENTS/ { inside = 0 }
    { lines[NR] = $0 }
    /^COMPONENTS / { inside = 1 }
    inside && !done && $1 == "-" && $3 ~ /^fakeram/ { target = NR; done = 1 }
    END {
      split(lines[header], words, " ")
      count = words[2] + (change == "removed" ? -1 : 1)
      for (n = 1; n <= NR; n++) {
        if (n == header) { print "COMPONENTS " count " ;"; continue }
        if (n == target && change == "removed") continue
        print lines[n]
        if (n == target) print lines[n]
      }
      if (!target) exit 1
    }' build/tmu_slice/final.def > "$work/$change.def" || { echo "no macro in the slice DEF"; exit 1; }
  if python3 scripts/bank_map_doc.py --check --slice-def "$work/$change.def" > "$work/$change.log" 2>&1; then
    echo "bank map check passed a slice DEF with one macro $change"
    status=1
  else
    echo "bank map check fails on one macro $change, as it must:"
    sed 's/^/    /' "$work/$change.log"
  fi
done

exit $status
