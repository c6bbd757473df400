#!/bin/sh
# ============================================================================
# memory_rails.sh
# Former memory rail correction, kept out of the build
# ============================================================================
#
# Releases up to 1.3 ran this on the run-time kit copy, from kit/setup.sh, and
# laid out and signed off with the moved rails. The build no longer runs it:
# the layout and the GDS use the memory release's own abstracts.

set -eu

target_dir="${1:-build/kit}"

# Memory supply rails
# In fakeram_256x64 and fakeram7_256x32 every M4 supply rail starts 24 nm
# past the end of the signal pin in its row, and the deck wants 40 nm between
# M4 shapes across a row (M4.S.2); the router allows 24 nm at a line end, so
# every wire that lands on such a pin breaks the deck's rule. The kit gives
# these memories no layout beyond the abstract, which the GDS draws, so the
# rails start 16 nm further in, at 0.064 um. The pin side is the macro's left
# edge, and the other end of each rail stays where it is.
rail_start=0.048
rail_start_fixed=0.064
for memory in fakeram_256x64 fakeram7_256x32; do
  lef="$target_dir/lef/$memory.lef"
  awk -v old="$rail_start" -v new="$rail_start_fixed" '
    /^  PIN (VDD|VSS)$/ { supply = 1 }
    /^  END (VDD|VSS)$/ { supply = 0 }
    supply && $1 == "RECT" && $2 == old { sub(/RECT [0-9.]+/, "RECT " new); moved++ }
    { print }
    END { if (!moved) exit 1 }
  ' "$lef" > "$lef.new" || { echo "setup.sh: no supply rail of $memory starts at $rail_start" >&2; exit 1; }
  mv "$lef.new" "$lef"
  left=$(awk -v new="$rail_start_fixed" '
    /^  PIN (VDD|VSS)$/ { supply = 1 }
    /^  END (VDD|VSS)$/ { supply = 0 }
    supply && $1 == "RECT" && $2 != new { count++ }
    END { print count + 0 }
  ' "$lef")
  if [ "$left" -ne 0 ]; then
    echo "setup.sh: $left supply rails of $memory start elsewhere than $rail_start_fixed" >&2
    exit 1
  fi
done

echo "memory_rails.sh: supply rails moved in $target_dir"
