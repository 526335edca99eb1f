source scripts/flat_design.tcl

set mode $::env(FLAT_MODE)
set role $::env(FLAT_CORNER)
set corner [dict get $corner_tags $role]
set name "${mode}_$corner"
set path_count 10

set lines {}
set faults {}
proc say {text} {
    lappend ::lines $text
    puts $text
}

# RUN
if {[catch {
    set lacking [load_flat_design $mode $role]
    if {[llength $lacking]} {
        lappend faults "loaded drivers lack parasitics ([count_by_level $lacking]), first [lrange $lacking 0 2]"
    }
    say "flat timing, mode $mode, corner $corner"
    foreach kind {netlist spef} {
        say "$kind: [join [lmap level [concat $partitions volery_cce] {flat_input $kind $level}] {, }]"
    }
    say ""

    # SLACK
    foreach side {max min} check {setup hold} {
        # The figures come first, since a new search frees the paths found before it.
        set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
        set violations [sta::endpoint_violation_count $side]
        set paths [find_timing_paths -path_delay $side -group_path_count $path_count -sort_by_slack]
        if {![llength $paths]} {
            lappend faults "no $check paths"
            continue
        }
        say [format "%s: WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $check $worst $total $violations]
        dict set figures $check [list $worst $total $violations]
        foreach path_end $paths {
            say [format "    %8.1f ps  %s -> %s" [sta::time_sta_ui [$path_end slack]] \
                [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
        }
        report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded \
            -fields {fanout capacitance slew} -digits 1 > $out_dir/$name.$check.rpt
    }

    # SCAN ENABLE
    # scan_en is timed in shift alone, where it must reach every scan flip-flop and clock gate test enable.
    if {$mode eq "shift"} {
        set scan_enable [get_ports scan_en]
        foreach side {max min} check {setup hold} {
            set path_end [lindex [find_timing_paths -from $scan_enable -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1] 0]
            if {$path_end eq ""} {
                say "scan_en $check: no path"
                dict set figures scan_en_$check [list none 0 0]
                continue
            }
            set worst [sta::time_sta_ui [$path_end slack]]
            say [format "scan_en %s: worst %.1f ps at %s" $check $worst [get_full_name [$path_end pin]]]
            dict set figures scan_en_$check [list $worst 0 0]
            report_checks -from $scan_enable -path_delay $side -format full_clock_expanded \
                -fields {fanout capacitance slew} -digits 1 > $out_dir/$name.scan_en_$check.rpt
        }
    }
} message]} {
    say "flat timing $mode $corner: cannot run: $message"
    set verdict "CANNOT RUN"
} else {
    set negative {}
    if {[info exists figures]} {
        dict for {check values} $figures {
            set worst [lindex $values 0]
            if {$worst eq "none"} {
                lappend negative "[string map {scan_en_ {scan_en has no }} $check] path"
            } elseif {$worst < 0} {
                lappend negative "$check WNS [format %.1f $worst] ps"
            }
        }
    }
    if {[llength $faults]} {
        set verdict "CANNOT RUN"
        say "flat timing $mode $corner: cannot run: [join $faults {; }]"
    } elseif {[llength $negative]} {
        set verdict FAIL
        say "flat timing $mode $corner: FAIL, [join $negative {, }]"
    } else {
        set verdict PASS
        say "flat timing $mode $corner: PASS"
    }
}

# Each figure line is read again for the summary table.
file mkdir $out_dir
set channel [open $out_dir/$name.txt w]
puts $channel [join $lines \n]
if {[info exists figures]} {
    dict for {check values} $figures { puts $channel "figure $check [join $values { }]" }
}
puts $channel "verdict $verdict"
close $channel
exit [expr {$verdict eq "PASS" ? 0 : 1}]
