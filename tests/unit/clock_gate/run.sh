#!/usr/bin/env bash
# Run the register clock gate bench
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
start=$SECONDS

# GATE_RTL picks the gate wrapper, UNIT_BUILD the work folder.
gate=$(realpath "${GATE_RTL:-$root/rtl/fdr_register_gate.sv}")
work="${UNIT_BUILD:-$root/build/unit/clock_gate}"
mkdir -p "$work"
echo "gate wrapper $gate"

# Build with one thread
echo "building in $work"
rm -rf "$work/obj"
verilator --binary --timing -j 1 --build-jobs 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_clock_gate --Mdir "$work/obj" -o bench \
  "$root/tb/models/asap7_sl_cells.sv" "$gate" "$here/tb_clock_gate.sv" > "$work/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$work/build.log"; echo "FAIL clock gate bench: build"; exit 1; }

# Simulate and judge by the summary line
echo "simulating"
status=0
timeout 60 "$work/obj/bench" "$@" > "$work/run.log" 2>&1 || status=$?
grep -v '^- ' "$work/run.log" || true
if [ "$status" -eq 0 ] && grep -Eq "^[0-9]+ passed, 0 failed$" "$work/run.log"; then
  echo "PASS clock gate bench in $((SECONDS - start)) s"
else
  echo "FAIL clock gate bench (exit $status) in $((SECONDS - start)) s, log in $work/run.log"
  exit 1
fi
