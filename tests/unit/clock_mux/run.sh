#!/usr/bin/env bash
# Run the clock mux bench
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work="$root/build/infra/unit/clock_mux"
kit="${FLOW_HOME:?FLOW_HOME must point at the flow installation}/platforms/asap7/verilog/stdcell"
mkdir -p "$work"

# Rename the kit's RVT gate models to the SLVT cells used here
# The kit's flip-flop models race in this simulator, so those cells come from tb/models.
echo "preparing SLVT cell models in $work"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" > "$work/SIMPLE_SL.v"

# Build with one thread
echo "building"
rm -rf "$work/obj"
verilator --binary --timing -j 1 --build-jobs 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module tb_clock_mux --Mdir "$work/obj" -o bench \
  "$work/SIMPLE_SL.v" "$root/tb/models/asap7_sl_cells.sv" \
  "$root/rtl/fdr_clock_mux.sv" "$here/tb_clock_mux.sv" > "$work/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$work/build.log"; echo "FAIL build"; exit 1; }

# Simulate and judge by the summary line
echo "simulating"
timeout 120 "$work/obj/bench" "$@" | grep -v '^- ' | tee "$work/run.log"
grep -Eq "^[0-9]+ passed, 0 failed$" "$work/run.log"
