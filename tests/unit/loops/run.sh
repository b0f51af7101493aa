#!/usr/bin/env bash
# Run the loop units bench in both modes and replay it through the model
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work="$root/build/loops/unit"
mkdir -p "$work"

echo "building"
rm -rf "$work/obj"
verilator --binary --timing --assert -j 1 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  -I"$root/rtl" --top-module tb_loops --Mdir "$work/obj" -o bench \
  "$root/tb/models/asap7_sl_cells.sv" "$root/rtl/fdr_register_gate.sv" \
  "$root/rtl/fdr_pkg.sv" "$root/rtl/fdr_scheduler.sv" "$root/rtl/fdr_band_state.sv" \
  "$root/rtl/fdr_sincos_table.sv" "$root/rtl/fdr_pilot_correlator.sv" "$root/rtl/fdr_bias_loops.sv" \
  "$here/tb_loops.sv" > "$work/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$work/build.log"; echo "FAIL build"; exit 1; }

status=0
for mode in 0 1; do
  echo "simulating lowpower=$mode"
  if ! timeout 300 "$work/obj/bench" +lowpower=$mode +dumps="${DUMPS:-100}" +log="$work/mode$mode.log" \
       > "$work/run$mode.log" 2>&1; then
    tail -5 "$work/run$mode.log"
    echo "FAIL simulation lowpower=$mode"
    status=1
    continue
  fi
  grep -E "^(loops bench|done)" "$work/run$mode.log"
  if grep -q "Assertion failed" "$work/run$mode.log"; then
    grep -m 5 "Assertion failed" "$work/run$mode.log"
    echo "FAIL assertion lowpower=$mode"
    status=1
  fi
  echo "replaying lowpower=$mode through the model"
  python3 "$here/compare.py" "$work/mode$mode.log" || status=1
done
exit $status
