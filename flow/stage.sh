#!/bin/sh
set -eu

level=$1
stage=$2
inputs=$3
outputs=$4
settings=$5
command=$6

build_root=${BUILD_ROOT:-build}
dir=$build_root/$level
stamp=$dir/$stage.stamp
log=$dir/$stage.log
mkdir -p "$dir"

# One run of a stage at a time: a second caller waits, then finds the stage up to date.
exec 9> "$dir/$stage.lock"
flock 9

# DIGEST
# The stamp holds a hash of every input's content, the settings and the command, so a stage is redone when
# one of them changes and never because of a file's date alone.
digest() {
    for file in $(printf '%s\n' $inputs | sort -u); do
        if [ ! -f "$file" ]; then
            echo "$level $stage: input $file is missing" >&2
            return 1
        fi
        printf '%s %s\n' "$(sha256sum < "$file" | cut -c1-64)" "$file"
    done
    printf 'settings %s\n' "$settings"
    printf 'command %s\n' "$command"
}

listing=$(digest)
current=$(printf '%s\n' "$listing" | sha256sum | cut -c1-64)

missing=0
for file in $outputs; do
    [ -f "$file" ] || missing=1
done
if [ $missing -eq 0 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$current" ]; then
    echo "$level $stage: up to date"
    exit 0
fi

# RUN
rm -f "$stamp"
echo "$level $stage: running, log in $log"
start=$(date +%s)
status=0
env LEVEL="$level" BUILD_ROOT="$build_root" TMPDIR=/tmp $settings sh -c "$command" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
echo "stage time: $seconds s" >> "$log"

if [ $status -ne 0 ]; then
    tail -n 30 "$log" >&2
    echo "$level $stage: failed after $seconds s (exit $status)" >&2
    exit $status
fi
for file in $outputs; do
    if [ ! -f "$file" ]; then
        echo "$level $stage: $file was not written" >&2
        exit 1
    fi
done
echo "$current" > "$stamp"
echo "$level $stage: done in $seconds s"
