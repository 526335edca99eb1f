source flow/lib/design.tcl

# TARGETS
# Utilization is measured as the floorplan check measures it, with the same tolerance.
set hold_limit 10.0
set slvt_limit 32.0
set target_utilization 53.0
set utilization_tolerance 1.5
set channel_limit 12.0

set out_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "$build_root/flat"}]
set edit [expr {[info exists ::env(FIGURES_EDIT)] ? $::env(FIGURES_EDIT) : ""}]
set partitions [dict keys $partition_instances]
set levels [concat $partitions volery_cce]

set lines {}
set misses {}
proc say {text} {
    lappend ::lines $text
    puts $text
}

proc judge {ok text} {
    if {$ok} {
        say "ok   $text"
    } else {
        lappend ::misses $text
        say "MISS $text"
    }
}

proc input_path {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc area_um2 {master dbu} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# CELL COUNTS
# Standard cells are every instance that is neither a macro, a partition nor a filler, taps included, as
# the repair stage counts them. The Vt share counts logic cells only, so taps are left out of it as well.
# Hold buffers are the cells that repair_timing -hold inserts, which the resizer names hold1, hold2 and on, and
# those that the ECO stages put at single hold endpoints, named eco_hold_0, eco_hold_1 and on.
proc level_counts {block} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set counts [dict create cell_area 0.0 hold_area 0.0 hold_cells 0 logic_cells 0 slvt_cells 0 hold_masters {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set area [area_um2 $master $dbu]
        dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
        if {[regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} [$inst getName]]} {
            dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
            dict incr counts hold_cells
            set name [$master getName]
            if {$name ni [dict get $counts hold_masters]} { dict lappend counts hold_masters $name }
        }
        if {[$master getType] eq "CORE_WELLTAP"} continue
        dict incr counts logic_cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { dict incr counts slvt_cells }
    }
    return $counts
}

proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# Gaps between partitions that face each other across a plain channel, in um. Two partitions face each other
# when their spans overlap across the channel and no third partition stands between them.
proc channels {block names} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set boxes {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "the top has no partition $name" }
        dict set boxes $name [$inst getBBox]
    }
    set found {}
    foreach first $names {
        foreach second $names {
            set a [dict get $boxes $first]
            set b [dict get $boxes $second]
            if {[$a xMax] <= [$b xMin] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                set low [$a xMax]
                set high [$b xMin]
                set across x
            } elseif {[$a yMax] <= [$b yMin] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
                set low [$a yMax]
                set high [$b yMin]
                set across y
            } else {
                continue
            }
            set between 0
            foreach other $names {
                if {$other in [list $first $second]} continue
                set c [dict get $boxes $other]
                if {$across eq "x" && [$c xMin] >= $low && [$c xMax] <= $high && [$c yMin] < [$a yMax] && [$a yMin] < [$c yMax]} { set between 1 }
                if {$across eq "y" && [$c yMin] >= $low && [$c yMax] <= $high && [$c xMin] < [$a xMax] && [$a xMin] < [$c xMax]} { set between 1 }
            }
            if {!$between} { lappend found [list $first $second [expr {double($high - $low) / $dbu}]] }
        }
    }
    return $found
}

# RUN
if {[catch {
    set blocks {}
    foreach level $levels {
        set path [input_path FIGURES_DB_$level $build_root/$level/final.odb]
        if {![file exists $path]} { error "no routed database at $path" }
        set db [odb::dbDatabase_create]
        odb::read_db $db $path
        dict set blocks $level [[$db getChip] getBlock]
    }
    set placed {}
    foreach partition $partitions {
        set path [input_path FIGURES_PLACED_$partition $build_root/$partition/placed.odb]
        if {![file exists $path]} { error "no placed database at $path" }
        set db [odb::dbDatabase_create]
        odb::read_db $db $path
        dict set placed $partition [[$db getChip] getBlock]
    }
    if {$edit ne ""} { source $edit }

    # PER LEVEL
    say [format "%-12s %7s %12s %12s %7s %9s %9s %7s" level copies "cell um2" "hold um2" "hold %" cells SLVT "SLVT %"]
    set total [dict create cell_area 0.0 hold_area 0.0 logic_cells 0 slvt_cells 0]
    set shares {}
    foreach level $levels {
        set counts [level_counts [dict get $blocks $level]]
        if {[dict get $counts logic_cells] == 0} { error "$level holds no standard cells" }
        set copies [expr {[dict exists $partition_instances $level] ? [llength [dict get $partition_instances $level]] : 1}]
        foreach key {cell_area hold_area logic_cells slvt_cells} {
            dict set total $key [expr {[dict get $total $key] + $copies * [dict get $counts $key]}]
        }
        set hold_share [expr {100.0 * [dict get $counts hold_area] / [dict get $counts cell_area]}]
        set slvt_share [expr {100.0 * [dict get $counts slvt_cells] / [dict get $counts logic_cells]}]
        dict set shares $level [list $hold_share $slvt_share [dict get $counts hold_cells] [dict get $counts hold_masters]]
        say [format "%-12s %7d %12.1f %12.1f %7.2f %9d %9d %7.2f" $level $copies [dict get $counts cell_area] \
            [dict get $counts hold_area] $hold_share [dict get $counts logic_cells] [dict get $counts slvt_cells] $slvt_share]
    }
    set hold_all [expr {100.0 * [dict get $total hold_area] / [dict get $total cell_area]}]
    set slvt_all [expr {100.0 * [dict get $total slvt_cells] / [dict get $total logic_cells]}]
    say [format "%-12s %7s %12.1f %12.1f %7.2f %9d %9d %7.2f" "in all" "" [dict get $total cell_area] \
        [dict get $total hold_area] $hold_all [dict get $total logic_cells] [dict get $total slvt_cells] $slvt_all]
    say ""

    # HOLD BUFFERS AND VT MIX
    dict for {level values} $shares {
        lassign $values hold_share slvt_share hold_cells hold_masters
        set kinds [expr {[llength $hold_masters] ? " of [join $hold_masters {, }]" : ""}]
        judge [expr {$hold_share < $hold_limit}] [format "hold buffers %s: %.2f%% of standard-cell area (%d cells%s), under %.0f%%" \
            $level $hold_share $hold_cells $kinds $hold_limit]
        judge [expr {$slvt_share <= $slvt_limit}] [format "SLVT %s: %.2f%% of cells, at most %.0f%%" $level $slvt_share $slvt_limit]
    }
    judge [expr {$hold_all < $hold_limit}] [format "hold buffers in all: %.2f%% of standard-cell area, under %.0f%%" $hold_all $hold_limit]
    judge [expr {$slvt_all <= $slvt_limit}] [format "SLVT in all: %.2f%% of cells, at most %.0f%%" $slvt_all $slvt_limit]

    # STARTING UTILIZATION
    foreach partition $partitions {
        set value [utilization [dict get $placed $partition]]
        judge [expr {abs($value - $target_utilization) <= $utilization_tolerance}] [format \
            "utilization %s: %.1f%% placed, target %.1f%% within %.1f points" $partition $value $target_utilization $utilization_tolerance]
    }

    # CHANNELS
    set names {}
    dict for {partition instances} $partition_instances { set names [concat $names $instances] }
    set gaps [channels [dict get $blocks volery_cce] $names]
    if {![llength $gaps]} { error "no two partitions face each other in the top" }
    foreach gap [lsort -index 2 -real $gaps] {
        lassign $gap first second width
        judge [expr {$width > 0 && $width <= $channel_limit}] [format "channel %s to %s: %.2f um, at most %.0f um" \
            $first $second $width $channel_limit]
    }
} message]} {
    say "figures: cannot run: $message"
    set verdict 2
} elseif {[llength $misses]} {
    say "figures: FAIL, [llength $misses] misses"
    set verdict 1
} else {
    say "figures: PASS"
    set verdict 0
}

file mkdir $out_dir
set channel [open $out_dir/figures.txt w]
puts $channel [join $lines \n]
close $channel
exit [expr {$verdict ? 1 : 0}]
