source flow/stages/load.tcl
source flow/stages/report.tcl
source flow/stages/arrival.tcl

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
# Each cell's master, place and placement status, so that only the cells that the repair adds or resizes are
# legalized.
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# SLEW AND CAPACITANCE ON EXTRACTED PARASITICS
# The nets were sized on global-route parasitics. On the slice's seventh layout one net (an AOI21x1 into
# stale_reg[1]/D) carried 26.9 fF against 23.04 fF after routing, so the repair runs again on the extracted
# wires, with the scan enable free as in the repair stage and a margin for the detailed route that follows.
global_route -start_incremental
set_platform_dont_use
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# SETUP AND HOLD ON EXTRACTED PARASITICS
# Setup is repaired only where it misses its margin. Hold keeps its margin at every corner, because
# flat timing at the top can read a partition's hold 4 to 6 ps worse than the partition alone.
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning
}
# The scan enable's hold is repaired with the rest, with its case analysis lifted and its setup set aside, as in
# the repair stage.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_gate_cloning

# Repair can leave hold endpoints under the margin (RSZ-0064): on the slice's seventh layout, 126 below zero
# were mended and the scan data inputs kept 4.8 ps against the 6 ps asked. Each endpoint under the margin takes
# a hold buffer of its own ahead of the pin, where its setup slack can pay for it.
set hold_master [string range [lindex $hold_cells 0] 0 end-1][main_flavour]
set mend_setup_floor 50
set mended 0
set kept 0
# The pins are named before any buffer goes in, since an insertion leaves the timer's paths stale: the slice's
# eighth layout stopped in the timer at the second endpoint.
foreach corner {fast typical slow} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 200 \
                          -slack_max [expr {$::env(HOLD_MARGIN) - 0.01}]] {
        set pin [$path_end pin]
        if {[$pin is_top_level_port]} continue
        if {[get_property $pin slack_max] < $mend_setup_floor} {
            incr kept
            continue
        }
        lappend pins [get_full_name $pin]
    }
    foreach name $pins {
        set pin [get_pins $name]
        set load [sta::sta_to_db_inst [$pin instance]]
        lassign [$load getLocation] x y
        insert_buffer -buffer_cell $hold_master -load_pins [list $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_hold_$mended -net_name eco_hold_${mended}_net
        incr mended
    }
}
set_platform_dont_use
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
puts "eco: $mended hold endpoints under the margin took a buffer of their own, $kept were left for lack of setup slack"

# LEGALIZATION
# Cells that the repair left alone are locked while the new and resized cells are legalized.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend moved $inst
        continue
    }
    lassign [dict get $cells_before $name] master location status
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
        lappend moved $inst
    } elseif {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "LOCKED" &&
        [lindex [dict get $cells_before $name] 2] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

# REROUTE
# Every signal wire is removed and the block is routed again in detail on the updated guides. With only the
# touched nets' wires removed, this router routed every net again over the old wires and stood at 362,917
# violations in its first pass.
if {[llength $moved]} {
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
    set rewired 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
    puts "eco: [llength $moved] new or resized cells, $rewired nets routed again"
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -output_maze $build_dir/eco_maze.log \
        -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
} else {
    puts "eco: nothing to repair"
}

# ADDED AREA
set cell_area 0.0
set added_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $cells_before [$inst getName]]} { set added_area [expr {$added_area + $area}] }
}
file mkdir $build_dir/reports
set channel [open $build_dir/reports/eco.cells.txt w]
puts $channel [format "eco: %d new or resized cells, %.1f um2 added, %.2f%% of %.1f um2 of standard cells" \
    [llength $moved] $added_area [expr {100 * $added_area / $cell_area}] $cell_area]
close $channel

write_db $build_dir/eco.odb
