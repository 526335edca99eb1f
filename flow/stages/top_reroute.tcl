# SNAPSHOT
# The cells before an edit, by name, with their master, location and placement status.
proc snapshot_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $cells
}

# HOLD BUFFER AT AN ENDPOINT
# An endpoint's own hold buffer stands at its pin, an HB cell of the given size (1 to 4). It is paid for by the
# endpoint's setup slack, which must be this many ps or more.
set mend_setup_floor 35
# The ECO's hold checks after its routes list every endpoint under this floor in ps, the most that a reroute
# took from an endpoint on earlier layouts.
set eco_hold_floor 2.0

# The endpoints under the floor in the loaded session, each with its hold slack in ps; output ports, which the
# top cannot buffer, are left out.
proc late_hold_endpoints {floor} {
    set found {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 400 -slack_max [expr {$floor - 0.01}]] {
        set pin [$path_end pin]
        if {[$pin is_top_level_port]} continue
        lappend found [list [get_full_name $pin] [sta::time_sta_ui [$path_end slack]]]
    }
    return $found
}

# Adds the endpoints to the list that the mend reads, a line each: the check's tag, its mode, pin and slack.
proc append_late_hold_pins {path tag mode endpoints} {
    set channel [open $path a]
    foreach endpoint $endpoints { puts $channel "$tag $mode [join $endpoint { }]" }
    close $channel
}
proc insert_hold_buffer {pin name {size 1}} {
    global hold_cells
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [string range [lindex $hold_cells [expr {$size - 1}]] 0 end-1][main_flavour]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $master -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
}

# SLEW AND CAPACITANCE
# The ECO's hold check at SS hands the mend every pin over this slew in ps, 85% of the kit's 320 ps at SS.
set eco_slew_guard 272
# The pins over their Liberty's transition or capacitance limit in the loaded session, each with its slack in
# ps or fF, read from sign-off's own report of them; a report line that is not understood, or a count that differs
# from the engine's, stops the stage.
proc electrical_violators {} {
    set found {}
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -digits 2
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)\s*$} $line -> pin slack]} {
            error "electrical_violators: unread report line: $line"
        }
        lappend found [list $pin $slack]
    }
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {[llength $found] != $count} {
        error "electrical_violators: [llength $found] pins read from the report against $count violations"
    }
    return $found
}

# A driving pin's cell takes the cell of the same function (the same name before its drive) and threshold
# voltage with at least twice its drive, the weakest such (a BUFx3 becomes a BUFx6f), or the strongest where none
# has twice; the platform's unused cells are left out. On the eleventh layout a BUFx3 drove 74 um to wire2379/A,
# 336.7 ps at SS against 320, and repair_design with the ECO's margins left that net as it was in two mends.
proc split_cell_name {cell_name} {
    if {![regexp {^(.+?)x(\d*)(p(\d+))?(f)?_ASAP7_75t_(\w+)$} $cell_name -> base whole - fraction - flavour]} {
        return {}
    }
    if {$whole eq ""} { set whole 0 }
    set drive [expr {$fraction eq "" ? double($whole) : double("$whole.$fraction")}]
    return [list $base $drive $flavour]
}
proc upsize_driver {driver} {
    global dont_use_cells
    set inst [get_cells -of_objects $driver]
    set cell_name [get_name [get_lib_cells -of_objects $inst]]
    set parts [split_cell_name $cell_name]
    if {![llength $parts]} { return "" }
    lassign $parts base drive flavour
    set chosen ""
    set chosen_drive 0
    foreach other [lsort -unique [lmap cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {get_name $cell}]] {
        set unused 0
        foreach pattern $dont_use_cells { if {[string match $pattern $other]} { set unused 1 } }
        lassign [split_cell_name $other] other_base other_drive
        if {$unused || $other_base ne $base || $other_drive <= $drive} continue
        set doubled [expr {$other_drive >= 2 * $drive}]
        set chosen_doubled [expr {$chosen_drive >= 2 * $drive}]
        if {$chosen eq "" || ($doubled && (!$chosen_doubled || $other_drive < $chosen_drive)) ||
            (!$doubled && !$chosen_doubled && $other_drive > $chosen_drive)} {
            set chosen $other
            set chosen_drive $other_drive
        }
    }
    if {$chosen eq ""} { return "" }
    replace_cell [get_full_name $inst] $chosen
    return "driver [get_full_name $inst] from $cell_name to $chosen"
}

# Each net with a listed pin (over the slew guard, or over a limit) is mended once. Its driver is sized up where
# it can be. Where the driver is already the strongest of its kind, the net's resistance is the cause: on the fifth
# build of the eleventh layout a BUFx24 drove 81 scan-enable pins over 5.5 kohm of wire, and 21 of them read up to
# 329.3 ps at SS. The listed pins then take a BUFx6f of the driver's threshold voltage of their own, at their
# centroid. Returns a line for each net.
proc mend_electrical {pin_names name_prefix} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set nets [dict create]
    set block [ord::get_db_block]
    foreach pin_name $pin_names {
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin]} {
            set net_name [get_full_name [get_nets -of_objects $pin]]
        } else {
            # A port of the top.
            set net_name [[[$block findBTerm $pin_name] getNet] getName]
        }
        dict lappend nets $net_name $pin_name
    }
    set lines {}
    set count 0
    dict for {net_name names} $nets {
        set net [get_nets $net_name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            lappend lines "$net_name: no single driving cell, left"
            continue
        }
        set sized [upsize_driver $driver]
        if {$sized ne ""} {
            lappend lines "$net_name: $sized"
            continue
        }
        set loads {}
        foreach name $names {
            if {$name ne [get_full_name $driver] && [llength [get_pins -quiet $name]]} { lappend loads $name }
        }
        if {![llength $loads]} {
            lappend lines "$net_name: no stronger driver, left"
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach name $loads {
            lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        # A partition's output takes the top's main threshold voltage.
        set flavour [lindex [split_cell_name [get_name [get_lib_cells -of_objects [get_cells -of_objects $driver]]]] 2]
        if {$flavour eq ""} { set flavour [main_flavour] }
        set name ${name_prefix}$count
        incr count
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$flavour -load_pins [get_pins $loads] \
            -location [list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        lappend lines "$net_name: driver at its strongest, [llength $loads] pins moved to $name (BUFx6f_ASAP7_75t_$flavour)"
    }
    return $lines
}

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

# ADDED CELLS
# One line for each pass that edits the routed top: the new or resized cells, the area of the new cells and of
# the new hold buffers among them, against the standard-cell area after the pass. The ECO writes the file and
# its hold pass adds its own line.
proc report_added_cells {label cells_before moved path access} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cell_area 0.0
    set added_area 0.0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[dict exists $cells_before [$inst getName]]} continue
        set added_area [expr {$added_area + $area}]
        if {[string match HB* [$master getName]]} { set hold_area [expr {$hold_area + $area}] }
    }
    file mkdir [file dirname $path]
    set channel [open $path $access]
    puts $channel [format "%s: %d new or resized cells, %.1f um2 added, %.1f um2 of hold buffers, %.2f%% of %.1f um2 of standard cells" \
        $label [llength $moved] $added_area $hold_area [expr {100 * $added_area / $cell_area}] $cell_area]
    close $channel
}
