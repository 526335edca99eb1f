# SLACK BY CORNER
proc corner_slack {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc corner_tns {corner side} {
    return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

# WORST PATHS
# One line a path with the cells from its startpoint to its endpoint, which is what the RTL needs to see. The
# path's pins run from the endpoint back through the launching clock, so the startpoint is the last register
# clock pin or input port before the data.
proc path_summary {corner side count {from ""}} {
    set lines {}
    set where [expr {$from eq "" ? {} : [list -from $from -to [all_registers -data_pins]]}]
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count $count -sort_by_slack {*}$where] {
        set pins [lreverse [[$path_end path] pins]]
        set start 0
        for {set i 0} {$i < [llength $pins]} {incr i} {
            set pin [lindex $pins $i]
            if {[get_property $pin is_register_clock] || ([$pin is_top_level_port] && [get_property $pin direction] eq "input")} {
                set start $i
            }
        }
        set cells {}
        foreach pin [lrange $pins $start end] {
            set inst [$pin instance]
            if {$inst ne "NULL" && ![$pin is_top_level_port] && $inst ni $cells} { lappend cells $inst }
        }
        lappend lines [format "%8.1f ps  %3d cells  %s -> %s" [sta::time_sta_ui [$path_end slack]] \
            [expr {max([llength $cells] - 1, 0)}] [get_full_name [lindex $pins $start]] [get_full_name [$path_end pin]]]
    }
    return $lines
}

# STAGE REPORT
proc report_stage {stage} {
    global build_dir level
    set dir $build_dir/reports
    file mkdir $dir
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set summary [open $dir/$stage.summary.txt w]
    puts $summary [format "level %s stage %s" $level $stage]
    puts $summary [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
        $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    puts $summary [format "setup at SS: WNS %.1f ps, TNS %.1f ps" [corner_slack slow max] [corner_tns slow max]]
    puts $summary [format "hold at FF: WNS %.1f ps, TNS %.1f ps" [corner_slack fast min] [corner_tns fast min]]
    puts $summary [format "hold at SS: WNS %.1f ps" [corner_slack slow min]]
    puts $summary "\nworst setup paths at SS:"
    foreach line [path_summary slow max 10] { puts $summary $line }
    puts $summary "\nworst setup paths at SS between registers:"
    foreach line [path_summary slow max 10 [all_registers -clock_pins]] { puts $summary $line }
    puts $summary "\nworst hold paths at FF:"
    foreach line [path_summary fast min 5] { puts $summary $line }
    close $summary
    puts [read [set channel [open $dir/$stage.summary.txt]]]
    close $channel

    report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 > $dir/$stage.setup_ss.rpt
    report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 > $dir/$stage.hold_ff.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$stage.electrical.rpt
}

# PICTURE
proc save_layout_picture {path} {
    file mkdir [file dirname $path]
    save_image -width 300 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Misc/Instances/Names false} -display_option {{Misc/Detailed view} true} $path
}
