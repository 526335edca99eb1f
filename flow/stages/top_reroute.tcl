# LEGALIZATION
# Cells that the repair left alone are locked while the new and resized cells are legalized. The strips and
# channels leave few free sites beside the pins, so a new cell may move as far as in the repair stage.
proc legalize_changed {cells_before} {
    set block [ord::get_db_block]
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            lappend moved $inst
            continue
        }
        lassign [dict get $cells_before $name] master location status
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
            lappend moved $inst
        } elseif {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement -max_displacement {2000 400}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "LOCKED" &&
            [lindex [dict get $cells_before $name] 2] eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    global_connect
    return $moved
}

# REROUTE
# Every signal wire is removed and the top is routed again in detail on the updated guides, as the
# partitions' repair after routing does, because this router does not keep the wires of untouched nets.
proc reroute_signals {label} {
    global build_dir
    set block [ord::get_db_block]
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_$label.rpt
    set rewired 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
    detailed_route -output_drc $build_dir/reports/${label}_drc.rpt -output_maze $build_dir/${label}_maze.log \
        -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    return $rewired
}
