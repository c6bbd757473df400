#!/bin/sh
# ============================================================================
# setup.sh
# Run-time copy of the ASAP7 platform with its corrections
# ============================================================================

set -eu

source_dir="${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7"
target_dir="${1:-build/kit}"

if [ ! -d "$source_dir" ]; then
  echo "setup.sh: no platform at $source_dir" >&2
  exit 1
fi

# Platform copy
# The 256x128 macro is withdrawn from the memory release, so its LEF, Liberty,
# Verilog and any GDS stay behind and an instance of it fails to link.
mkdir -p "$target_dir"
rsync -a --delete --exclude '*256x128*' "$source_dir/" "$target_dir/"

echo "setup.sh: platform copied to $target_dir"
