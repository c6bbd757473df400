#!/bin/sh
# ============================================================================
# coverage.sh
# Line and branch coverage of the RTL from the bench
# ============================================================================
#
# Usage: tests/coverage.sh [BUILD_DIR]   (default build/coverage)
# Every run of designs/tmu_top.json writes its own coverage file. Both levels
# and the whole design must reach MIN_PCT (default 90) of lines and branches.

set -e
cd "$(dirname "$0")/.."
OUT=${1:-build/coverage}
MIN_PCT=${MIN_PCT:-90}
THREADS=${THREADS:-4}
RUN_SECONDS=${RUN_SECONDS:-300}

fail() {
  echo "COVERAGE FAIL: $*"
  exit 1
}

for tool in verilator verilator_coverage python3 timeout bc; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ "$THREADS" -ge 1 ] 2> /dev/null || fail "THREADS must be a positive number"
if [ "$THREADS" -gt 4 ]; then
  echo "COVERAGE note: the build takes 4 threads, not $THREADS"
  THREADS=4
fi
mkdir -p "$OUT/runs"

# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------

python3 - "$OUT" <<'PY' || fail "design description unreadable"
import json
import sys
out = sys.argv[1]
design = json.load(open("designs/tmu_top.json"))
models = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_64x28.sv", "tb/models/fakeram7_256x32.sv"]
with open(out + "/files.f", "w") as handle:
    handle.write("\n".join(design["files"] + models + design["bench"]["files"]) + "\n")
with open(out + "/runs.txt", "w") as handle:
    handle.write("\n".join(design["bench"]["plusargs"]) + "\n")
with open(out + "/period.txt", "w") as handle:
    handle.write(str(design["clocks"][0]["period_ns"]) + "\n")
PY
PERIOD=$(cat "$OUT/period.txt")
[ -s "$OUT/runs.txt" ] || fail "no runs in designs/tmu_top.json"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Verilator skips its own step when no source has changed, so a second call
# costs only the make check. A change of Verilator version starts afresh,
# because this machine has more than one.
version=$(verilator --version)
echo "$version"
if [ "$(cat "$OUT/version.txt" 2> /dev/null)" != "$version" ]; then
  rm -rf "$OUT/obj"
  echo "$version" > "$OUT/version.txt"
fi
start=$(date +%s)
verilator --binary --timing -j "$THREADS" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --coverage-line --top-module tmu_tb -Mdir "$OUT/obj" -f "$OUT/files.f" > "$OUT/build.log" 2>&1 \
  || { tail -30 "$OUT/build.log"; fail "build failed, see $OUT/build.log"; }
[ -x "$OUT/obj/Vtmu_tb" ] || fail "no bench binary in $OUT/obj"
echo "build                        $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

status=0
set --
while IFS= read -r run; do
  [ -n "$run" ] || continue
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  data="$OUT/runs/$name.dat"
  rm -f "$data"
  start=$(date +%s.%N)
  code=0
  # shellcheck disable=SC2086
  timeout "$RUN_SECONDS" "$OUT/obj/Vtmu_tb" $run +period_ns="$PERIOD" \
    +verilator+coverage+file+"$data" > "$OUT/runs/$name.log" 2>&1 || code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$OUT/runs/$name.log" | tail -1)
  printf '%-28s %6.1f s  %s\n' "$name" "$seconds" "$last"
  if [ $code -eq 124 ]; then
    echo "COVERAGE: run $name timed out after $RUN_SECONDS s"
    status=1
  elif [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$OUT/runs/$name.log"; then
    echo "COVERAGE: run $name failed, see $OUT/runs/$name.log"
    status=1
  elif [ ! -s "$data" ]; then
    echo "COVERAGE: run $name wrote no coverage file"
    status=1
  fi
  set -- "$@" "$data"
done < "$OUT/runs.txt"
[ $status -eq 0 ] || fail "a run failed"

# ----------------------------------------------------------------------------
# Merge and figures
# ----------------------------------------------------------------------------

rm -f "$OUT/merged.dat"
verilator_coverage --write "$OUT/merged.dat" "$@" > "$OUT/merge.log" 2>&1 \
  || { cat "$OUT/merge.log"; fail "merge failed"; }
[ -s "$OUT/merged.dat" ] || fail "merge wrote nothing"
rm -rf "$OUT/annotated"
verilator_coverage --annotate "$OUT/annotated" --annotate-min 1 "$OUT/merged.dat" > "$OUT/annotate.log" 2>&1 \
  || { cat "$OUT/annotate.log"; fail "annotation failed"; }

python3 tests/coverage_report.py "$OUT/merged.dat" "$OUT" "$MIN_PCT"
