#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# lp_sweep_end_test.sh  The sweep_end_fills run in the lockstep top, in Poppy
# ------------------------------------------------------------------------------
# Usage, from the project root:
#   tools/lp_sweep_end_test.sh OUT_DIR FILE_LIST PERIOD_NS THREADS
# FILE_LIST names the sources, one a line: the macro model, both prefixed
# copies, the lockstep top, the reference model and the bench with the
# sweep_end_fills run (its WAYS set in its instance of s2tlb).
#
# Three runs, each with tests/cases/lp_sweep_end_reach.sv as a second top:
#   pass      the run as it stands must end in BENCH PASS, the lockstep top
#             must report its edges with no difference, and the fill write of
#             set 254 or 255 must stand behind the last sweep pass at least once
#   survivor  with survivor 11 forced (tests/cases/lp_survivor_11.sv), the run
#             must stop on a difference in inv_done or inv_ready
#   case      with the fills 1 edge apart, where a replay takes every slot
#             between two writes, the reach check must fail and the rest pass
# Exit 0 when all three behave so, 1 otherwise, 2 when the runs cannot start.
set -uo pipefail

if [[ $# -ne 4 ]]; then
    echo "usage: tools/lp_sweep_end_test.sh OUT_DIR FILE_LIST PERIOD_NS THREADS" >&2
    exit 2
fi
out_dir=$1
file_list=$2
period=$3
threads=$4

if ! command -v poppy > /dev/null; then
    echo "lp_sweep_end_test: poppy not found" >&2
    exit 2
fi
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "$cell_model" "$file_list" tests/cases/lp_sweep_end_reach.sv tests/cases/lp_survivor_11.sv; do
    if [[ ! -f $file ]]; then
        echo "lp_sweep_end_test: $file not found" >&2
        exit 2
    fi
done

mkdir -p "$out_dir"

# $1 name, then extra sources and tops, then plusargs
run() {
    local name=$1
    shift
    timeout 600 poppy sim -f "$file_list" tests/cases/lp_sweep_end_reach.sv "$@" -v "$cell_model" \
        --top s2tlb_tb --top lp_sweep_end_reach --timescale 1ns/1ps --seed 1 --threads "$threads" \
        --cache "$out_dir/cache" +test=sweep_end_fills +seed=1 +period_ns="$period" \
        > "$out_dir/$name.log" 2>&1
    echo $? > "$out_dir/$name.status"
}

# Prints why the run in log $1 with exit status $2 does not pass, nothing when
# it passes.
pass_problem() {
    local log=$1 status=$2 reached
    if [[ $status -ne 0 ]]; then
        echo "exit status $status"
    elif [[ $(grep '^BENCH ' "$log" | tail -1) != "BENCH PASS" ]]; then
        echo "no BENCH PASS"
    elif ! grep -q '^LOCKSTEP [0-9]* clk edges, .* 0 differences$' "$log"; then
        echo "no lockstep report with 0 differences"
    else
        reached=$(sed -n 's/^SWEEP_END \([0-9]*\) edges with a fill write.*/\1/p' "$log")
        if [[ -z $reached ]]; then
            echo "no reach report"
        elif ((reached < 1)); then
            echo "the fill write never stood behind the last sweep pass"
        fi
    fi
}

run pass
run survivor tests/cases/lp_survivor_11.sv --top lp_survivor_11
run case +sweep_end_gap=1

result=0
problem=$(pass_problem "$out_dir/pass.log" "$(cat "$out_dir/pass.status")")
if [[ -n $problem ]]; then
    echo "lp_sweep_end_test: the run does not pass: $problem"
    result=1
else
    echo "lp_sweep_end_test: pass, $(grep -m 1 '^SWEEP_END' "$out_dir/pass.log")"
fi

difference=$(grep -m 1 '^LOCKSTEP DIFF' "$out_dir/survivor.log")
if [[ $difference =~ ^LOCKSTEP\ DIFF\ clk\ edge\ [0-9]+\ at\ .*:\ inv_(done|ready)\ power\ layer ]]; then
    echo "lp_sweep_end_test: survivor 11 caught: $difference"
else
    echo "lp_sweep_end_test: survivor 11 not caught (${difference:-no difference})"
    result=1
fi

problem=$(pass_problem "$out_dir/case.log" "$(cat "$out_dir/case.status")")
if [[ $problem == "the fill write never stood behind the last sweep pass" ]]; then
    echo "lp_sweep_end_test: the case with fills 1 edge apart fails the reach check as expected"
else
    echo "lp_sweep_end_test: the case with fills 1 edge apart does not fail the reach check (${problem:-it passes})"
    result=1
fi
exit $result
