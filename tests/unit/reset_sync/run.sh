#!/usr/bin/env bash
# Run the reset synchronizer bench
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work="$root/build/infra/unit/reset_sync"
mkdir -p "$work"

# Build with one thread
echo "building"
rm -rf "$work/obj"
verilator --binary --timing -j 1 --build-jobs 2 \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_reset_sync --Mdir "$work/obj" -o bench \
  "$root/tb/models/asap7_sl_cells.sv" \
  "$root/rtl/fdr_reset_sync.sv" "$here/tb_reset_sync.sv" > "$work/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$work/build.log"; echo "FAIL build"; exit 1; }

# Simulate and judge by the summary line
echo "simulating"
timeout 120 "$work/obj/bench" "$@" | grep -v '^- ' | tee "$work/run.log"
grep -Eq "^[0-9]+ passed, 0 failed$" "$work/run.log"
