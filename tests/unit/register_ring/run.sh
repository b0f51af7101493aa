#!/usr/bin/env bash
# Run the register ring bench
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
# RTL_DIR picks the sources (rtl/ by default), UNIT_BUILD the work folder.
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
work="${UNIT_BUILD:-$root/build/infra/unit/register_ring}"
kit="${FLOW_HOME:?FLOW_HOME must point at the flow installation}/platforms/asap7/verilog"
mkdir -p "$work"

# The front-end reset flag came with release 1.1, so its checks run only on sources that have it.
defines=()
if grep -q 'fe_in_reset' "$rtl/fdr_config_regs.sv"; then
  defines+=(-DFE_RESET_FLAG)
  echo "sources in $rtl, with the front-end reset flag"
else
  echo "sources in $rtl, without the front-end reset flag"
fi

# Prepare run-time models
# The kit's memory model ORs a write into the old word, so the copy writes the word as given.
echo "preparing the memory model in $work"
sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/fakeram_256x64.v" > "$work/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_256x64.v"

# Build with one thread
echo "building"
rm -rf "$work/obj"
verilator --binary --timing -j 1 --build-jobs 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD "${defines[@]}" \
  --top-module tb_register_ring --Mdir "$work/obj" -o bench \
  "$root/tb/models/asap7_sl_cells.sv" "$work/fakeram_256x64.v" \
  "$rtl/fdr_register_gate.sv" "$rtl/fdr_sync_cell.sv" "$rtl/fdr_clock_gate.sv" "$rtl/fdr_sram_log.sv" \
  "$rtl/fdr_dump_log.sv" "$rtl/fdr_config_regs.sv" "$rtl/fdr_ring_node.sv" \
  "$here/tb_register_ring.sv" > "$work/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$work/build.log"; echo "FAIL build"; exit 1; }

# Simulate and judge by the summary line
echo "simulating"
timeout 120 "$work/obj/bench" "$@" | grep -v '^- ' | tee "$work/run.log"
grep -Eq "^[0-9]+ passed, 0 failed$" "$work/run.log"
