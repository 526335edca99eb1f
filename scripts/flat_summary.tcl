set out_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "build/flat"}]

set rows {}
set faults {}
foreach mode {func shift} {
    foreach corner {SS FF} {
        set path $out_dir/${mode}_$corner.txt
        if {![file isfile $path]} {
            lappend faults "no report at $path"
            continue
        }
        set text [read [set channel [open $path]]]
        close $channel
        if {![regexp -line {^verdict (.+)$} $text -> verdict]} {
            lappend faults "$path has no verdict"
            continue
        }
        set cells {}
        foreach check {setup hold} {
            if {[regexp -line "^figure $check (\\S+) (\\S+) (\\d+)$" $text -> worst total count]} {
                lappend cells [format %.1f $worst] [format %.1f $total] $count
            } else {
                lappend cells - - -
            }
        }
        foreach check {scan_en_setup scan_en_hold} {
            if {[regexp -line "^figure $check (\\S+) " $text -> worst]} {
                lappend cells [expr {$worst eq "none" ? "no path" : [format %.1f $worst]}]
            } else {
                lappend cells -
                if {$mode eq "shift"} { lappend faults "$path has no $check figure" }
            }
        }
        if {$verdict ne "PASS"} { lappend faults "$mode $corner: $verdict" }
        lappend rows [concat $mode $corner $cells [list $verdict]]
    }
}

# SUMMARY TABLE
set channel [open $out_dir/summary.md w]
puts $channel "| mode | corner | setup WNS (ps) | setup TNS (ps) | setup violations | hold WNS (ps) | hold TNS (ps) | hold violations | scan_en setup (ps) | scan_en hold (ps) | verdict |"
puts $channel "|---|---|---|---|---|---|---|---|---|---|---|"
foreach row $rows {
    puts $channel "| [join $row { | }] |"
}
close $channel
puts [read [set channel [open $out_dir/summary.md]]]
close $channel

if {[llength $faults]} {
    puts "flat timing: FAIL, [join $faults {; }]"
    exit 1
}
puts "flat timing: PASS in both modes at SS and FF"
