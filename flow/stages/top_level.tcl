# ROUTED PARTITION VIEWS
# The top is placed on the partitions' placement views and built from the clock tree on over their routed views,
# whose Liberty keeps each partition's measured insertion.
proc read_partition_liberty {roles} {
    global build_root partition_instances corner_tags
    foreach partition [dict keys $partition_instances] {
        foreach role $roles {
            set where [expr {[llength $roles] > 1 ? [list -corner $role] : {}}]
            read_liberty {*}$where $build_root/$partition/views/${partition}_[dict get $corner_tags $role].lib
        }
    }
}

# CLOCK SINKS
# A partition has a clock pin but is no sink of the top's tree, so only the top's own flip-flops and latches
# are counted. The top has no SRAM.
proc clock_sinks {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
        lappend flops [get_pins "[get_name [sta::find_instance [$inst getName]]]/CLK"]
    }
    return [list $flops {}]
}

# LATE INPUTS
# Hold repair keeps off the net of an input port with little setup slack left, so that a hold buffer goes in
# front of the loads that need it and not in front of every load. A net that reaches a register directly is
# left to the repair, since its register may need the buffer there. On the fifth layout a 138 ps hold buffer at
# cpl_ready, there for cpl_taken_reg, cost the completion port register 131 ps of setup at SS.
proc late_input_nets {slack_floor} {
    set nets {}
    foreach port [get_ports [all_inputs -no_clocks]] {
        set slack [get_property [sta::get_port_pin_error port $port] slack_max]
        if {![string is double -strict $slack] || $slack >= $slack_floor} continue
        set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
        if {$net eq "NULL"} continue
        set registers 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isSequential]} { incr registers }
        }
        if {$registers == 0} { lappend nets [get_nets [$net getName]] }
    }
    return $nets
}

# SCAN SHIFT PATHS
# The scan data pins that a register or a lockup latch drives, the ends of the shift paths from register to
# register. A chain's first pin, which its scan input drives, is not among them.
proc shift_data_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} continue
        lappend pins [get_pins "[get_name [sta::find_instance [$inst getName]]]/SI"]
    }
    return $pins
}

# SCAN ENABLE
# scan_en is timed in shift alone, where its input counts from the mean clock arrival with no delay, as the
# functional constraints count it. Its case analysis is lifted wherever hold is repaired or trimmed, so that its
# hold is kept too, and its setup, which shift times against 5 ns, is set aside meanwhile.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

proc hold_scan_enable {} {
    unset_path_exceptions -setup -from [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_en]
}

# HOLD REPAIR
# Hold repair keeps off the nets of late inputs (late_input_nets). With shifts_later, it also leaves the shift
# paths from register to register to a later stage: their slack is set by the skew between neighbouring
# branches of the tree, which the balance stage sets again on global routes. Of the 1,857 shift paths that
# held a hold buffer on the top's sixth layout, 1,357 took it in the repair stage, and 689 would have kept
# 5 ps of hold without it on the final wires.
proc repair_top_hold {shifts_later args} {
    set late_nets [late_input_nets 100]
    puts "hold repair keeps off [llength $late_nets] nets of late inputs: [join [lmap net $late_nets {get_full_name $net}]]"
    if {[llength $late_nets]} { set_dont_touch $late_nets }
    set shift_pins {}
    if {$shifts_later} {
        set shift_pins [shift_data_pins]
        puts "hold repair leaves [llength $shift_pins] shift paths to a later stage"
        if {[llength $shift_pins]} { set_false_path -hold -to $shift_pins }
    }
    repair_timing -hold {*}$args
    if {[llength $shift_pins]} { unset_path_exceptions -hold -to $shift_pins }
    if {[llength $late_nets]} { unset_dont_touch $late_nets }
}
