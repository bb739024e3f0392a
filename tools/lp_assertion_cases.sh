#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# lp_assertion_cases.sh  Power layer assertions on patched copies
# ------------------------------------------------------------------------------
# Usage, from the project root:
#   tools/lp_assertion_cases.sh OUT_DIR DESIGN_JSON JOBS CASE:RUNS:FIRES ...
# CASE names tests/cases/CASE.patch, applied to the RTL of DESIGN_JSON, or is
# "none" for the RTL as it stands. RUNS are bench runs joined by "+". FIRES
# lists the assertions that must fire in each run, joined by commas (names
# below), or is "-" for none, and the others must stay silent. Each case runs
# in Poppy and in a Verilator build of its own.
set -uo pipefail

if [[ $# -lt 4 ]]; then
    echo "usage: tools/lp_assertion_cases.sh OUT_DIR DESIGN_JSON JOBS CASE:RUNS:FIRES ..." >&2
    exit 1
fi
out_dir=$1
design_json=$2
jobs=$3
shift 3

for tool in poppy verilator patch; do
    if ! command -v $tool > /dev/null; then
        echo "lp_assertion_cases: $tool not found" >&2
        exit 1
    fi
done
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
macro_model=${MACRO_MODEL:-rtl/model/fakeram_256x64.v}
for file in "$cell_model" "$macro_model" "$design_json"; do
    if [[ ! -f $file ]]; then
        echo "lp_assertion_cases: $file not found" >&2
        exit 1
    fi
done

design=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(design["clocks"][0]["period_ns"])
print(" ".join(design["files"]))
print(" ".join(design["bench"]["files"]))
' "$design_json") || { echo "lp_assertion_cases: $design_json has no readable design" >&2; exit 1; }
mapfile -t lines <<< "$design"
period=${lines[0]}
read -r -a rtl_files <<< "${lines[1]}"
read -r -a bench_files <<< "${lines[2]}"
source_dir=$(dirname "${rtl_files[0]}")

# ------------------------------------------------------------------------------
# Messages
# ------------------------------------------------------------------------------
declare -A message=(
    [sram]="s2tlb_sram: chip enable high at an edge that the clock gate held"
    [word]="s2tlb_way: a pass at E2 uses a word that its macros and registers did not load"
    [combined]="s2tlb_way: a hit drives a combined word that was not loaded with it"
    [request_e2]="s2tlb_slot_arbiter: a pass at E2 uses a request word that was not loaded with it"
    [request_e3]="s2tlb_slot_arbiter: a pass at E3 uses a request word that was not loaded with it"
    [command]="s2tlb_sweep: an accepted command was not loaded"
)
names=(sram word combined request_e2 request_e3 command)

# ------------------------------------------------------------------------------
# One case in one simulator
# ------------------------------------------------------------------------------
# judge LOG FIRES prints the count of each message and the bench verdict, and
# returns 1 unless exactly the assertions in FIRES fired.
judge() {
    local log=$1 fires=$2
    local name count ok=0 counts=""
    for name in "${names[@]}"; do
        count=$(grep -cF "${message[$name]}" "$log")
        counts+=$(printf " %-6s" "$count")
        if [[ ,$fires, == *,$name,* ]]; then
            ((count > 0)) || ok=1
        else
            ((count == 0)) || ok=1
        fi
    done
    local verdict
    verdict=$(grep -m 1 -E '^BENCH (PASS|FAIL)' "$log" | cut -c1-60)
    printf "%s  %s" "$counts" "${verdict:-no verdict}"
    return $ok
}

# ------------------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------------------
failed=0
cases=()
for spec in "$@"; do
    IFS=: read -r case runs fires <<< "$spec"
    dir=$out_dir/$case
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r "$source_dir" "$dir/rtl"
    if [[ $case != none ]] && ! patch -s -p1 -d "$dir" --no-backup-if-mismatch < "tests/cases/$case.patch"; then
        echo "lp_assertion_cases: tests/cases/$case.patch does not apply" >&2
        exit 1
    fi
    {
        echo "$macro_model"
        for file in "${rtl_files[@]}"; do
            echo "$dir/rtl/$(basename "$file")"
        done
        printf "%s\n" "${bench_files[@]}"
    } > "$dir/files.f"
    cases+=("$case")
done

# ------------------------------------------------------------------------------
# Verilator builds
# ------------------------------------------------------------------------------
# Each build is two-state and made as sign-off makes the bench. Most of a build
# is one large file of the bench, so the builds run side by side, one core
# each.
build() {
    local dir=$1
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -DFUNCTIONAL --x-initial unique --x-assign unique -j 1 --Mdir "$dir/obj" --top-module s2tlb_tb \
        -o bench -f "$dir/files.f" -v "$cell_model" > "$dir/verilator_build.log" 2>&1
}
export -f build
export cell_model
printf "%s\n" "${cases[@]}" | sed "s|^|$out_dir/|" | xargs -P "$jobs" -I {} bash -c 'build {}'

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
printf "%-26s %-11s %-10s" case run simulator
printf " %-6s" sram word comb req_e2 req_e3 cmd
printf "  bench\n"

for spec in "$@"; do
    IFS=: read -r case runs fires <<< "$spec"
    dir=$out_dir/$case
    for run in ${runs//+/ }; do
        # Poppy, four-state
        log=$dir/$run.poppy.log
        poppy sim -f "$dir/files.f" -v "$cell_model" --top s2tlb_tb --timescale 1ns/1ps --seed 1 \
            --threads "$jobs" --cache "$dir/cache" +test="$run" +seed=1 +period_ns="$period" > "$log" 2>&1
        line=$(judge "$log" "$fires") && state="as expected" || { state="NOT AS EXPECTED"; failed=1; }
        printf "%-26s %-11s %-10s%s  %s\n" "$case" "$run" poppy "$line" "$state"

        # The error limit is raised so that every assertion that fires is
        # counted, because the first one otherwise stops the run.
        log=$dir/$run.verilator.log
        if [[ ! -x $dir/obj/bench ]]; then
            printf "%-26s %-11s %-10s build failed, see %s\n" "$case" "$run" verilator "$dir/verilator_build.log"
            failed=1
            continue
        fi
        "$dir/obj/bench" +verilator+seed+1 +verilator+error+limit+1000000 +test="$run" +period_ns="$period" \
            > "$log" 2>&1
        line=$(judge "$log" "$fires") && state="as expected" || { state="NOT AS EXPECTED"; failed=1; }
        printf "%-26s %-11s %-10s%s  %s\n" "$case" "$run" verilator "$line" "$state"
    done
done
exit $failed
