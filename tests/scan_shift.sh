#!/bin/sh
# ============================================================================
# scan_shift.sh
# Scan shift simulation of a level's netlist
# ============================================================================
#
# Usage: tests/scan_shift.sh tmu_slice [NETLIST CHAINS]
#        tests/scan_shift.sh tmu_top [NETLIST CHAINS SLICE_NETLIST SLICE_CHAINS]
# The paths default to build/LEVEL/5_eco.v and build/LEVEL/scan_chains.txt.
# SCAN_OUT sets the work folder (build/scan_shift/LEVEL), SCAN_SIM the
# simulator command, called with a file list, the top module, a seed and a
# thread count (tools/scan_sim.sh), THREADS the thread count (4) and
# SCAN_TIME_LIMIT the simulation's limit in seconds (900).

set -e
LEVEL=$1
[ -n "$LEVEL" ] || { echo "usage: tests/scan_shift.sh LEVEL [NETLIST CHAINS ...]"; exit 2; }
shift

# Paths given from elsewhere are made absolute before the move to the top.
for path in "$@"; do
  case $path in
    /*) set -- "$@" "$path" ;;
    *)  set -- "$@" "$PWD/$path" ;;
  esac
  shift
done
cd "$(dirname "$0")/.."
OUT=${SCAN_OUT:-build/scan_shift/$LEVEL}
SIM=${SCAN_SIM:-sh tools/scan_sim.sh}
THREADS=${THREADS:-4}
TIME_LIMIT=${SCAN_TIME_LIMIT:-900}
KIT_MODELS=build/kit/verilog/stdcell
MACROS="tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv tb/models/fakeram7_256x32.sv"

# ----------------------------------------------------------------------------
# Netlists and chains of the level
# ----------------------------------------------------------------------------
case $LEVEL in
  tmu_slice)
    NETLIST=${1:-build/tmu_slice/5_eco.v}
    CHAINS=${2:-build/tmu_slice/scan_chains.txt}
    set -- --netlist "$NETLIST" --chains "$CHAINS"
    ;;
  tmu_top)
    NETLIST=${1:-build/tmu_top/5_eco.v}
    CHAINS=${2:-build/tmu_top/scan_chains.txt}
    SLICE_NETLIST=${3:-build/tmu_slice/5_eco.v}
    SLICE_CHAINS=${4:-build/tmu_slice/scan_chains.txt}
    # Slice k carries top chains 8k to 8k+7.
    set -- --netlist "$NETLIST" --netlist "$SLICE_NETLIST" --chains "$CHAINS" \
      --chains "$SLICE_CHAINS@u_slice0:0" --chains "$SLICE_CHAINS@u_slice1:8" \
      --chains "$SLICE_CHAINS@u_slice2:16" --chains "$SLICE_CHAINS@u_slice3:24"
    ;;
  *)
    echo "scan_shift.sh: unknown level $LEVEL"
    exit 2
    ;;
esac

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
rm -rf "$OUT"
mkdir -p "$OUT"
start=$(date +%s)
macro_names=
for model in $MACROS; do
  macro_names="$macro_names --macro $(basename "$model" .sv)"
done
# shellcheck disable=SC2086
python3 tests/scan_shift.py prepare --out "$OUT" --top "$LEVEL" --kit "$KIT_MODELS" \
  --models tests/scan_shift_cells.v $macro_names "$@"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
{
  echo "$OUT/cells.v"
  for model in $MACROS; do echo "$model"; done
  for netlist in $NETLIST $SLICE_NETLIST; do echo "$netlist"; done
  echo "$OUT/scan_shift_tb.sv"
} > "$OUT/files.f"

status=0
# shellcheck disable=SC2086
timeout "$TIME_LIMIT" $SIM "$OUT/files.f" scan_shift_tb 1 "$THREADS" > "$OUT/sim.log" 2>&1 || status=$?
if [ $status -eq 124 ]; then
  echo "SCAN FAIL: simulation ran past $TIME_LIMIT s, see $OUT/sim.log"
  exit 1
elif [ $status -ne 0 ]; then
  tail -20 "$OUT/sim.log"
  echo "SCAN FAIL: simulator exited with $status, see $OUT/sim.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
python3 tests/scan_shift.py check --out "$OUT" || status=1
echo "scan: $LEVEL took $(( $(date +%s) - start )) s"
exit $status
