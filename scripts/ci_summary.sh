#!/bin/sh
# ============================================================================
# ci_summary.sh
# Judges the CI steps against signoff/pending
# ============================================================================

# Words: the expected step names. A step passes with exit 0. A step that
# failed passes CI only as a miss listed in signoff/pending under its own name
# (a row without a colon). A step with no status did not run and fails. A row
# of its own under which nothing failed must be removed. Sign-off steps judge
# their own rows, and the checks that they leave open are listed as misses.

set -u

pending=signoff/pending
passed=0
failed=0
report=$(mktemp)
trap 'rm -f "$report"' EXIT

listed() {
  [ -f "$pending" ] && awk -v key="$1" '$1 == key { found = 1 } END { exit !found }' "$pending"
}

reason() {
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print }' "$pending"
}

figure() {
  grep -h -E '^(setup|hold)_wns_ps|Verdict|SIGNOFF|checks passed|^total|^check_no|BANK MAP|XCHECK (PASS|FAIL)|TAG CREDIT (PASS|FAIL)|BENCH (PASS|FAIL)|^memory_pins' \
    "build/ci/$1.log" 2>/dev/null | tail -n 1 | cut -c 1-160
}

for step in "$@"; do
  if [ ! -f "build/ci/$step.rc" ]; then
    echo "FAIL  $step  did not run (a step before it failed)" >> "$report"
    failed=$((failed + 1))
    continue
  fi
  read -r status seconds < "build/ci/$step.rc"
  if [ "$status" -eq 0 ]; then
    if listed "$step"; then
      echo "FAIL  $step  passed, but signoff/pending still lists it: remove the row" >> "$report"
      failed=$((failed + 1))
    else
      echo "PASS  $step  ${seconds} s  $(figure "$step")" >> "$report"
      passed=$((passed + 1))
    fi
  elif listed "$step"; then
    echo "MISS  $step  listed: $(reason "$step")  [$(figure "$step")]" >> "$report"
  else
    echo "FAIL  $step  exit $status: $(figure "$step")" >> "$report"
    failed=$((failed + 1))
  fi

  # Checks that sign-off left open under its own pending rows
  case "$step" in
    signoff_* | early_*)
      grep -E '^OPEN ' "build/ci/$step.log" | while IFS= read -r line; do
        check=$(echo "$line" | awk '{ print $2 }')
        echo "MISS  $step/$check  listed: $(echo "$line" | sed -n 's/.*\[open: \(.*\)\]$/\1/p')" >> "$report"
      done
      ;;
  esac
done

missed=$(grep -c '^MISS' "$report")

echo
echo "CI summary"
echo "----------"
cat "$report"
echo
echo "listed misses: $missed"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
