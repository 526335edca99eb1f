#!/bin/sh
set -u
out_dir=${FLAT_DIR:-build/flat}/flat_timing_cases
cases=tests/cases/flat_timing
passed=0
failed=0

run_case() {
    name=$1
    expected=$2
    shift 2
    output=$(env LEVEL=volery_cce FLAT_DIR="$out_dir/$name" FLAT_MODE=func FLAT_CORNER=slow "$@" \
        sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl 2>&1)
    status=$?
    if [ $status -ne 0 ] && printf '%s\n' "$output" | grep -q "$expected"; then
        echo "case $name: the check failed on '$expected' as it should"
        passed=$((passed + 1))
    else
        echo "case $name: expected a failure on '$expected', got exit $status"
        printf '%s\n' "$output" | grep -E "^(setup|hold|flat timing)" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# MISSING INPUTS
run_case missing_top_netlist "cannot run: missing netlist of volery_cce" FLAT_NETLIST_volery_cce=$cases/missing.v
run_case missing_slice_parasitics "cannot run: missing spef of cce_slice" FLAT_SPEF_cce_slice=$cases/missing.spef

# WRONG PARASITICS
# The sequencer's parasitics read for every slice leave the slices' nets bare.
run_case sequencer_parasitics_on_slices "lack parasitics (.*u_slice0 [0-9]" FLAT_SPEF_cce_slice=build/cce_seq/final.spef

# NO CLOCKS
run_case no_clock "no setup paths" FLAT_SDC=$cases/no_clock.sdc

# SETUP MISSED
run_case uncertainty_raised "FAIL, setup WNS -" FLAT_EDIT=$cases/uncertainty_raised.tcl

# SCAN ENABLE CONSTANT
# Held by case analysis, scan_en times no path in shift.
run_case scan_en_constant "scan_en has no setup path" FLAT_MODE=shift FLAT_EDIT=$cases/scan_en_constant.tcl

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
