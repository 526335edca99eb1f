#!/bin/sh
# Usage: scripts/signoff_step.sh BUILD NAME COMMAND [ARGUMENTS...]
# One step of make signoff. Runs COMMAND with its output in BUILD/signoff_logs/NAME.log (and on the terminal),
# and writes its start and end to BUILD/signoff_steps.txt. A step that fails is OPEN when scripts/open_step.sh
# finds that a row of signoff/pending covers each of its misses: the step then writes BUILD/signoff_logs/NAME.open
# with that row and exits 0. Any other failure writes BUILD/signoff_logs/NAME.failed and exits 1.
build=$1; name=$2; shift 2
[ -n "$build" ] && [ -n "$name" ] && [ $# -gt 0 ] || { echo "usage: scripts/signoff_step.sh BUILD NAME COMMAND..."; exit 1; }
steps=$build/signoff_steps.txt; logs=$build/signoff_logs; file=$(echo "$name" | tr ' ' '_')
mkdir -p "$logs"; log=$logs/$file.log
rm -f "$logs/$file.open" "$logs/$file.failed" "$log.rc"
echo "$(date -u +%FT%TZ) start $name" >> "$steps"
{ "$@" 2>&1; echo $? > "$log.rc"; } | tee "$log"
if [ "$(cat "$log.rc" 2>/dev/null)" = 0 ]; then
	echo "$(date -u +%FT%TZ) end $name" >> "$steps"
elif row=$(scripts/open_step.sh "$name" "$log"); then
	echo "$name($row)" > "$logs/$file.open"
	echo "$(date -u +%FT%TZ) OPEN $name, its misses are the pending row $row" >> "$steps"
else
	touch "$logs/$file.failed"
	echo "$(date -u +%FT%TZ) FAILED $name" | tee -a "$steps" >&2
	exit 1
fi
