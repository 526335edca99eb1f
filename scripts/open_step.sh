#!/bin/sh
# Usage: scripts/open_step.sh CHECK LOG [PENDING]
# Used by make signoff on an own check that has failed. Prints the row of the pending list (signoff/pending
# unless PENDING is given) that covers the failure and exits 0 when the check's output LOG gives every verdict
# that the check must give and each of its misses is of the kind that row names; otherwise exits 1. Only these
# checks can be covered:
#   flat-timing   row flat_timing: func mode only, so both shift verdicts must read PASS
#   clock-table   row port_register_spread: both corners' verdicts given, every MISS line a port-register spread
#   budgets       row port_budgets: both corners' verdicts given, and each partition's SDC follows the table
#   figures       row hold_buffers: the verdict given, every MISS line a level's hold-buffer share
#   check-liberty row liberty_views: all nine verdicts given, every failure on the tables at 96 ps alone
check=$1; log=$2; pending=${3:-signoff/pending}
[ -r "$log" ] && [ -r "$pending" ] || { echo "open step: cannot read $log or $pending"; exit 1; }
grep -q "no verdict" "$log" && exit 1
case $check in
flat-timing)
	row=flat_timing
	grep -q "^flat timing shift SS: PASS" "$log" && grep -q "^flat timing shift FF: PASS" "$log" || exit 1;;
clock-table)
	row=port_register_spread
	grep -q "^clock table SS:" "$log" && grep -q "^clock table FF:" "$log" || exit 1
	grep "^MISS" "$log" | grep -qv "^MISS port registers " && exit 1;;
budgets)
	row=port_budgets
	grep -q "^budget sdc: PASS" "$log" && grep -q "^port budgets SS:" "$log" && grep -q "^port budgets FF:" "$log" || exit 1;;
figures)
	row=hold_buffers
	grep -q "^figures: " "$log" || exit 1
	grep "^MISS" "$log" | grep -qv "^MISS hold buffers " && exit 1;;
check-liberty)
	row=liberty_views
	[ "$(grep -Ec "^liberty check [a-z_]+_(SS|TT|FF): [A-Z]" "$log")" = 9 ] || exit 1
	grep "^liberty check .*: FAIL" "$log" | \
		grep -Eqv ": FAIL, (setup|hold)_at_96(, hold_at_96)? over 1% or 0.5 ps or without arcs, 0 arcs missing$" && exit 1
	grep -q "CANNOT RUN" "$log" && exit 1;;
*)
	exit 1;;
esac
grep -q "^$row " "$pending" || exit 1
echo "$row"
