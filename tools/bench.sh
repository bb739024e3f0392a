#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# bench.sh  Testbench runs in the Poppy simulator
# ------------------------------------------------------------------------------
# Usage: tools/bench.sh OUT_DIR THREADS DESIGN_FILES..
# Runs every plusargs entry of design.json's bench (or of the file that
# DESIGN_JSON names) on the given design files. A run passes when the simulator
# exits 0 and its last line is BENCH PASS.
set -uo pipefail

out_dir=$1
threads=$2
shift 2
design_files=("$@")

cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
design_json=${DESIGN_JSON:-design.json}
bench_json=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(bench["top"])
print(" ".join(bench["files"]))
print(" ".join("+incdir+" + folder for folder in bench.get("inc", [])))
print(design["clocks"][0]["period_ns"])
for entry in bench["plusargs"]:
    print(entry)
' "$design_json") || { echo "bench: design.json has no readable bench"; exit 1; }

mapfile -t lines <<< "$bench_json"
top=${lines[0]}
read -r -a bench_files <<< "${lines[1]}"
read -r -a include_dirs <<< "${lines[2]}"
period=${lines[3]}
runs=("${lines[@]:4}")

mkdir -p "$out_dir"
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log=$out_dir/$name.log
    read -r -a plusargs <<< "$run"
    poppy sim "${design_files[@]}" "${bench_files[@]}" "${include_dirs[@]}" -v "$cell_models" \
        --top "$top" --timescale 1ns/1ps --seed 1 --threads "$threads" --cache "$out_dir/cache" \
        "${plusargs[@]}" "+period_ns=$period" > "$log" 2>&1
    status=$?
    last=$(grep -v '^\s*$' "$log" | tail -1)
    if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
        echo "pass  $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (exit $status, last line: $last)"
        failed=$((failed + 1))
    fi
done

echo "bench: $passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
