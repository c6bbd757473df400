#!/bin/sh
# ============================================================================
# check_no_256x128.sh
# Fails if a netlist or library holds 256x128
# ============================================================================

set -u

if [ "$#" -eq 0 ]; then
  set -- build/kit build/tmu_slice build/tmu_top
fi

# Inputs
# The platform copy must be there. Level folders may still be empty before
# their first synthesis, but every path named must exist.
for path in "$@"; do
  if [ ! -e "$path" ]; then
    echo "check_no_256x128: $path is missing" >&2
    exit 1
  fi
done

# Files the flow reads, the equivalence checker's folders included
list=$(mktemp)
trap 'rm -f "$list"' EXIT
find "$@" -type f \( \
  -name '*.v' -o -name '*.sv' -o -name '*.lef' -o -name '*.lib' -o -name '*.lib.gz' \
  -o -name '*.def' -o -name '*.odb' -o -name '*.gds' -o -name '*.gds.gz' -o -name '*.cfg' \
  -o -name '*256x128*' \) -print >"$list"

count=$(wc -l <"$list")
if [ "$count" -eq 0 ]; then
  echo "check_no_256x128: no netlist or library found under $*" >&2
  exit 1
fi

# Search
found=0
while IFS= read -r file; do
  case "$file" in
    *256x128*)
      echo "check_no_256x128: $file"
      found=1
      continue
      ;;
    *.gz)
      if gzip -dc "$file" | grep -a -q 256x128; then
        echo "check_no_256x128: $file"
        found=1
      fi
      ;;
    *)
      if grep -a -q 256x128 "$file"; then
        echo "check_no_256x128: $file"
        found=1
      fi
      ;;
  esac
done <"$list"

if [ "$found" -ne 0 ]; then
  echo "check_no_256x128: FAIL, 256x128 found"
  exit 1
fi
echo "check_no_256x128: PASS, $count files hold no 256x128"
