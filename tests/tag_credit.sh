#!/bin/sh
# ============================================================================
# tag_credit.sh
# Proof that the tag credits never overfill the tag FIFO
# ============================================================================
#
# Usage: tests/tag_credit.sh [RTL_DIR]
# Proves by induction that the request stage never pushes the join's tag
# FIFO when it is full, nor pops it when empty. RTL_DIR replaces rtl/, so a
# patched copy can be checked.

set -e
cd "$(dirname "$0")/.."
RTL_DIR=$(cd "${1:-rtl}" && pwd)
OUT=build/formal/tag_credit
rm -rf "$OUT"
mkdir -p "$OUT"

cat > "$OUT/tag_credit.sby" <<SBY
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang -DSYNTHESIS tmu_pkg.sv tmu_clock_gate.sv tmu_fifo.sv tmu_skid.sv tmu_req_stage.sv tmu_rsp_join.sv tag_credit_check.sv --top tag_credit_check
prep -flatten -top tag_credit_check

[files]
$RTL_DIR/tmu_pkg.sv
$RTL_DIR/tmu_clock_gate.sv
$RTL_DIR/tmu_fifo.sv
$RTL_DIR/tmu_skid.sv
$RTL_DIR/tmu_req_stage.sv
$RTL_DIR/tmu_rsp_join.sv
$PWD/tests/tag_credit_check.sv
SBY

status=0
(cd "$OUT" && sby -f tag_credit.sby) > "$OUT/run.log" 2>&1 || status=$?
grep -E 'failed assertion|DONE' "$OUT/run.log" | sed 's/^SBY [0-9:]* //'
if [ "$status" -eq 0 ] && grep -q 'DONE (PASS' "$OUT/run.log"; then
  echo "TAG CREDIT PASS"
else
  echo "TAG CREDIT FAIL (log $OUT/run.log)"
  exit 1
fi
