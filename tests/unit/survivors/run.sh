#!/usr/bin/env bash
# Run the survivor unit benches
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
start=$SECONDS

# RTL_DIR picks the sources and UNIT_BUILD the work folder
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
work="${UNIT_BUILD:-$root/build/unit/survivors}"
mkdir -p "$work"
echo "sources in $rtl, work folder $work"
failed=()

# Names on the command line pick benches
selected=("$@")
for name in "${selected[@]}"; do
  case "$name" in
    tap_window | bias_loops | band_state | correlator | rotator | delay_line) ;;
    *) echo "FAIL no bench named $name"; exit 1 ;;
  esac
done

# Write the model's vectors
echo "writing the model vectors"
if ! python3 "$here/vectors.py" "$work/vectors"; then
  echo "FAIL vectors"
  exit 1
fi

# Build one bench with one thread and run it
# The C++ compiles without optimization, because each bench runs for a few seconds at most and the
# optimizer takes far longer than that on the bench code.
run_bench() {
  local name=$1 top=$2
  shift 2
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $name "* ]]; then
    return
  fi
  echo "building $name in $work/$name"
  rm -rf "$work/$name"
  if ! verilator --binary --timing -j 1 --build-jobs 2 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module "$top" --Mdir "$work/$name" -o bench \
      "$@" > "$work/$name.build.log" 2>&1; then
    grep -m 5 '%Error' "$work/$name.build.log" || true
    echo "FAIL $name: build"
    failed+=("$name")
    return
  fi
  echo "simulating $name"
  local status=0
  timeout 60 "$work/$name/bench" +vectors="$work/vectors" > "$work/$name.log" 2>&1 || status=$?
  grep -v '^- ' "$work/$name.log" || true
  if [ "$status" -ne 0 ] || ! grep -Eq "^[0-9]+ passed, 0 failed$" "$work/$name.log"; then
    echo "FAIL $name (exit $status), log in $work/$name.log"
    failed+=("$name")
  fi
}

cells="$root/tb/models/asap7_sl_cells.sv"
gate="$rtl/fdr_register_gate.sv"

# Check the tap window at a band start that meets a jump
run_bench tap_window tb_tap_window "$rtl/fdr_pkg.sv" "$rtl/fdr_tap_window_band.sv" "$here/tb_tap_window.sv"

# Check that the estimates hold with the loops off
run_bench bias_loops tb_bias_loops "$cells" "$gate" "$rtl/fdr_pkg.sv" "$rtl/fdr_bias_loops.sv" \
  "$here/tb_bias_loops.sv"

# Check the parked advance of every parked band
run_bench band_state tb_band_state "$cells" "$gate" "$rtl/fdr_pkg.sv" "$rtl/fdr_scheduler.sv" \
  "$rtl/fdr_band_state.sv" "$here/tb_band_state.sv"

# Check the dump timing after re-centre moves
run_bench correlator tb_correlator "$cells" "$gate" "$rtl/fdr_pkg.sv" "$rtl/fdr_scheduler.sv" \
  "$rtl/fdr_band_state.sv" "$rtl/fdr_sincos_table.sv" "$rtl/fdr_pilot_correlator.sv" \
  "$here/tb_correlator.sv"

# Check the rotator against the model
run_bench rotator tb_rotator "$rtl/fdr_pkg.sv" "$rtl/fdr_cordic.sv" "$here/tb_rotator.sv"

# Check a core reset of the delay line with its band enabled
# The kit's memory model ORs a write into the old word, so the copy writes the word as given.
if [ ${#selected[@]} -eq 0 ] || [[ " ${selected[*]} " == *" delay_line "* ]]; then
  kit="${FLOW_HOME:?FLOW_HOME must point at the flow installation}/platforms/asap7/verilog"
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/fakeram7_256x32.v" > "$work/fakeram7_256x32.v"
fi
run_bench delay_line tb_delay_line "$cells" "$work/fakeram7_256x32.v" "$rtl/fdr_clock_gate.sv" \
  "$rtl/fdr_sram_delay.sv" "$rtl/fdr_delay_line.sv" "$here/tb_delay_line.sv"

# Report
if [ ${#failed[@]} -eq 0 ]; then
  echo "PASS survivor benches in $((SECONDS - start)) s"
else
  echo "FAIL survivor benches (${failed[*]}) in $((SECONDS - start)) s"
  exit 1
fi
