# PIN ROWS
# Ports come in the order of the patterns, bits in index order, and a port that already has its place is
# left out, so the first row that names a port keeps it.
proc port_names {patterns} {
    set block [ord::get_db_block]
    set all {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
        lappend all [$bterm getName]
    }
    set all [lsort -dictionary $all]
    set taken {}
    foreach pattern $patterns {
        foreach name $all {
            if {[string match $pattern $name] && $name ni $taken} { lappend taken $name }
        }
    }
    return $taken
}

# Bits [first+width-1:first] of each named bus, for pins shared out by slice.
proc bus_bits {bus first width} {
    set block [ord::get_db_block]
    set names {}
    for {set bit $first} {$bit < $first + $width} {incr bit} {
        set name [expr {$width == 1 && [$block findBTerm $bus] ne "NULL" ? $bus : "$bus\[$bit\]"}]
        if {[$block findBTerm $name] ne "NULL"} { lappend names $name }
    }
    return $names
}

proc track_positions {layer_name axis from to} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set positions {}
    foreach position [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
        if {$position >= $from && $position <= $to} { lappend positions $position }
    }
    return $positions
}

# Spreads the pins evenly over [from, to] um of one side, each on a track of its layer and in list order
# (west to east, south to north).
proc place_pin_row {names side from to layer} {
    if {![llength $names]} return
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set axis [expr {$side in {north south} ? "x" : "y"}]
    if {$from == $to} {
        set pitch [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / $dbu}]
        set from [expr {$from - $pitch / 2}]
        set to [expr {$to + $pitch / 2}]
    }
    set tracks [track_positions $layer $axis [expr {round($from * $dbu)}] [expr {round($to * $dbu)}]]
    set count [llength $names]
    # Pins keep a free track between them where the row has room, and may stand on neighbouring tracks otherwise.
    if {[llength $tracks] < $count} {
        error "place_pin_row: [llength $tracks] $layer tracks on the $side side from $from to $to um for $count pins"
    }
    if {[llength $tracks] < 2 * $count - 1} {
        puts "place_pin_row: $count pins on [llength $tracks] $layer tracks of the $side side, some on neighbouring tracks"
    }
    set length 0.192
    set step [expr {double([llength $tracks] - 1) / max($count - 1, 1)}]
    set index 0
    foreach name $names {
        set track [lindex $tracks [expr {$count == 1 ? [llength $tracks] / 2 : round($index * $step)}]]
        set along [expr {double($track) / $dbu}]
        switch $side {
            north { set location [list $along [expr {double([$die yMax]) / $dbu - $length / 2}]] }
            south { set location [list $along [expr {double([$die yMin]) / $dbu + $length / 2}]] }
            west  { set location [list [expr {double([$die xMin]) / $dbu + $length / 2}] $along] }
            east  { set location [list [expr {double([$die xMax]) / $dbu - $length / 2}] $along] }
        }
        set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
        set size [expr {$axis eq "x" ? [list $width $length] : [list $length $width]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

proc check_every_pin_placed {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend missing [$bterm getName] }
    }
    if {[llength $missing]} {
        error "[llength $missing] ports have no place in the pin plan: [lrange $missing 0 19]"
    }
}
