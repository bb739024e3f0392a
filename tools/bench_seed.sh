#!/bin/bash
# -----------------------------------------------------------------------------
# bench_seed.sh  Every bench run in Poppy, four-state
# -----------------------------------------------------------------------------
# Usage, from the project root: tools/bench_seed.sh [SEED] [RUN ...]
# Runs the RTL with a chosen seed and, optionally, only the named runs (make
# bench runs all of them through bench.sh). Logs go to build/bench_seed/.
# Exits 1 unless every run ends in BENCH PASS.

set -u

seed=${1:-1}
shift || true

if ! command -v poppy > /dev/null; then
    echo "bench_seed: poppy not found" >&2
    exit 1
fi
if [ ! -f design.json ]; then
    echo "bench_seed: run from the project root" >&2
    exit 1
fi

# The clock gate wrapper instantiates a kit cell, whose model comes from the platform
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cell_model" ]; then
    echo "bench_seed: $cell_model not found" >&2
    exit 1
fi

mkdir -p build/bench_seed
files=build/bench_seed/files.f
python3 - > "$files" << 'PYTHON' || exit 1
import json
design = json.load(open("design.json"))
print("rtl/model/fakeram_256x64.v")
for name in design["files"] + design["bench"]["files"]:
    print(name)
PYTHON

if [ $# -gt 0 ]; then
    runs="$*"
else
    runs=$(python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

failed=0
for run in $runs; do
    log=build/bench_seed/$run.log
    start=$(date +%s.%N)
    poppy sim -f "$files" -v "$cell_model" --top s2tlb_tb --timescale 1ns/1ps --seed "$seed" \
        +test="$run" +seed="$seed" +period_ns="$period" > "$log" 2>&1
    end=$(date +%s.%N)
    last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    printf "%-14s %6.2f s  %s\n" "$run" "$(echo "$end - $start" | bc)" "${last:-no verdict}"
    if [ "$last" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$log"; then
        failed=1
    fi
done
exit $failed
