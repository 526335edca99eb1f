# Sourced by the run.sh of each flat analysis under tests/cases. The caller sets analysis (the script's name
# under scripts/, without .tcl), verdict (the first words of its verdict lines) and corner (slow or fast),
# then calls run_case for each bad input and finish at the end. Each bad input must make the analysis fail,
# on the fault that it plants.
set -u
out_dir=${FLAT_DIR:-build/flat}/${analysis}_cases
cases=tests/cases/$analysis
passed=0
failed=0

run_case() {
    name=$1
    expected=$2
    shift 2
    output=$(env LEVEL=volery_cce FLAT_DIR="$out_dir/$name" FLAT_CORNER=$corner "$@" \
        timeout 1800 sta -no_init -no_splash -threads ${FLAT_THREADS:-2} -exit scripts/$analysis.tcl 2>&1)
    status=$?
    if [ $status -ne 0 ] && printf '%s\n' "$output" | grep -q "$expected"; then
        echo "case $name: the check failed on '$expected' as it should"
        passed=$((passed + 1))
    else
        echo "case $name: expected a failure on '$expected', got exit $status"
        printf '%s\n' "$output" | grep "^$verdict" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

finish() {
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
}
