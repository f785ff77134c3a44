#!/bin/bash
# Runs of the reset-order and cut-block bench: order_runs.sh SIM LOG_DIR PERIOD_NS JOBS RUN_LIST
set -u
sim=$1
log_dir=$2
period=$3
jobs=$4
run_list=$5

test -x "$sim" || { echo "order_runs: no simulator at $sim"; exit 1; }
test -s "$run_list" || { echo "order_runs: empty run list $run_list"; exit 1; }
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log

# A line such as "test=reset_order order=core_first seed=5" becomes one run. Its seed sets
# Verilator's power-up values as well as the stimulus.
one_run() {
    local run=$1
    local seed
    local log
    local status
    seed=$(sed -n 's/.*seed=\([0-9]*\).*/\1/p' <<< "$run")
    log=$log_dir/$(tr ' ' ',' <<< "$run").log
    "$sim" $(sed 's/\([^ ]*\)/+\1/g' <<< "$run") +verilator+seed+$seed +verilator+rand+reset+2 \
        +period_ns=$period > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && tail -n 5 "$log" | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
        echo "$run: BENCH PASS"
    else
        echo "$run: BENCH FAIL, exit $status: $(grep -m 1 '^error\|%Error' "$log")"
    fi
}
export -f one_run
export sim log_dir period

results=$log_dir/results.txt
xargs -P "$jobs" -I {} bash -c 'one_run "$1"' _ {} < "$run_list" | sort -V > "$results"
cat "$results"

total=$(grep -c . "$run_list")
passed=$(grep -c ': BENCH PASS$' "$results")
echo "$passed of $total runs passed"
[ "$passed" -eq "$total" ]
