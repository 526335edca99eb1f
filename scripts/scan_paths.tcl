# SCAN-INPUT PATHS
# What the functional mode's false setup paths from the scan inputs carry on the routed layouts, linked flat:
# the cells in the scan inputs' fanout up to the scan flip-flops, by the kind that the flow's name gives them,
# and the setup slack that those paths would have without the false path. Every stage of the flow reads the
# false path, so setup repair must leave no cell there (rebuffer, split or clone in its name); the check fails
# on one. Hold repair stays, since the paths keep their hold checks.
source scripts/flat_design.tcl

set role $::env(FLAT_CORNER)
set corner [dict get $corner_tags $role]
# The name words of setup repair's cells. A case may name others, so that the check meets such cells.
set setup_repair_kinds [expr {[info exists ::env(SETUP_REPAIR_KINDS)] ? $::env(SETUP_REPAIR_KINDS) : {rebuffer split clone}}]

set lines {}
proc say {text} {
    lappend ::lines $text
    puts $text
}

# The kind of a cell that the flow added is its name's last word without the number; a cell from synthesis
# is "synthesis".
proc cell_kind {name} {
    set leaf [lindex [split $name /] end]
    if {[regexp {^_[0-9]+_$} $leaf]} { return synthesis }
    regsub {_?[0-9]+$} $leaf "" stem
    return [expr {$stem eq "" ? "synthesis" : $stem}]
}

# The leaf cells that the ports reach along the timing graph, wires and cell arcs, up to the scan flip-flops,
# which are left out.
proc fanout_cells {ports} {
    set front {}
    foreach port $ports { lappend front {*}[[sta::get_port_pin_error port $port] vertices] }
    set seen {}
    set cells {}
    while {[llength $front]} {
        set next {}
        foreach vertex $front {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set to [[$edges next] to]
                set pin [$to pin]
                set key [get_full_name $pin]
                if {[dict exists $seen $key]} continue
                dict set seen $key 1
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq "" || [string match SDF* [get_property $cell ref_name]]} continue
                dict set cells [get_full_name $cell] $cell
                lappend next $to
            }
            $edges finish
        }
        set front $next
    }
    return [dict values $cells]
}

if {[catch {
    set lacking [load_flat_design func $role]
    if {[llength $lacking]} { error "loaded drivers lack parasitics ([count_by_level $lacking])" }
    set ports [get_ports -quiet scan_in*]
    if {![llength $ports]} { error "no scan input port" }

    # CELLS
    set kinds {}
    set repair {}
    set count 0
    foreach cell [fanout_cells $ports] {
        set ref [get_property $cell ref_name]
        set name [get_full_name $cell]
        set kind [cell_kind $name]
        dict incr kinds "$kind ([regsub {_ASAP7_75t_\w+$} $ref {}])"
        incr count
        if {$kind in $setup_repair_kinds} { lappend repair $name }
    }
    say "scan-input paths, corner $corner: [llength $ports] scan inputs, $count cells before the scan flip-flops"
    foreach {kind number} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
        say [format "    %6d  %s" $number $kind]
    }

    # SETUP WITHOUT THE FALSE PATH
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
    say "setup paths from the scan inputs with the false path: [llength $paths]"
    unset_path_exceptions -setup -from $ports
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -sort_by_slack]
    if {![llength $paths]} { error "no setup path from the scan inputs without the false path" }
    set negative 0
    foreach path_end $paths {
        if {[$path_end slack] < 0} { incr negative }
    }
    set worst [lindex $paths 0]
    say [format "setup without the false path: %d endpoints, worst %.1f ps at %s, %d below zero" [llength $paths] \
        [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]] $negative]
} message]} {
    say "scan paths $corner: cannot run: $message"
    set verdict "CANNOT RUN"
} elseif {[llength $repair]} {
    say "scan paths $corner: FAIL, [llength $repair] setup repair cells on false paths, first [lrange $repair 0 4]"
    set verdict FAIL
} else {
    say "scan paths $corner: PASS, no setup repair cell on the false paths"
    set verdict PASS
}

file mkdir $out_dir
set channel [open $out_dir/scan_paths_$corner.txt w]
puts $channel [join $lines \n]
close $channel
exit [expr {$verdict eq "PASS" ? 0 : 1}]
