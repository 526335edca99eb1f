source flow/stages/load.tcl
source flow/stages/top_level.tcl
source flow/stages/top_reroute.tcl

# HOLD ON THE REROUTED TOP, ONE CORNER A SESSION
# The ECO reads the parasitics extracted before it, and a net that repair_design buffers again keeps its name and
# those parasitics: on the tenth layout a BUFx2 placed beside cpl_data_reg[10] took its QN net from 19.8 to 5.0 fF,
# and noc_wr_data_reg[215]/SI came out of the reroute at -13.7 ps at FF. The rerouted top is therefore timed
# again on its own extraction, each corner in a session of its own: with several corners loaded, the divided
# control clock takes the slow corner's latency up to its gate at FF too, and u_regs/w_held_reg/D read +7.4 ps
# of hold at FF where one corner alone, as sign-off reads it, gave -3.9 ps. Every endpoint under 2 ps, the most
# that a reroute took from an endpoint on earlier layouts, takes a hold buffer of its own, and the top is routed
# once more.
set pin_file $build_dir/reports/eco.late_hold_pins.txt
set hold_floor 2.0

if {$::env(ECO_PASS) eq "check"} {
    set role $::env(ECO_ROLE)
    load_stage eco [list $role]
    set_platform_rc
    read_spef $build_dir/eco_check.spef
    set ::clock_tree_built 1
    read_mode_sdc func
    set_propagated_clock [all_clocks]
    read_spef $build_dir/eco_check.spef
    free_scan_enable
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 400 -slack_max [expr {$hold_floor - 0.01}]] {
        set pin [$path_end pin]
        if {[$pin is_top_level_port]} continue
        lappend pins [list [get_full_name $pin] [sta::time_sta_ui [$path_end slack]]]
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco hold %s: worst hold %.2f ps, %d endpoints under %.1f ps" $role $worst [llength $pins] $hold_floor]
    set channel [open $pin_file a]
    foreach pin $pins { puts $channel "$role [join $pin { }]" }
    close $channel
    exit
}

# MEND
# The setup slack that pays for each buffer is read with every corner loaded, as in the ECO.
set names {}
if {[file exists $pin_file]} {
    set channel [open $pin_file]
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq ""} continue
        set name [lindex $line 1]
        if {$name ni $names} { lappend names $name }
    }
    close $channel
}
if {![llength $names]} {
    puts "eco hold: no endpoint under $hold_floor ps at any corner"
    set channel [open $build_dir/reports/eco.cells.txt a]
    puts $channel "eco hold: no endpoint under $hold_floor ps at any corner, no cell added"
    close $channel
    exit
}

load_stage eco {slow typical fast}
source flow/$level/clock.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_platform_rc
read_routed_timing $build_dir/eco_check.spef {slow typical fast}
free_scan_enable

set cells_before [snapshot_cells]
global_route -start_incremental
# The buffers are named as the ECO's own endpoint buffers, with a leading 9, so that the hold-buffer counts
# take them in.
set mended 0
set kept {}
foreach name $names {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < $mend_setup_floor} {
        lappend kept $name
        continue
    }
    insert_hold_buffer $pin eco_hold_9$mended
    incr mended
}
hold_scan_enable
puts "eco hold: $mended endpoints took a hold buffer, [llength $kept] were left for lack of setup slack: [join $kept]"
set moved [legalize_changed $cells_before]
set rewired [reroute_signals eco_hold]
puts "eco hold: [llength $moved] new or moved cells, $rewired nets routed again"
report_added_cells "eco hold" $cells_before $moved $build_dir/reports/eco.cells.txt a
write_db $build_dir/eco.odb
