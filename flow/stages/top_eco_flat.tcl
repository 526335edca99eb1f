source scripts/flat_design.tcl
source flow/stages/top_reroute.tcl

# FLAT HOLD ON THE REROUTED TOP, ONE CORNER AND MODE A SESSION
# The top is timed on its partitions' views, as sign-off times it, but flat timing reads the partitions' own
# netlists and parasitics, and its constraints pick the register nearest the mean clock arrival among the
# partitions' flip-flops too, as the reference of the port budgets. On the first build of the eleventh layout
# no endpoint read under +6.97 ps of hold at SS in shift on the views, while flat timing read -4.6 ps at
# ob_data_reg[3]/SE. Each of the top's endpoints under the floor here is listed for the mend as well. An
# endpoint inside a partition cannot be mended at the top and is only counted.
set mode $::env(ECO_MODE)
set role $::env(ECO_ROLE)
set pin_file $build_dir/reports/eco.late_hold_pins.txt
set lacking [load_flat_design $mode $role]
if {[llength $lacking]} { error "eco flat hold: loaded drivers lack parasitics, first [lrange $lacking 0 2]" }

set prefixes [lmap instance [concat {*}[dict values $partition_instances]] { string cat $instance / }]
set pins {}
set inside 0
foreach endpoint [late_hold_endpoints $eco_hold_floor] {
    lassign $endpoint name slack
    set in_partition 0
    foreach prefix $prefixes {
        if {[string match $prefix* $name]} { set in_partition 1 }
    }
    if {$in_partition} {
        incr inside
        puts [format "eco flat hold %s %s: %s at %.2f ps lies inside a partition" $role $mode $name $slack]
        continue
    }
    lappend pins $endpoint
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco flat hold %s %s: worst hold %.2f ps, %d top endpoints under %.1f ps, %d inside partitions" \
    $role $mode $worst [llength $pins] $eco_hold_floor $inside]
append_late_hold_pins $pin_file flat_$role $mode $pins
