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
            if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} { incr registers }
        }
        if {$registers == 0} { lappend nets [get_nets [$net getName]] }
    }
    return $nets
}
