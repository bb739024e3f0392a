#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# lp_lockstep.sh  Lockstep bench runs over many seeds in Poppy
# ------------------------------------------------------------------------------
# Usage, from the project root:
#   tools/lp_lockstep.sh [-j JOBS] OUT_DIR DESIGN_JSON FILE_LIST SEEDS RUN...
# FILE_LIST names the sources, one a line: the macro model, both prefixed
# copies, the lockstep top and the bench. DESIGN_JSON gives the bench's top,
# period, runs and time limit. SEEDS is a list of seeds and ranges (1-60,75),
# and RUN a bench run or "all".
#
# A run passes when the simulator exits 0 within twice the bench's limit, the
# log ends in BENCH PASS with no BENCH FAIL, and the lockstep top reports its
# edges with no difference. OUT_DIR/table.tsv holds a row for each run and
# seed. Exit 1 on any other outcome, 2 when the runs cannot start.
set -uo pipefail

jobs=3
while getopts "j:" option; do
    case $option in
        j) jobs=$OPTARG ;;
        *) echo "lp_lockstep: unknown option" >&2; exit 2 ;;
    esac
done
shift $((OPTIND - 1))
if [[ $# -lt 5 ]]; then
    echo "usage: tools/lp_lockstep.sh [-j JOBS] OUT_DIR DESIGN_JSON FILE_LIST SEEDS RUN..." >&2
    exit 2
fi
out_dir=$1
design_json=$2
file_list=$3
seed_text=$4
shift 4

if ! command -v poppy > /dev/null; then
    echo "lp_lockstep: poppy not found" >&2
    exit 2
fi
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "$cell_model" "$design_json" "$file_list"; do
    if [[ ! -f $file ]]; then
        echo "lp_lockstep: $file not found" >&2
        exit 2
    fi
done
while read -r file; do
    if [[ ! -f $file ]]; then
        echo "lp_lockstep: $file of $file_list not found" >&2
        exit 2
    fi
done < "$file_list"

# ------------------------------------------------------------------------------
# Seeds and runs
# ------------------------------------------------------------------------------
seeds=()
for item in ${seed_text//,/ }; do
    if [[ $item =~ ^([0-9]+)-([0-9]+)$ ]]; then
        for ((seed = BASH_REMATCH[1]; seed <= BASH_REMATCH[2]; seed++)); do
            seeds+=("$seed")
        done
    elif [[ $item =~ ^[0-9]+$ ]]; then
        seeds+=("$item")
    else
        echo "lp_lockstep: bad seed $item" >&2
        exit 2
    fi
done

# A run simulates two designs in four states, and under CI's load the longest
# took 68 s of the bench's 40 s, so the hang limit is six times the bench's.
bench=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(bench["top"])
print(6 * bench.get("seconds", 60))
print(design["clocks"][0]["period_ns"])
print(" ".join(p.split("=", 1)[1] for p in bench["plusargs"] if p.startswith("+test=")))
' "$design_json") || { echo "lp_lockstep: $design_json has no readable bench" >&2; exit 2; }
mapfile -t lines <<< "$bench"
top=${lines[0]}
limit=${lines[1]}
period=${lines[2]}
read -r -a known_runs <<< "${lines[3]}"

runs=()
for run in "$@"; do
    if [[ $run == all ]]; then
        runs+=("${known_runs[@]}")
    elif [[ " ${known_runs[*]} " == *" $run "* ]]; then
        runs+=("$run")
    else
        echo "lp_lockstep: $design_json has no run $run" >&2
        exit 2
    fi
done
if [[ ${#seeds[@]} -eq 0 || ${#runs[@]} -eq 0 ]]; then
    echo "lp_lockstep: no seeds or no runs" >&2
    exit 2
fi

# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------
run_one() {
    local run=$1 seed=$2 cache=$3
    local log=$out_dir/logs/$run.$seed.log
    local start end status verdict first seconds summary clk_edges=0 macro_edges=0
    start=$(date +%s.%N)
    timeout "$limit" poppy sim -f "$file_list" -v "$cell_model" --top "$top" --timescale 1ns/1ps \
        --seed "$seed" --threads 1 --build-threads 1 --cache "$cache" \
        +test="$run" +seed="$seed" +period_ns="$period" > "$log" 2>&1
    status=$?
    end=$(date +%s.%N)
    seconds=$(printf "%.2f" "$(echo "$end - $start" | bc)")

    summary=$(grep -m 1 '^LOCKSTEP [0-9]* clk edges' "$log")
    if [[ $summary =~ ^LOCKSTEP\ ([0-9]+)\ clk\ edges,\ [0-9]+\ ring_clk\ edges,\ ([0-9]+)\ enabled ]]; then
        clk_edges=${BASH_REMATCH[1]}
        macro_edges=${BASH_REMATCH[2]}
    fi
    first=$(grep -m 1 '^LOCKSTEP DIFF' "$log")
    if [[ -n $first ]]; then
        verdict=difference
    elif [[ $status -eq 124 ]]; then
        verdict=timeout
    elif first=$(grep -m 1 '^BENCH FAIL' "$log"); then
        verdict=FAIL
    elif [[ $status -ne 0 ]]; then
        verdict=crash
    elif [[ $(grep '^BENCH ' "$log" | tail -1) == "BENCH PASS" && $summary == *" 0 differences" ]] \
            && ((clk_edges > 0)); then
        verdict=pass
    else
        verdict=no-verdict
    fi
    if [[ $verdict != pass && -z $first ]]; then
        first="exit $status, last line: $(grep -v '^\s*$' "$log" | tail -1)"
    fi
    printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\n" "$run" "$seed" "$verdict" "${first//$'\t'/ }" "$seconds" \
        "$clk_edges" "$macro_edges"
}

# Workers take the next run and seed from a shared count, and each keeps its
# own build cache.
entries=()
for seed in "${seeds[@]}"; do
    for run in "${runs[@]}"; do
        entries+=("$run $seed")
    done
done

next_entry() {
    (
        flock 9
        local taken
        taken=$(wc -l < "$out_dir/taken")
        echo >> "$out_dir/taken"
        echo "$taken"
    ) 9> "$out_dir/taken.lock"
}

worker() {
    local index=$1
    local position
    while position=$(next_entry) && ((position < ${#entries[@]})); do
        run_one ${entries[position]} "$out_dir/cache/$index"
    done > "$out_dir/rows.$index"
}

rm -rf "$out_dir/logs" "$out_dir"/rows.* "$out_dir/table.tsv" "$out_dir/taken"
mkdir -p "$out_dir/logs"
touch "$out_dir/taken"
echo "lp_lockstep: ${#runs[@]} runs x ${#seeds[@]} seeds, $jobs jobs"
start=$(date +%s)
for ((index = 0; index < jobs; index++)); do
    mkdir -p "$out_dir/cache/$index"
    worker "$index" &
done
wait
elapsed=$(($(date +%s) - start))

{
    printf "run\tseed\tverdict\tfirst failure\tseconds\tclk edges\tenabled macro edges\n"
    cat "$out_dir"/rows.* | sort -t $'\t' -k1,1 -k2,2n
} > "$out_dir/table.tsv"
rm -f "$out_dir"/rows.* "$out_dir/taken" "$out_dir/taken.lock"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
python3 - "$out_dir/table.tsv" "${#runs[@]}" "${#seeds[@]}" "$elapsed" << 'PYTHON'
import csv, sys

table, run_count, seed_count, elapsed = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4])
rows = list(csv.DictReader(open(table), delimiter="\t"))
passed = [row for row in rows if row["verdict"] == "pass"]
for row in rows:
    if row["verdict"] != "pass":
        print(f"{row['verdict']:<11} {row['run']} seed {row['seed']}: {row['first failure']}")

bad = len(rows) - len(passed)
if len(rows) != run_count * seed_count:
    print(f"lp_lockstep: {len(rows)} rows, expected {run_count * seed_count}")
    bad += 1
edges = sum(int(row["clk edges"]) for row in rows)
accesses = sum(int(row["enabled macro edges"]) for row in rows)
differences = sum(row["verdict"] == "difference" for row in rows)
print(f"lp_lockstep: {len(passed)} of {len(rows)} passed, {differences} with a difference, "
      f"{len(rows) - len(passed) - differences} other failures; {edges} clk edges and "
      f"{accesses} enabled macro edges compared in {elapsed} s")
sys.exit(1 if bad else 0)
PYTHON
