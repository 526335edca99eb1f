#!/bin/sh
# Each bad input must make scripts/scan_paths.tcl fail, on the fault that it plants.
set -u
out_dir=${FLAT_DIR:-build/flat}/scan_paths_cases
cases=tests/cases/scan_paths
passed=0
failed=0

run_case() {
    name=$1
    expected=$2
    shift 2
    output=$(env LEVEL=volery_cce FLAT_DIR="$out_dir/$name" FLAT_CORNER=slow "$@" \
        timeout 1800 sta -no_init -no_splash -threads ${FLAT_THREADS:-2} -exit scripts/scan_paths.tcl 2>&1)
    status=$?
    if [ $status -ne 0 ] && printf '%s\n' "$output" | grep -q "$expected"; then
        echo "case $name: the check failed on '$expected' as it should"
        passed=$((passed + 1))
    else
        echo "case $name: expected a failure on '$expected', got exit $status"
        printf '%s\n' "$output" | grep "^scan paths" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# MISSING INPUT
run_case missing_top_parasitics "cannot run: missing spef of volery_cce" FLAT_SPEF_volery_cce=$cases/missing.spef

# A REPAIR CELL ON A FALSE PATH
# Planting a cell leaves its net without parasitics, which the check refuses before it looks, so the case
# names the hold cells on these paths as setup repair's instead.
run_case repair_kind "setup repair cells on false paths, first" SETUP_REPAIR_KINDS=hold

echo "scan paths cases: $passed failed as they should, $failed did not"
[ $failed -eq 0 ]
