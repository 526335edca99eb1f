# MACRO QUERIES
# A flat netlist keeps the hierarchy in escaped names (u_store\/u_high\/u_macro), so patterns are matched against
# the name without its escapes.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc rams_matching {pattern} {
    global ram_cell
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $ram_cell && [string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc check_every_macro_placed {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} { lappend loose [$inst getName] }
    }
    if {[llength $loose]} {
        error "macros that match no placement rule: $loose"
    }
}

# MACRO PLACEMENT
# The macro's pins sit on its left edge on M4, so R0 faces them west and MY faces them east.
proc pin_side_of {orient} {
    return [dict get {R0 west MY east MX west R180 east} $orient]
}

# Stacks the macros upward from y (um) against one core edge, each on an M4 track so that its pins are.
proc place_stack {insts edge y orient} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set track [expr {[[[ord::get_db_tech] findLayer M4] getPitch]}]
    set y [expr {round($y * $dbu / $track) * $track}]
    foreach inst $insts {
        set master [$inst getMaster]
        set x [expr {$edge eq "west" ? [$core xMin] : [$core xMax] - [$master getWidth]}]
        place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y + [$master getHeight]}]
    }
}

# KEEP-OUTS
# A hard ring keeps cells off the macro's edges, and a soft strip in front of its pins leaves room for the hold
# buffers that its inputs need after the clock tree.
proc add_keepouts {insts halo pin_strip} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo [expr {round($halo * $dbu)}]
    set strip [expr {round($pin_strip * $dbu)}]
    foreach inst $insts {
        set box [$inst getBBox]
        set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
        set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
        set x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
        set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
        odb::dbBlockage_create $block $x1 $y1 $x2 $y2
        if {[pin_side_of [$inst getOrient]] eq "east"} {
            set soft [odb::dbBlockage_create $block $x2 [$box yMin] [expr {min($x2 + $strip, [$core xMax])}] [$box yMax]]
        } else {
            set soft [odb::dbBlockage_create $block [expr {max($x1 - $strip, [$core xMin])}] [$box yMin] $x1 [$box yMax]]
        }
        $soft setSoft
    }
}
