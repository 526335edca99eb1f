#!/bin/sh
set -u
out_dir=${FLAT_DIR:-build/flat}/figures_cases
cases=tests/cases/figures
passed=0
failed=0

run_case() {
    name=$1
    expected=$2
    shift 2
    output=$(env LEVEL=volery_cce FLAT_DIR="$out_dir/$name" "$@" openroad -exit -no_init -threads 1 scripts/figures.tcl 2>&1)
    status=$?
    if [ $status -ne 0 ] && printf '%s\n' "$output" | grep -q "$expected"; then
        echo "case $name: the check failed on '$expected' as it should"
        passed=$((passed + 1))
    else
        echo "case $name: expected a failure on '$expected', got exit $status"
        printf '%s\n' "$output" | grep -E "^(MISS|ok|figures)" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# DAMAGED DATABASES
run_case hold_buffers_added "^MISS hold buffers cce_slice" FIGURES_EDIT=$cases/hold_buffers_added.tcl
run_case eco_hold_buffers_added "^MISS hold buffers cce_slice" FIGURES_EDIT=$cases/eco_hold_buffers_added.tcl
run_case slvt_swap "^MISS SLVT cce_slice" FIGURES_EDIT=$cases/slvt_swap.tcl
run_case sequencer_moved "^MISS channel u_slice1 to u_seq" FIGURES_EDIT=$cases/sequencer_moved.tcl

# ROUTED DATABASE IN PLACE OF THE PLACED ONE
run_case final_as_placed "^MISS utilization cce_slice" FIGURES_PLACED_cce_slice=build/cce_slice/final.odb

# NO DATABASE
run_case missing_database "cannot run: no routed database" FIGURES_DB_cce_seq=$cases/missing.odb

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
