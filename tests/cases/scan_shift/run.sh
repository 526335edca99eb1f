#!/bin/sh
set -u
python=${PYTHON_EXE:-python3}
out_dir=${CHECKS_DIR:-build/checks}/scan_shift_cases
cases=tests/cases/scan_shift
passed=0
failed=0

run_case() {
    name=$1
    expected=$2
    level=$3
    shift 3
    output=$("$python" scripts/scan_shift.py "$level" --dir "$out_dir/$name" "$@" 2>&1)
    status=$?
    if [ $status -ne 0 ] && printf '%s\n' "$output" | grep -q "$expected"; then
        echo "case $name: the check failed on '$expected' as it should"
        passed=$((passed + 1))
    else
        echo "case $name: expected a failure on '$expected', got exit $status"
        printf '%s\n' "$output" | tail -n 8 | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# DAMAGED NETLISTS
run_case chain_cut "is left open" cce_slice --edit $cases/chain_cut.tcl
run_case enable_tied_low "bits wrong" cce_slice --edit $cases/enable_tied_low.tcl
run_case entry_gate_closed "bits wrong" cce_slice --edit $cases/entry_gate_closed.tcl
run_case partition_inputs_swapped "is reached from" volery_cce --edit $cases/partition_inputs_swapped.tcl

# NO NETLIST
run_case missing_database "no placed database" cce_slice --db $cases/missing.odb

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
