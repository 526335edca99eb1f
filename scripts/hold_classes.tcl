source scripts/flat_design.tcl

set role $::env(FLAT_CORNER)
set corner [dict get $corner_tags $role]
# The cells whose names match are then kept if is_hold_buffer takes them: hold<n> and eco_hold_<n>.
set hold_pattern [expr {[info exists ::env(HOLD_CELLS)] ? $::env(HOLD_CELLS) : "*hold*"}]

set lines {}
proc say {text} {
    lappend ::lines $text
    puts $text
}

proc ps {seconds} {
    return [expr {1e12 * $seconds}]
}

# A partition port's group is its first name word, or its first two for the link ports.
proc port_group {name} {
    set words [split [regsub {\[[0-9]+\]$} $name ""] _]
    if {[lindex $words 0] eq "lnk"} { return [join [lrange $words 0 1] _] }
    return [lindex $words 0]
}

proc stem {name} {
    return [regsub -all {\[[0-9]+\]} $name ""]
}

# PATHS
# The facts of one hold path, from its endpoint back to the clock pin that launched it, or to its input port.
proc path_facts {path endpoint} {
    set data {}
    set launch ""
    foreach pin [$path pins] {
        if {[sta::is_clock $pin]} { set launch $pin; break }
        lappend data $pin
    }
    set start [lindex $data end]
    regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> launch_clock
    set capture [capture_pin $endpoint]
    return [dict create data $data start $start launch $launch launch_clock $launch_clock \
        capture $capture capture_clock [lindex [capture_clock $endpoint $capture] 0] slack [ps [$path slack]]]
}

# The clock pin whose hold check the endpoint takes, or none for an output port.
proc capture_pin {endpoint} {
    if {[$endpoint is_top_level_port]} { return "" }
    set edges [[lindex [$endpoint vertices] 0] in_edge_iterator]
    set found ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "hold"} { set found [$edge from_pin] }
    }
    $edges finish
    return $found
}

proc capture_clock {endpoint capture} {
    if {$capture ne ""} { return [dict keys [from_root $capture]] }
    set ends [find_timing_paths -to $endpoint -path_delay min]
    if {![llength $ends]} { return "" }
    return [sta::get_name [get_property [lindex $ends 0] endpoint_clock]]
}

# The middle of the early and late arrival of a clock at a pin, or at the port reference register for a port.
proc clock_middle {pin clock} {
    global references
    if {$pin eq ""} { set pin [dict get $references $clock] }
    set times [from_root $pin]
    if {![dict exists $times $clock]} { error "no $clock arrival at [get_full_name $pin]" }
    return [lindex [dict get $times $clock] 2]
}

# The partition port that a path crosses, from the net inside the partition at the first pin inside it.
proc crossed_port {data partition direction} {
    set pins [expr {$direction eq "input" ? [lreverse $data] : $data}]
    foreach pin $pins {
        if {[group_of [get_full_name $pin]] ne $partition} continue
        set net [get_full_name [$pin net]]
        set name [string range $net [string length $partition/] end]
        if {[get_pins -quiet $partition/$name] ne ""} { return $name }
        return ""
    }
    return ""
}

set top_classes {"NoC inputs" "link inputs" "partition outputs to the top's registers" "the top to partition inputs"
    "scan data inputs" "control crossings (clk_core to clk_ctrl)" "scan shifts, register to register" other}

proc top_class {facts} {
    set start [dict get $facts start]
    set start_name [get_full_name $start]
    set end_group [dict get $facts end_group]
    if {[dict get $facts launch_clock] ne [dict get $facts capture_clock]} {
        return "control crossings ([dict get $facts launch_clock] to [dict get $facts capture_clock])"
    }
    if {[$start is_top_level_port]} {
        if {[string match noc_* $start_name]} { return "NoC inputs" }
        if {[string match lnk* $start_name]} { return "link inputs" }
        if {[string match scan_in* $start_name]} { return "scan data inputs" }
        return "other"
    }
    if {[string match */SI [dict get $facts endpoint]]} { return "scan shifts, register to register" }
    set start_group [group_of $start_name]
    if {$start_group ne "top" && $end_group eq "top"} { return "partition outputs to the top's registers" }
    if {$start_group eq "top" && $end_group ni {top port}} { return "the top to partition inputs" }
    return "other"
}

# The kind of start and end of a path for the breakdown of the top's other class.
proc ends_kind {facts} {
    set start [dict get $facts start]
    set from [expr {[$start is_top_level_port] ? "port [port_group [get_full_name $start]]" : [group_of [get_full_name $start]]}]
    return "$from to [dict get $facts end_group]"
}

# RUN
if {[catch {
    set lacking [load_flat_design func $role]
    if {[llength $lacking]} { error "loaded drivers lack parasitics ([count_by_level $lacking]), first [lrange $lacking 0 2]" }
    sta::worst_slack_cmd min
    sta::find_requireds
    find_clock_root

    # PORT REFERENCES
    # The registers that the functional SDC took as the reference of every port budget, one a clock.
    set references {}
    foreach key [array names ::clock_arrival::chosen] {
        lassign [split $key ,] clock label
        dict set references $clock $::clock_arrival::chosen($key)
    }
    if {![dict exists $references clk_core]} { error "the functional SDC named no reference register for clk_core" }

    # STANDARD-CELL AREA
    # Every leaf cell but the SRAMs and the spacer cells (fillers and decaps) counts, taps included, as in
    # make figures. Each slice is one copy of the slice's layout.
    set masters [lef_cells]
    set partition_names [dict keys $partition_instances]
    set level_area {}
    set block_area 0.0
    foreach cell [get_cells -hierarchical *] {
        set master [get_property $cell ref_name]
        if {$master in $partition_names} continue
        if {![dict exists $masters $master]} { error "no LEF size for $master ([get_full_name $cell])" }
        lassign [dict get $masters $master] area class
        if {$class eq "BLOCK" || $class eq "CORE SPACER"} continue
        set group [group_of [get_full_name $cell]]
        if {![dict exists $level_area $group]} { dict set level_area $group 0.0 }
        dict set level_area $group [expr {[dict get $level_area $group] + $area}]
        set block_area [expr {$block_area + $area}]
    }

    # HOLD BUFFERS
    set buffers {}
    foreach cell [get_cells -hierarchical -filter "name =~ $hold_pattern"] {
        if {[is_hold_buffer [get_full_name $cell]]} { lappend buffers $cell }
    }
    if {![llength $buffers]} { error "no hold buffers match $hold_pattern" }

    # Each buffer takes the class of the worst hold path through it. That path is the worst path of the
    # endpoint in its fanout whose worst path passes the buffer; where none does, the buffer's own worst path
    # back to its start stands with the endpoint of least slack.
    set endpoint_facts {}
    set classified {}
    set approximate 0
    set untimed {}
    foreach cell $buffers {
        set name [get_full_name $cell]
        set level [group_of $name]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set output_name [get_full_name $output]
        set chosen ""
        set least ""
        set endpoints [get_fanout -from $output -endpoints_only -flat]
        set scan_only [expr {[llength $endpoints] > 0}]
        foreach endpoint $endpoints {
            if {![string match */SI [get_full_name $endpoint]]} { set scan_only 0 }
            set endpoint_name [get_full_name $endpoint]
            if {![dict exists $endpoint_facts $endpoint_name]} {
                set path [sta::vertex_worst_slack_path [lindex [$endpoint vertices] 0] min]
                if {$path eq "NULL" || $path eq ""} { dict set endpoint_facts $endpoint_name {}; continue }
                set facts [path_facts $path $endpoint]
                dict set facts endpoint $endpoint_name
                dict set facts endpoint_pin $endpoint
                dict set facts end_group [expr {[$endpoint is_top_level_port] ? "port" : [group_of $endpoint_name]}]
                dict set facts names [lmap pin [dict get $facts data] {get_full_name $pin}]
                dict set endpoint_facts $endpoint_name $facts
            }
            set facts [dict get $endpoint_facts $endpoint_name]
            if {![dict size $facts]} continue
            if {$least eq "" || [dict get $facts slack] < [dict get $least slack]} { set least $facts }
            if {$output_name in [dict get $facts names]} {
                if {$chosen eq "" || [dict get $facts slack] < [dict get $chosen slack]} { set chosen $facts }
            }
        }
        if {$chosen eq ""} {
            set path [sta::vertex_worst_slack_path [lindex [$output vertices] 0] min]
            if {$least eq "" || $path eq "NULL" || $path eq ""} { lappend untimed $name; continue }
            set chosen [dict merge $least [path_facts $path [dict get $least endpoint_pin]]]
            dict set chosen slack [ps [$path slack]]
            incr approximate
        }

        if {$level eq "top"} {
            set class [top_class $chosen]
        } else {
            set start_group [group_of [get_full_name [dict get $chosen start]]]
            if {$start_group ne $level} {
                set port [crossed_port [dict get $chosen data] $level input]
                set class "input [expr {$port eq "" ? "(port not found)" : [port_group $port]}]"
            } elseif {[dict get $chosen end_group] ne $level} {
                set port [crossed_port [dict get $chosen data] $level output]
                set class "output [expr {$port eq "" ? "(port not found)" : [port_group $port]}]"
            } elseif {[string match */SI [dict get $chosen endpoint]]} {
                set class "internal scan shifts"
            } else {
                set class internal
            }
        }
        lappend classified [list $name $level $class [lindex [dict get $masters [get_property $cell ref_name]] 0] $chosen $scan_only]
    }

    # TABLES
    say "hold buffers by path class, func mode, corner $corner, flat across both levels"
    say "hold buffers: cells named hold<n> that repair_timing -hold inserted and eco_hold_<n> that the ECO put at single endpoints, [llength $buffers] in all"
    say "each buffer takes the class of the worst hold path through it; times in ps, clock arrivals from the clk pin"
    say "scan shifts end at a scan flip-flop's SI pin, whose hold check the functional mode keeps;"
    say "SI alone counts the buffers whose fanout reaches SI pins and nothing else (a slice's figures are one copy's)"
    foreach clock [dict keys $references] {
        say [format "port reference %s: %s at %.1f ps" $clock [get_full_name [dict get $references $clock]] \
            [clock_middle [dict get $references $clock] $clock]]
    }
    say ""

    # SHARES
    set levels [list cce_slice [dict get $partition_instances cce_slice] cce_seq [dict get $partition_instances cce_seq] volery_cce top]
    say [format "%-12s %7s %12s %12s %7s %8s %9s" level copies "cell um2" "hold um2" "hold %" buffers "SI alone"]
    set hold_total 0.0
    set count_total 0
    set scan_total 0
    foreach {level groups} $levels {
        set cell_area 0.0
        set hold_area 0.0
        set count 0
        set scan_count 0
        foreach row $classified {
            if {[lindex $row 1] ni $groups} continue
            set hold_area [expr {$hold_area + [lindex $row 3]}]
            incr count
            incr scan_count [lindex $row 5]
        }
        foreach group $groups { set cell_area [expr {$cell_area + [dict get $level_area $group]}] }
        set copies [llength $groups]
        set hold_total [expr {$hold_total + $hold_area}]
        incr count_total $count
        incr scan_total $scan_count
        say [format "%-12s %7d %12.1f %12.1f %7.2f %8d %9d" $level $copies [expr {$cell_area / $copies}] \
            [expr {$hold_area / $copies}] [expr {100.0 * $hold_area / $cell_area}] [expr {$count / $copies}] \
            [expr {$scan_count / $copies}]]
        dict set shares $level [list $cell_area $hold_area]
    }
    say [format "%-12s %7s %12.1f %12.1f %7.2f %8d %9d" "in all" "" $block_area $hold_total [expr {100.0 * $hold_total / $block_area}] \
        $count_total $scan_total]
    say ""

    # CLASSES
    # Arrivals are counted once a capture register, over the distinct endpoints of a class.
    foreach {level groups} $levels {
        set by_class {}
        foreach row $classified {
            lassign $row name group class area facts scan_only
            if {$group ni $groups} continue
            dict lappend by_class $class [list $area $facts]
        }
        set level_cells [lindex [dict get $shares $level] 0]
        set copies [llength $groups]
        say "$level[expr {$copies > 1 ? ", $copies copies together" : ""}]"
        say [format "  %-44s %7s %9s %7s %6s %8s %8s %22s %22s" class buffers "area um2" "% cells" paths "worst" "median" \
            "capture - launch" "capture - reference"]
        set rows {}
        dict for {class entries} $by_class {
            set area [tcl::mathop::+ 0.0 {*}[lmap entry $entries {lindex $entry 0}]]
            set seen {}
            set launch_gap {}
            set reference_gap {}
            set slacks {}
            foreach entry $entries {
                set facts [lindex $entry 1]
                set endpoint [dict get $facts endpoint]
                if {[dict exists $seen $endpoint]} continue
                dict set seen $endpoint 1
                set capture_clock [dict get $facts capture_clock]
                set capture [clock_middle [dict get $facts capture] $capture_clock]
                lappend launch_gap [expr {$capture - [clock_middle [dict get $facts launch] [dict get $facts launch_clock]]}]
                lappend reference_gap [expr {$capture - [clock_middle "" $capture_clock]}]
                lappend slacks [dict get $facts slack]
            }
            set slacks [lsort -real $slacks]
            lappend rows [list $class [llength $entries] $area [expr {100.0 * $area / $level_cells}] [llength $slacks] \
                [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] \
                [format "%+.1f (%+.1f..%+.1f)" [mean $launch_gap] [tcl::mathfunc::min {*}$launch_gap] [tcl::mathfunc::max {*}$launch_gap]] \
                [format "%+.1f (%+.1f..%+.1f)" [mean $reference_gap] [tcl::mathfunc::min {*}$reference_gap] [tcl::mathfunc::max {*}$reference_gap]]]
        }
        foreach row [lsort -index 2 -real -decreasing $rows] {
            say [format "  %-44s %7d %9.1f %7.2f %6d %8.1f %8.1f %22s %22s" {*}$row]
        }

        # Scan shifts whose two registers hang under different clock gates see the skew between gates.
        dict for {class entries} $by_class {
            if {![string match *scan*shifts* $class]} continue
            set seen {}
            set gaps {different {} same {}}
            foreach entry $entries {
                set facts [lindex $entry 1]
                set endpoint [dict get $facts endpoint]
                if {[dict exists $seen $endpoint] || [dict get $facts launch] eq ""} continue
                dict set seen $endpoint 1
                set kind [expr {[leaf_gate [dict get $facts launch]] eq [leaf_gate [dict get $facts capture]] ? "same" : "different"}]
                dict lappend gaps $kind [expr {[clock_middle [dict get $facts capture] [dict get $facts capture_clock]] - \
                    [clock_middle [dict get $facts launch] [dict get $facts launch_clock]]}]
            }
            foreach {kind words} {different "under different clock gates" same "under one clock gate or none"} {
                set values [dict get $gaps $kind]
                if {![llength $values]} { say "  $class: no path with its registers $words"; continue }
                say [format "  %s: %d paths with their registers %s, capture - launch %+.1f (%+.1f..%+.1f)" \
                    $class [llength $values] $words [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
            }
        }
        if {$level eq "volery_cce"} {
            foreach class $top_classes {
                if {![dict exists $by_class $class]} { say [format "  %-44s %7d" $class 0] }
            }
        }

        # Where the top's partition outputs and other paths go, by capture register or by start and end.
        if {$level eq "volery_cce"} {
            foreach {class key} {"NoC inputs" capture "partition outputs to the top's registers" capture
                    "scan shifts, register to register" registers other ends other registers} {
                if {![dict exists $by_class $class]} continue
                set counts {}
                foreach entry [dict get $by_class $class] {
                    set facts [lindex $entry 1]
                    if {$key eq "capture"} {
                        set label [stem [get_full_name [get_cells -of_objects [dict get $facts capture]]]]
                    } elseif {$key eq "ends"} {
                        set label [ends_kind $facts]
                    } else {
                        set label "[stem [get_full_name [dict get $facts start]]] -> [stem [dict get $facts endpoint]]"
                    }
                    dict incr counts $label
                }
                say "  $class, buffers by [dict get {capture "capture register" ends "start and end" registers "start and end pin, most first"} $key]:"
                foreach {label count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 15] {
                    say [format "    %6d  %s" $count $label]
                }
            }
        }
        say ""
    }
    if {$approximate} { say "$approximate buffers lie on no endpoint's worst hold path and were classed by their own worst path" }
    if {[llength $untimed]} { say "[llength $untimed] buffers lie on no timed hold path, first [lrange $untimed 0 4]" }
} message]} {
    say "hold classes $corner: cannot run: $message"
    set verdict "CANNOT RUN"
} else {
    say "hold classes $corner: written, [llength $classified] buffers in classes"
    set verdict written
}

file mkdir $out_dir
set channel [open $out_dir/hold_classes_$corner.txt w]
puts $channel [join $lines \n]
close $channel
exit [expr {$verdict eq "written" ? 0 : 1}]
