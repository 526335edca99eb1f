# AREA
# Every flip-flop is counted at its scan twin's size, since the scan stage swaps them before placement.
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    return $master
}

proc netlist_area {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [scan_twin [$inst getMaster]]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# OUTLINE
# A partition keeps the row's height and takes the width that its cells and macros need at the target
# utilization, taps included (an end cap at each end of every row and a tap every 25 um of every other row).
proc partition_outline {height utilization margin_x margin_y} {
    foreach lib [[ord::get_db] getLibs] {
        if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set row_height [expr {double([$site getHeight]) / $dbu}]
    set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_[main_flavour]]
    set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]

    lassign [netlist_area] cells macros
    set rows [expr {int(floor(($height - 2 * $margin_y) / $row_height))}]
    set core_height [expr {$rows * $row_height}]
    set width [expr {($cells + $macros) / $utilization / $core_height}]
    set taps [expr {$rows * (2 + $width / 50.0) * $tap_area}]
    set width [expr {($cells + $macros + $taps) / $utilization / $core_height}]
    set core_width [expr {ceil($width / $site_width) * $site_width}]

    place_outline $cells $macros $core_width $core_height $margin_x $margin_y
}

# A partition whose outline is held at a given width (its outline at RTL freeze) takes the most whole sites that
# fit inside it.
proc fixed_outline {width height margin_x margin_y} {
    foreach lib [[ord::get_db] getLibs] {
        if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set row_height [expr {double([$site getHeight]) / $dbu}]
    lassign [netlist_area] cells macros
    set rows [expr {int(floor(($height - 2 * $margin_y) / $row_height))}]
    set sites [expr {int(floor(($width - 2 * $margin_x) / $site_width + 1e-6))}]
    place_outline $cells $macros [expr {$sites * $site_width}] [expr {$rows * $row_height}] $margin_x $margin_y
}

proc place_outline {cells macros core_width core_height margin_x margin_y} {
    set die [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
    set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
    puts [format "outline: %.0f um2 of cells (scan twins), %.0f um2 of macros, core %.2f x %.2f um, die %.2f x %.2f um" \
        $cells $macros $core_width $core_height [lindex $die 2] [lindex $die 3]]
    initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
    source $::platform_dir/openRoad/make_tracks.tcl
}
