#!/bin/sh
set -u
database=${CHECK_DB:-build/cce_slice/placed.odb}
cases=tests/cases/check_floorplan
passed=0
failed=0

run_case() {
    name=$1
    expected=$2
    shift 2
    output=$(env LEVEL=cce_slice CHECK_DB="$database" "$@" openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl 2>&1)
    status=$?
    if [ $status -ne 0 ] && printf '%s\n' "$output" | grep -q "^MISS $expected"; then
        echo "case $name: the check missed '$expected' as it should"
        passed=$((passed + 1))
    else
        echo "case $name: expected a miss on '$expected', got exit $status"
        printf '%s\n' "$output" | grep -E "^(MISS|ok|check_floorplan)" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

if [ ! -f "$database" ]; then
    echo "no placed slice at $database: run make place-cce_slice first"
    echo "0 passed, 1 failed"
    exit 1
fi

# CLEAN DATABASE
output=$(env LEVEL=cce_slice CHECK_DB="$database" openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl 2>&1)
if [ $? -eq 0 ]; then
    echo "case clean: the placed slice passes"
    passed=$((passed + 1))
else
    echo "case clean: the placed slice itself fails, so the cases below prove nothing"
    printf '%s\n' "$output" | grep -E "^(MISS|check_floorplan)" | sed 's/^/    /'
    failed=$((failed + 1))
fi

# DAMAGED DATABASES
run_case ram_turned_outward "orientation" CHECK_EDIT=$cases/ram_turned_outward.tcl
run_case link_pin_south "pin sides" CHECK_EDIT=$cases/link_pin_south.tcl
run_case chain_cut "scan" CHECK_EDIT=$cases/chain_cut.tcl
run_case keepout_removed "keep-outs" CHECK_EDIT=$cases/keepout_removed.tcl
run_case supply_cut "supplies" CHECK_EDIT=$cases/supply_cut.tcl

# DAMAGED SETTINGS
run_case slice_routes_m7 "routing layers" CHECK_SETTINGS=$cases/slice_routes_m7.tcl
run_case slice_five_chains "scan" CHECK_SETTINGS=$cases/slice_five_chains.tcl

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
