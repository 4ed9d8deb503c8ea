#!/bin/bash
# Unit tests of the pick, the allocator and the ready lists, built with Verilator.
# Usage: tests/unit/run.sh [BUILD_DIR]; RTL_DIR may point at another copy of rtl/.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${1:-$root/build/rtl_core/unit}
mkdir -p "$out"

declare -A sources=(
  [age_pick]="$rtl/rde_age_pick.sv"
  [context_alloc]="$rtl/rde_context_alloc.sv"
  [ready_lists]="$rtl/rde_pkg.sv $rtl/rde_ready_lists.sv $rtl/rde_regfile_128x64.sv $root/models/fakeregfile_128x64.sv"
)

failed=0
for unit in age_pick context_alloc ready_lists; do
  log=$out/$unit.log
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module tb_$unit -Mdir "$out/$unit" \
      ${sources[$unit]} "$root/tests/unit/tb_$unit.sv" > "$log" 2>&1; then
    echo "$unit: build failed, see $log"
    failed=$((failed + 1))
    continue
  fi
  if "$out/$unit/Vtb_$unit" >> "$log" 2>&1 && grep -qE "^$unit: (.* )?0 errors$" "$log"; then
    echo "$unit: passed"
  else
    echo "$unit: failed, see $log"
    failed=$((failed + 1))
  fi
done

echo "$((3 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
