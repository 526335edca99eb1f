source flow/stages/load.tcl
source flow/stages/report.tcl
source flow/stages/arrival.tcl
source flow/stages/top_level.tcl
source flow/stages/top_reroute.tcl

# HOLD BUFFER TRIM
# The route stage repairs hold on global routes, where the top's eighth layout placed 2,000 hold buffers.
# Hold repair takes whole HB4xp67 cells (about 36 ps each at FF), so a repaired path often ends with more hold
# slack than its margin. On extracted wires, each hold buffer is taken down to the smallest HB cell that keeps
# every path through it at the floor or more in every scene. A smaller cell also loads its driver less, which
# speeds the driver's other loads, so no load of the driving net may fall below the floor, or below its slack
# before the change where that was under the floor already. Slack is read from the timer after each change, so
# buffers in a chain are judged one after the other.
proc trim_min_slacks {pins} {
    return [lmap pin $pins {
        set slack [get_property $pin slack_min]
        expr {[string is double -strict $slack] ? $slack : 1e9}
    }]
}

proc trim_hold_buffers {floor} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set counts [dict create seen 0 resized 0 area_before 0.0 area_after 0.0]
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} [$inst getName]]} { lappend names [$inst getName] }
    }
    foreach name $names {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^HB([1-4])xp67_ASAP7_75t_(SL|L|R)$} $master -> size flavour]} continue
        dict incr counts seen
        set before [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
        dict set counts area_before [expr {[dict get $counts area_before] + $before}]
        set out [get_pins $name/Y]
        set slack [get_property $out slack_min]
        if {[string is double -strict $slack] && $slack >= $floor + 5 && $size > 1} {
            set pins [concat [list $out] [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]] \
                -filter "direction == input"]]
            set bounds [lmap old [trim_min_slacks $pins] { expr {min($old, $floor)} }]
            set sta_inst [sta::find_instance $name]
            foreach smaller [lrange {1 2 3 4} 0 [expr {$size - 2}]] {
                replace_cell $sta_inst [lindex [get_lib_cells */HB${smaller}xp67_ASAP7_75t_$flavour] 0]
                set ok 1
                foreach new [trim_min_slacks $pins] bound $bounds {
                    if {$new < $bound} { set ok 0; break }
                }
                if {$ok} {
                    dict incr counts resized
                    break
                }
                replace_cell $sta_inst [lindex [get_lib_cells */$master] 0]
            }
        }
        set after [$inst getMaster]
        dict set counts area_after [expr {[dict get $counts area_after] + \
            double([$after getWidth]) * [$after getHeight] / $dbu / $dbu}]
    }
    puts [format "hold trim: %d hold buffers, %d taken to a smaller cell, %.1f um2 to %.1f um2, floor %.1f ps" \
        [dict get $counts seen] [dict get $counts resized] [dict get $counts area_before] \
        [dict get $counts area_after] $floor]
    return $counts
}

# The worst hold slack of each scene must not fall below the floor, or below its value before the trim where it
# was under the floor already.
proc trim_worst_holds {} {
    return [lmap scene {fast typical slow} {
        get_property [lindex [find_timing_paths -path_delay min -scenes $scene] 0] slack
    }]
}

proc trim_stage_hold {floor label} {
    set worst_before [trim_worst_holds]
    trim_hold_buffers $floor
    set worst_after [trim_worst_holds]
    foreach scene {fast typical slow} old $worst_before new $worst_after {
        puts [format "hold trim %s: worst hold at %s %.2f ps before, %.2f ps after" $label $scene $old $new]
        if {$new < min($old, $floor) - 0.005} {
            error "hold trim $label lowered the worst hold at $scene from $old to $new ps"
        }
    }
}

# Sign-off also judges hold at TT, so the typical corner is loaded beside the slow and the fast one.
load_stage routed {slow typical fast}
source flow/$level/clock.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# EXTRACTION
set_platform_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
read_routed_timing $build_dir/routed.spef {slow typical fast}
report_stage routed

# SNAPSHOT
set cells_before [snapshot_cells]

# TRIM ON EXTRACTED WIRES
# The hold buffers that the repair and route stages placed are taken down to the smallest cell that keeps 8 ps of
# hold, 3 ps above the ECO's hold margin for the detailed route that follows (the seventh layout's ECO route
# took up to 1.7 ps). On the slice's ninth layout, before its ECO, this took 763 of 1,071 hold buffers to a
# smaller cell, from 109.3 to 78.2 um2, with every corner's worst hold slack unchanged.
# The scan enable stays free from here to the second trim (free_scan_enable).
set trim_floor [expr {$::env(HOLD_MARGIN) + 3.0}]
free_scan_enable
trim_stage_hold $trim_floor routed

# SLEW
# The nets were sized on estimated wires before routing.
global_route -start_incremental
set_platform_dont_use
# The margin below the limit covers the detailed route that follows, which made 56 new slew misses on the
# second layout.
repair_design -slew_margin 20 -cap_margin 10

# SETUP AND HOLD
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning
}
unset_dont_use [get_lib_cells $hold_cells]
repair_top_hold 0 -hold_margin $::env(HOLD_MARGIN) -skip_gate_cloning -max_buffer_percent 40

# Repair can leave hold endpoints under the margin (RSZ-0064). Each takes a hold buffer of its own at the
# pin, a partition's pin included, where its setup slack can pay for it, and another in the next round while it
# is still under the margin. On the seventh layout one round at the endpoints below zero left the slices' valid
# inputs at up to -17.0 ps at FF, with 71 to 83 ps of setup at SS; four rounds mended them, but the detailed
# route that follows took up to 1.7 ps from endpoints that the repair had left just above zero, and four link
# data inputs ended at -0.6 ps. The mend therefore works to the margin.
set mended 0

# The pins are named before any buffer goes in, since an insertion leaves the timer's paths stale. Returns the
# endpoints left for lack of setup slack.
proc mend_hold_endpoints {floor rounds} {
    global mend_setup_floor mended
    set kept {}
    for {set round 0} {$round < $rounds} {incr round} {
        set pins {}
        foreach corner {fast typical slow} {
            foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 400 \
                    -slack_max [expr {$floor - 0.01}]] {
                set pin [$path_end pin]
                if {[$pin is_top_level_port]} continue
                set name [get_full_name $pin]
                if {$name in $pins} continue
                if {[get_property $pin slack_max] < $mend_setup_floor} {
                    if {$name ni $kept} { lappend kept $name }
                    continue
                }
                lappend pins $name
            }
        }
        if {![llength $pins]} break
        foreach name $pins {
            insert_hold_buffer [get_pins $name] eco_hold_$mended
            incr mended
        }
        puts "eco: round $round put a hold buffer at [llength $pins] endpoints"
    }
    return $kept
}

set kept [mend_hold_endpoints $::env(HOLD_MARGIN) 4]
puts "eco: [llength $kept] hold endpoints were left for lack of setup slack: [join $kept]"
set_platform_dont_use
puts "eco: $mended hold buffers at single endpoints"

# The buffers that this stage's repair and mend added are trimmed too, to the same floor. Their new nets carry
# no parasitics yet, which reads their hold early, on the safe side.
trim_stage_hold $trim_floor repaired
hold_scan_enable

# LEGALIZATION AND REROUTE
set moved [legalize_changed $cells_before]
if {[llength $moved]} {
    set rewired [reroute_signals eco]
    puts "eco: [llength $moved] new or resized cells, $rewired nets routed again"
} else {
    puts "eco: nothing to repair"
}

# The database is written before the extraction, which drops the detailed router's patches from the wires (on
# the second build of the eleventh layout, 20,000 minimum-area and corner-spacing faults at sign-off).
write_db $build_dir/eco.odb

# EXTRACTION FOR THE HOLD CHECK
# The rerouted top is extracted again for the hold check that follows in a session for each corner and mode
# (flow/stages/top_eco_hold.tcl).
file delete -force $build_dir/reports/eco.late_hold_pins.txt $build_dir/reports/eco.hold_clean \
    {*}[glob -nocomplain $build_dir/reports/eco.late_hold_pins_round*.txt]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_check.spef
write_verilog $build_dir/eco_check.v

# ADDED AREA
report_added_cells eco $cells_before $moved $build_dir/reports/eco.cells.txt w
