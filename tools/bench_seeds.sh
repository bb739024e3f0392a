#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# bench_seeds.sh  Bench runs over many seeds in Poppy
# ------------------------------------------------------------------------------
# Usage, from the project root:
#   tools/bench_seeds.sh [-j JOBS] [-m MISSES] OUT_DIR SEEDS RUN...
# SEEDS is a list of seeds and ranges (1-200,250,300-310). RUN is a bench run
# name, or "all" for every plusargs entry of the bench. The design and bench
# files are those of design.json, or of the file that DESIGN_JSON names.
# MISSES lists the failures that are known, as RUN:SEED or RUN:SEED:CLASS.
#
# Each run and seed writes OUT_DIR/logs/RUN.SEED.log, and OUT_DIR/table.tsv
# holds run, seed, verdict, first BENCH FAIL line, seconds, E7 edges and
# class. A run passes only when the simulator exits 0 within three times the
# bench's time limit and its log has BENCH PASS and no BENCH FAIL. The script exits 1 when
# a run fails that MISSES does not list, or a listed miss passes or fails in
# another class.
set -uo pipefail

jobs=4
misses=""
while getopts "j:m:" option; do
    case $option in
        j) jobs=$OPTARG ;;
        m) misses=$OPTARG ;;
        *) echo "bench_seeds: unknown option" >&2; exit 1 ;;
    esac
done
shift $((OPTIND - 1))
if [[ $# -lt 3 ]]; then
    echo "usage: tools/bench_seeds.sh [-j JOBS] [-m MISSES] OUT_DIR SEEDS RUN..." >&2
    exit 1
fi
out_dir=$1
seed_text=$2
shift 2

if ! command -v poppy > /dev/null; then
    echo "bench_seeds: poppy not found" >&2
    exit 1
fi
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
macro_model=${MACRO_MODEL:-rtl/model/fakeram_256x64.v}
design_json=${DESIGN_JSON:-design.json}
for file in "$cell_model" "$macro_model" "$design_json"; do
    if [[ ! -f $file ]]; then
        echo "bench_seeds: $file not found" >&2
        exit 1
    fi
done

# ------------------------------------------------------------------------------
# Seeds, runs and files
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
        echo "bench_seeds: bad seed $item" >&2
        exit 1
    fi
done

bench=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(bench["top"])
print(bench.get("seconds", 60))
print(design["clocks"][0]["period_ns"])
print(" ".join(p.split("=", 1)[1] for p in bench["plusargs"] if p.startswith("+test=")))
print(" ".join(design["files"] + bench["files"]))
' "$design_json") || { echo "bench_seeds: $design_json has no readable bench" >&2; exit 1; }
mapfile -t lines <<< "$bench"
top=${lines[0]}
# A hang limit of three times the bench's seconds: under CI's load beside the
# low-power layout's lane, invalidate runs passed the bench's own 40 s.
limit=$((3 * ${lines[1]}))
period=${lines[2]}
read -r -a known_runs <<< "${lines[3]}"
read -r -a files <<< "${lines[4]}"

runs=()
for run in "$@"; do
    if [[ $run == all ]]; then
        runs+=("${known_runs[@]}")
    elif [[ " ${known_runs[*]} " == *" $run "* ]]; then
        runs+=("$run")
    else
        echo "bench_seeds: $design_json has no run $run" >&2
        exit 1
    fi
done

if [[ ${#seeds[@]} -eq 0 || ${#runs[@]} -eq 0 ]]; then
    echo "bench_seeds: no seeds or no runs" >&2
    exit 1
fi
for file in "${files[@]}"; do
    if [[ ! -f $file ]]; then
        echo "bench_seeds: $file not found" >&2
        exit 1
    fi
done

# ------------------------------------------------------------------------------
# Stray fills at the miss edge
# ------------------------------------------------------------------------------
# A second top reports each edge at which the block takes a fill as the result
# of a walk whose miss leaves at that same edge (design review finding E7). It
# only reads the design, so the bench's random streams stay as they are.
mkdir -p "$out_dir"
watch=$out_dir/s2tlb_e7_watch.sv
cat > "$watch" << VERILOG
module s2tlb_e7_watch;
    always @(posedge $top.clk)
        if ($top.running && $top.dut.u_fill.accepted && $top.dut.mis_valid
            && $top.dut.mis_data[2:0] == $top.dut.u_fill.fill_data_q[2:0])
            \$display("E7 edge cycle %0d: fill of id %0d taken as its miss leaves, page %h",
                      $top.cycle, $top.dut.mis_data[2:0], $top.dut.mis_data[51:3]);
endmodule
VERILOG

# ------------------------------------------------------------------------------
# Class of a failure
# ------------------------------------------------------------------------------
# E7 when an E7 edge comes at or before the first failure and that failure
# names the edge's page (a key's low 49 bits), or its id as a reused or
# misfilled walk. Every other failure is left unclassed.
classify() {
    local log=$1 first=$2
    local fail_cycle edge_cycle id page
    [[ $first =~ ^BENCH\ FAIL\ cycle\ ([0-9]+): ]] || { echo -; return; }
    fail_cycle=${BASH_REMATCH[1]}
    while read -r edge_cycle id page; do
        ((edge_cycle > fail_cycle)) && break
        if [[ $first =~ (miss reuses id|walker fill for id)\ $id[^0-9] ]]; then
            echo E7
            return
        fi
        for key in $(grep -o 'key [0-9a-f]*' <<< "$first" | cut -d' ' -f2); do
            if (( (16#$key & (2**49 - 1)) == 16#$page )); then
                echo E7
                return
            fi
        done
    done < <(sed -n 's/^E7 edge cycle \([0-9]*\): fill of id \([0-9]\) .* page \([0-9a-f]*\)$/\1 \2 \3/p' "$log")
    echo -
}

# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------
# Each worker keeps its own build cache.
run_one() {
    local run=$1 seed=$2 cache=$3
    local log=$out_dir/logs/$run.$seed.log
    local start end status verdict first seconds
    start=$(date +%s.%N)
    timeout "$limit" poppy sim "$macro_model" "${files[@]}" "$watch" -v "$cell_model" \
        --top "$top" --top s2tlb_e7_watch --timescale 1ns/1ps --seed "$seed" --threads 1 --build-threads 1 \
        --cache "$cache" +test="$run" +seed="$seed" +period_ns="$period" > "$log" 2>&1
    status=$?
    end=$(date +%s.%N)
    seconds=$(printf "%.2f" "$(echo "$end - $start" | bc)")
    first=$(grep -m 1 '^BENCH FAIL' "$log")
    if [[ $status -eq 124 ]]; then
        verdict=timeout
    elif [[ -n $first ]]; then
        verdict=FAIL
    elif [[ $status -ne 0 ]]; then
        verdict=crash
    elif [[ $(grep '^BENCH ' "$log" | tail -1) == "BENCH PASS" ]]; then
        verdict=pass
    else
        verdict=no-verdict
    fi
    if [[ $verdict != pass && -z $first ]]; then
        first="exit $status, last line: $(grep -v '^\s*$' "$log" | tail -1)"
    fi
    printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\n" "$run" "$seed" "$verdict" "${first//$'\t'/ }" "$seconds" \
        "$(grep -c '^E7 edge' "$log")" "$( [[ $verdict == pass ]] && echo - || classify "$log" "$first")"
}

# Workers take the next run and seed from a shared count, so that the long
# runs spread over all of them.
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
echo "bench_seeds: ${#runs[@]} runs x ${#seeds[@]} seeds on $design_json, $jobs jobs"
for ((index = 0; index < jobs; index++)); do
    mkdir -p "$out_dir/cache/$index"
    worker "$index" &
done
wait

{
    printf "run\tseed\tverdict\tfirst failure\tseconds\tE7 edges\tclass\n"
    cat "$out_dir"/rows.* | sort -t $'\t' -k1,1 -k2,2n
} > "$out_dir/table.tsv"
rm -f "$out_dir"/rows.* "$out_dir/taken" "$out_dir/taken.lock"

# ------------------------------------------------------------------------------
# Verdict against the listed misses
# ------------------------------------------------------------------------------
python3 - "$out_dir/table.tsv" "$misses" "${#runs[@]}" "${#seeds[@]}" << 'PYTHON'
import csv, sys

table, miss_text, run_count, seed_count = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
rows = list(csv.DictReader(open(table), delimiter="\t"))
listed = {}
for item in miss_text.split():
    parts = item.split(":")
    listed[(parts[0], parts[1])] = parts[2] if len(parts) > 2 else None

bad = 0
passed = sum(row["verdict"] == "pass" for row in rows)
for row in rows:
    key = (row["run"], row["seed"])
    if row["verdict"] == "pass":
        if key in listed:
            print(f"listed miss passes  {row['run']} seed {row['seed']}")
            bad += 1
        continue
    if key not in listed:
        state = "FAIL"
        bad += 1
    elif listed[key] and listed[key] != row["class"]:
        state = f"FAIL (listed as {listed[key]})"
        bad += 1
    else:
        state = "listed miss"
    print(f"{state:<18}  {row['run']} seed {row['seed']} [{row['verdict']}, class {row['class']}]: {row['first failure']}")

for run, seed in sorted(listed):
    if not any(row["run"] == run and row["seed"] == seed for row in rows):
        print(f"listed miss not run  {run} seed {seed}")

if len(rows) != run_count * seed_count:
    print(f"bench_seeds: {len(rows)} rows, expected {run_count * seed_count}")
    bad += 1
print(f"bench_seeds: {passed} of {len(rows)} passed, {len(rows) - passed} failed, {bad} not as listed")
sys.exit(1 if bad else 0)
PYTHON
