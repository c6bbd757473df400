#!/bin/sh
# ============================================================================
# memory_pins.sh
# Memory pin edge check of both routed levels
# ============================================================================

# Usage: scripts/memory_pins.sh KIT_DIR FOLDER [--abstract | --case]
# With --case, a wire planted 8 nm past a pin of the slice must fail.

kit_dir=$1
folder=$2
shift 2
deck="$kit_dir/drc/asap7.lydrc"

if [ "${1:-}" = "--case" ]; then
  if python3 scripts/memory_pins.py tmu_slice build/tmu_slice/final.gds "$deck" "$folder" --plant; then
    echo "memory_pins: a wire past a pin passed"
    exit 1
  fi
  echo "memory_pins: the wire past the pin fails, as it must"
  exit 0
fi

status=0
for level in tmu_slice tmu_top; do
  python3 scripts/memory_pins.py "$level" "build/$level/final.gds" "$deck" "$folder/$level" "$@" || status=1
done
exit $status
