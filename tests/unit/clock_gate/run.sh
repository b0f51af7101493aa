#!/usr/bin/env bash
# Run the register clock gate benches
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
start=$SECONDS

# RTL_DIR picks the sources, GATE_RTL the gate wrapper and UNIT_BUILD the work folder.
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
gate=$(realpath "${GATE_RTL:-$rtl/fdr_register_gate.sv}")
work="${UNIT_BUILD:-$root/build/unit/clock_gate}"
mkdir -p "$work"
echo "sources in $rtl, gate wrapper $gate"
failed=()

# Build one bench with one thread and run it
# The C++ compiles without optimization, because each bench runs for well under a second and the optimizer
# takes minutes on the bench tasks that the simulator inlines.
run_bench() {
  local name=$1 top=$2
  shift 2
  echo "building $name in $work/$name"
  rm -rf "$work/$name"
  if ! verilator --binary --timing -j 1 --build-jobs 2 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module "$top" --Mdir "$work/$name" -o bench \
      "$root/tb/models/asap7_sl_cells.sv" "$gate" "$@" > "$work/$name.build.log" 2>&1; then
    grep -m 5 '%Error' "$work/$name.build.log" || true
    echo "FAIL $name: build"
    failed+=("$name")
    return
  fi
  echo "simulating $name"
  local status=0
  timeout 60 "$work/$name/bench" "${bench_args[@]}" > "$work/$name.log" 2>&1 || status=$?
  grep -v '^- ' "$work/$name.log" || true
  if [ "$status" -ne 0 ] || ! grep -Eq "^[0-9]+ passed, 0 failed$" "$work/$name.log"; then
    echo "FAIL $name (exit $status), log in $work/$name.log"
    failed+=("$name")
  fi
}

bench_args=("$@")

# Check the wrapper with a model bank
run_bench wrapper tb_clock_gate "$here/tb_clock_gate.sv"

# Check the gated configuration registers
# Sources from before the gating have no gate in fdr_config_regs, which fails this bench.
if grep -q 'fdr_register_gate' "$rtl/fdr_config_regs.sv"; then
  run_bench config_regs tb_config_gates \
    "$rtl/fdr_sync_cell.sv" "$rtl/fdr_config_regs.sv" "$here/tb_config_gates.sv"
else
  echo "FAIL config_regs: fdr_config_regs in $rtl has no clock gate"
  failed+=(config_regs)
fi

# Report
if [ ${#failed[@]} -eq 0 ]; then
  echo "PASS clock gate benches in $((SECONDS - start)) s"
else
  echo "FAIL clock gate benches (${failed[*]}) in $((SECONDS - start)) s"
  exit 1
fi
