#!/usr/bin/env bash
# Testbench runner

set -u
cd "$(dirname "$0")/.."
root=$(pwd)
build=${BENCH_BUILD:-$root/build/bench}
mkdir -p "$build/models" "$build/logs"

# Read the design description
design_json=${DESIGN_JSON:-design.json}
python3 - "$design_json" "$build/setup.sh" <<'EOF' || { echo "run.sh: $design_json is missing or incomplete"; exit 2; }
import json, shlex, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
runs = [entry + f" +period_ns={period}" for entry in bench["plusargs"]]
names = [",".join(word.lstrip("+") for word in entry.split()) for entry in bench["plusargs"]]
lines = [
    "design_files=(" + " ".join(shlex.quote(f) for f in design["files"]) + ")",
    "bench_files=(" + " ".join(shlex.quote(f) for f in bench["files"]) + ")",
    "include_dirs=(" + " ".join(shlex.quote(f) for f in design.get("inc", []) + bench.get("inc", [])) + ")",
    "defines=(" + " ".join(shlex.quote(d) for d in design.get("defines", []) + bench.get("defines", [])) + ")",
    "bench_top=" + shlex.quote(bench["top"]),
    "timescale=" + shlex.quote(bench.get("timescale", "1ns/1ps")),
    "run_args=(" + " ".join(shlex.quote(r) for r in runs) + ")",
    "run_names=(" + " ".join(shlex.quote(n) for n in names) + ")",
]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF
source "$build/setup.sh"
if [ -n "${BENCH_DESIGN:-}" ]; then
    read -r -a design_files <<< "$BENCH_DESIGN"
fi

# Make run-time models of the kit's memories and combinational cells
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
for macro in fakeram7_256x32 fakeram_256x64; do
    sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/$macro.v" > "$build/models/$macro.v" || exit 2
done
cat "$kit"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
    | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > "$build/models/cells_SL.v" || exit 2
models=()
for model in tb/models/*.sv; do
    [ -e "$model" ] && models+=("$model")
done
models+=("$build/models/fakeram7_256x32.v" "$build/models/fakeram_256x64.v" "$build/models/cells_SL.v")

# Build once with one Verilator thread and four compile jobs
echo "building $bench_top"
start=$(date +%s.%N)
flags=(--binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD
       -Wno-MODDUP -Wno-ZERODLY -Wno-SPECIFYIGN --x-initial unique --x-assign unique -j 1 --build-jobs 4
       -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
       --top-module "$bench_top" --Mdir "$build/obj" -o bench)
for dir in "${include_dirs[@]}"; do flags+=("-I$dir"); done
for define in "${defines[@]}"; do flags+=("-D$define"); done

# Build the design probes in, unless BENCH_PROBES is 0 for a netlist, which has none of their signals
if [ "${BENCH_PROBES:-1}" = 0 ]; then
    echo "design probes off"
else
    flags+=(-DBENCH_PROBES)
    echo "design probes on"
fi
if ! verilator "${flags[@]}" "${design_files[@]}" "${models[@]}" "${bench_files[@]}" > "$build/logs/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/logs/build.log"
    echo "FAIL build (see $build/logs/build.log)"
    exit 1
fi
printf 'built in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# Run each entry and judge its log
passed=0
failed=0
total=0
for index in "${!run_args[@]}"; do
    name=${run_names[$index]}
    if [ $# -gt 0 ]; then
        wanted=0
        for word in "$@"; do [[ $name == *"$word"* ]] && wanted=1; done
        [ $wanted -eq 1 ] || continue
    fi
    log="$build/logs/run.${name//\//_}.log"
    read -r -a args <<< "${run_args[$index]}"
    start=$(date +%s.%N)
    timeout 300 "$build/obj/bench" +verilator+seed+1 "${args[@]}" > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v -E '^(FIGURE |- |$)' "$log" | tail -n 1)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-4s %-28s %6.2f s' "$verdict" "$name" "$seconds"
    grep -E '^FIGURE ' "$log" | sed -e 's/^FIGURE /  /' | tr '\n' ' '
    echo
    if [ $verdict = FAIL ]; then
        grep -m 3 -E 'error|BENCH FAIL|%Error|%Fatal' "$log" | sed -e 's/^/     /'
    fi
done
printf 'total run time %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
