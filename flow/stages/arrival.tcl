# CLOCK SINKS
# The tree's sinks are the flip-flops' and latches' clock pins and the SRAMs' clock pins. Clock gates are
# branches of the tree, not sinks.
proc clock_sinks {} {
    global ram_cell
    set flops {}
    set rams {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {$name eq $ram_cell} {
            foreach pin {wclk rclk} { lappend rams [get_pins "[get_name [sta::find_instance [$inst getName]]]/$pin"] }
        } elseif {[$master isSequential] && ![string match ICG* $name]} {
            lappend flops [get_pins "[get_name [sta::find_instance [$inst getName]]]/CLK"]
        }
    }
    return [list $flops $rams]
}

# ARRIVALS
# The rising edge's arrival at a pin in one corner, midway between its early and late values, in ps.
proc rise_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop" [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} { return "" }
    return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Insertion from the clock port to each sink: the port's own arrival carries the driving cell and is taken off.
proc sink_insertions {pins corner} {
    set port [rise_arrival [sta::get_port_pin_error port [get_ports clk]] $corner]
    set found {}
    foreach pin $pins {
        set time [rise_arrival $pin $corner]
        if {$time ne ""} { dict set found [get_full_name $pin] [expr {$time - $port}] }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# INSERTION REPORT
# Minimum, mean and maximum insertion over the flip-flops at each corner, and each SRAM clock pin against the
# flip-flops' mean.
proc report_insertion {path corners} {
    sta::worst_slack_cmd max
    lassign [clock_sinks] flops rams
    set channel [open $path w]
    set summary {}
    foreach corner $corners {
        set flop_times [dict values [sink_insertions $flops $corner]]
        set ram_times [sink_insertions $rams $corner]
        set low [tcl::mathfunc::min {*}$flop_times]
        set high [tcl::mathfunc::max {*}$flop_times]
        set average [mean $flop_times]
        set all [concat $flop_times [dict values $ram_times]]
        set line [format "%s: %d flops, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps; with SRAMs max %.1f skew %.1f ps" \
            $corner [llength $flop_times] $low $average $high [expr {$high - $low}] \
            [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
        puts $channel $line
        lappend summary $line
        dict for {pin time} $ram_times {
            set line [format "%s: %-28s %.1f ps, %+.1f ps against the flops' mean" $corner $pin $time [expr {$time - $average}]]
            puts $channel $line
            lappend summary $line
        }
    }
    close $channel
    foreach line $summary { puts "clock: $line" }
}
