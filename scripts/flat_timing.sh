#!/bin/bash
# ============================================================================
# flat_timing.sh
# Flat timing of the top across modes and corners
# ============================================================================

# Words: options, then the level folders, the top's first and then each
# hardened block's. Each folder's name is its module, and it holds
# STAGE.v and STAGE.spef. Every mode and corner is timed in a session of its
# own, at most --jobs at once. Exits 1 on a failed session and 3 on negative
# slack with --fail-on-violation.

set -u

usage() {
  cat <<EOF
usage: scripts/flat_timing.sh [options] TOP_DIR BLOCK_DIR...
  --stage NAME          netlist and parasitics to time (final)
  --out DIR             results folder (/var/cache/tmu-flat)
  --kit DIR             ASAP7 kit with lib/ and lef/ (build/kit)
  --modes "LIST"        modes (func shift)
  --corners "LIST"      corners (slow fast)
  --jobs N              sessions at once, at most 4 (4)
  --threads N           threads of each session (3)
  --time-limit S        seconds allowed to each session (3600)
  --no-parasitics       time without SPEF, wire delays zero
  --fail-on-violation   exit 3 on negative setup or hold slack
The timer is \$STA_EXE (sta); openroad takes the same script.
EOF
}

script_dir=$(cd "$(dirname "$0")" && pwd)
repository=$(dirname "$script_dir")

stage=final
out=/var/cache/tmu-flat
modes="func shift"
corners="slow fast"
jobs=4
threads=3
time_limit=3600
parasitics=1
fail_on_violation=0
kit=$repository/build/kit
sta_exe=${STA_EXE:-sta}

while [ $# -gt 0 ]; do
  case $1 in
    --stage)             stage=$2; shift 2 ;;
    --out)               out=$2; shift 2 ;;
    --kit)               kit=$2; shift 2 ;;
    --modes)             modes=$2; shift 2 ;;
    --corners)           corners=$2; shift 2 ;;
    --jobs)              jobs=$2; shift 2 ;;
    --threads)           threads=$2; shift 2 ;;
    --time-limit)        time_limit=$2; shift 2 ;;
    --no-parasitics)     parasitics=0; shift ;;
    --fail-on-violation) fail_on_violation=1; shift ;;
    -h|--help)           usage; exit 0 ;;
    -*)                  echo "flat_timing: unknown option $1"; usage; exit 1 ;;
    *)                   break ;;
  esac
done

if [ $# -lt 2 ]; then
  usage
  exit 1
fi
if [ "$jobs" -lt 1 ] || [ "$jobs" -gt 4 ]; then
  echo "flat_timing: --jobs must be 1 to 4"
  exit 1
fi
if ! command -v "$sta_exe" > /dev/null; then
  echo "flat_timing: $sta_exe is not on PATH"
  exit 1
fi
if [ ! -x /usr/bin/time ]; then
  echo "flat_timing: /usr/bin/time is missing"
  exit 1
fi

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
missing=0
need() {
  if [ ! -r "$1" ]; then
    echo "flat_timing: missing file $1"
    missing=1
  fi
}

# Each level as {module netlist spef}, its folder's name being its module
level_entry() {
  local dir=${1%/}
  need "$dir/$stage.v"
  if [ "$parasitics" -eq 1 ]; then
    need "$dir/$stage.spef"
  fi
  entry="$(basename "$dir") $(realpath -m "$dir/$stage.v") $(realpath -m "$dir/$stage.spef")"
}

top_module=$(basename "${1%/}")
level_entry "$1"
top=$entry
shift
blocks=""
for dir in "$@"; do
  level_entry "$dir"
  blocks="$blocks {$entry}"
done
for mode in $modes; do
  need "$repository/constraints/${top_module}_$mode.sdc"
done
need "$repository/scripts/flat_timing.tcl"
need "$kit/lib/NLDM"
if [ "$missing" -ne 0 ]; then
  exit 1
fi
if [ "$parasitics" -eq 0 ]; then
  echo "WARNING: flat_timing runs without parasitics: wire delays are zero and no figure is a sign-off figure"
fi

mkdir -p "$out" || exit 1
out=$(realpath "$out")

# The timer reads its script as it goes, so the sessions run a copy that an
# edit cannot change under them.
cp "$repository/scripts/flat_timing.tcl" "$out/flat_timing.tcl" || exit 1

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
run_session() {
  local mode=$1 corner=$2
  local dir=$out/${mode}_$corner
  rm -rf "$dir"
  mkdir -p "$dir"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_KIT=$(realpath "$kit") \
  FLAT_SDC=$repository/constraints/${top_module}_$mode.sdc \
  FLAT_TOP="$top" FLAT_BLOCKS="$blocks" FLAT_PARASITICS=$parasitics \
  FLAT_FAIL_ON_VIOLATION=$fail_on_violation FLAT_REPORTS=$dir \
    timeout "$time_limit" /usr/bin/time -v -o "$dir/resources.txt" \
    "$sta_exe" -no_init -threads "$threads" -exit "$out/flat_timing.tcl" \
    > "$dir/session.log" 2>&1
  echo $? > "$dir/status"
}

sessions=""
for mode in $modes; do
  for corner in $corners; do
    sessions="$sessions ${mode}_$corner"
  done
done

start=$(date +%s)
for session in $sessions; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "flat_timing: $session started"
  run_session "${session%_*}" "${session#*_}" &
done
wait
echo "flat_timing: all sessions ended after $(($(date +%s) - start)) s"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# A session passes when it exited 0, said it was done and left every figure
# the summary needs.
required="flat_setup_wns_ns flat_hold_wns_ns flat_setup_failing_endpoints
flat_hold_failing_endpoints flat_check_setup flat_tex_clk_latency_ns
flat_tex_clk_skew_ns flat_path_skew_ns"

failed=0
violated=0
summary=$out/figures.txt
: > "$summary"
for session in $sessions; do
  dir=$out/$session
  log=$dir/session.log
  code=$(cat "$dir/status" 2>/dev/null || echo missing)
  grep -E '^(FLAT_NOTE|FLAT_WARNING|FLAT_ERROR|FLAT_VIOLATION)' "$log"
  grep '^FIGURE ' "$log" >> "$summary"

  seconds=$(awk -F': ' '/Elapsed \(wall clock\)/ { n = split($2, t, ":"); s = 0; for (i = 1; i <= n; i++) s = s * 60 + t[i]; print s }' "$dir/resources.txt" 2>/dev/null)
  kilobytes=$(awk -F': ' '/Maximum resident set size/ { print $2 }' "$dir/resources.txt" 2>/dev/null)
  if [ -n "$seconds" ] && [ -n "$kilobytes" ]; then
    printf 'FIGURE flat_run_time_s %s %s %.0f\n' "${session%_*}" "${session#*_}" "$seconds" >> "$summary"
    printf 'FIGURE flat_peak_memory_gb %s %s %.2f\n' "${session%_*}" "${session#*_}" \
      "$(awk -v kb="$kilobytes" 'BEGIN { print kb / 1048576 }')" >> "$summary"
  fi

  case $code in
    0) ;;
    3)   echo "flat_timing: $session has negative slack"; violated=1 ;;
    124) echo "flat_timing: $session passed its time limit of $time_limit s, log $log"; failed=1; continue ;;
    *)   echo "flat_timing: $session exited $code, log $log"; tail -n 5 "$log" | sed 's/^/    /'; failed=1; continue ;;
  esac
  if [ "$code" -eq 0 ] && ! grep -q "^FLAT_DONE ${session%_*} ${session#*_} " "$log"; then
    echo "flat_timing: $session did not finish, log $log"
    failed=1
    continue
  fi
  for name in $required; do
    if ! grep -q "^FIGURE $name ${session%_*} ${session#*_} " "$log"; then
      echo "flat_timing: $session gave no $name, log $log"
      failed=1
    fi
  done
  if grep -q -E '^FIGURE \S+ \S+ \S+ .*\b(nan|inf|INF|NaN)\b' "$log"; then
    echo "flat_timing: $session gave a figure that is not a number, log $log"
    failed=1
  fi
done

cat "$summary"
echo "flat_timing: figures in $summary"
if [ "$failed" -ne 0 ]; then
  exit 1
fi
if [ "$violated" -ne 0 ]; then
  exit 3
fi
exit 0
