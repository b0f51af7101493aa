#!/usr/bin/env bash
# Run the mode switch flag bench
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

# RTL_DIR picks the sources and UNIT_BUILD the work folder
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
work="${UNIT_BUILD:-$root/build/unit/mode_switch}"
mkdir -p "$work"
echo "sources in $rtl, work folder $work"

# Build with one thread
# The C++ compiles without optimization, because the bench runs for well under a second.
echo "building"
rm -rf "$work/obj"
if ! verilator --binary --timing -j 1 --build-jobs 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module tb_mode_switch --Mdir "$work/obj" -o bench \
    "$root/tb/models/asap7_sl_cells.sv" "$rtl/fdr_register_gate.sv" "$rtl/fdr_sync_cell.sv" \
    "$rtl/fdr_config_regs.sv" "$here/tb_mode_switch.sv" > "$work/build.log" 2>&1; then
  grep -m 5 '%Error' "$work/build.log" || true
  echo "FAIL build, log in $work/build.log"
  exit 1
fi

# Simulate and judge by the summary line
echo "simulating"
status=0
timeout 60 "$work/obj/bench" "$@" > "$work/run.log" 2>&1 || status=$?
grep -v '^- ' "$work/run.log" || true
if [ "$status" -ne 0 ] || ! grep -Eq '^[0-9]+ passed, 0 failed$' "$work/run.log"; then
  echo "FAIL mode switch bench (exit $status), log in $work/run.log"
  exit 1
fi
