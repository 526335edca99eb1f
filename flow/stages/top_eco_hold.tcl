source flow/stages/load.tcl
source flow/stages/top_level.tcl
source flow/stages/top_reroute.tcl

# HOLD ON THE REROUTED TOP, ONE CORNER AND MODE A SESSION
# The ECO reads the parasitics extracted before it, and a net that repair_design buffers again keeps its name and
# those parasitics: on the tenth layout a BUFx2 placed beside cpl_data_reg[10] took its QN net from 19.8 to 5.0 fF,
# and noc_wr_data_reg[215]/SI came out of the reroute at -13.7 ps at FF. The rerouted top is therefore timed
# again on its own extraction, each corner in a session of its own: with several corners loaded, the divided
# control clock takes the slow corner's latency up to its gate at FF too, and u_regs/w_held_reg/D read +7.4 ps
# of hold at FF where one corner alone, as sign-off reads it, gave -3.9 ps. Shift is checked as well as func:
# on the eleventh layout the shift constraints' input delay of scan_en left ob_data_reg[3]/SE at -4.6 ps at SS
# in flat timing, where func read it above the floor. Every endpoint under 2 ps, the most that a reroute took
# from an endpoint on earlier layouts, takes a hold buffer of its own, and the top is routed once more; so does
# each endpoint of the top under the floor in flat timing (flow/stages/top_eco_flat.tcl). The make recipe
# repeats the checks and the mend until the checks find nothing, with four mends at the most, and ends on a
# check.
set pin_file $build_dir/reports/eco.late_hold_pins.txt
set clean_file $build_dir/reports/eco.hold_clean
set hold_floor $eco_hold_floor

if {$::env(ECO_PASS) eq "check"} {
    set role $::env(ECO_ROLE)
    set mode $::env(ECO_MODE)
    load_stage eco [list $role]
    set_platform_rc
    read_spef $build_dir/eco_check.spef
    set ::clock_tree_built 1
    read_mode_sdc $mode
    set_propagated_clock [all_clocks]
    read_spef $build_dir/eco_check.spef
    # The shift constraints leave scan_en free; the functional ones hold it, and the flow times its hold there.
    if {$mode eq "func"} { free_scan_enable }
    set pins [late_hold_endpoints $hold_floor]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco hold %s %s: worst hold %.2f ps, %d endpoints under %.1f ps" $role $mode $worst [llength $pins] \
        $hold_floor]
    # A reroute can also lengthen a net past the Liberty's transition limit at SS: on the second build of the
    # eleventh layout the last one left wire2379/A at 334 ps against 320. Such nets are listed for the mend's
    # repair_design.
    set slews 0
    if {$role eq "slow" && $mode eq "func"} {
        set violators [electrical_violators]
        set slews [llength $violators]
        puts "eco electrical $role: $slews slew and capacitance violations"
        foreach violator $violators { puts "eco electrical $role: [lindex $violator 0] slack [lindex $violator 1]" }
        # Each mend reroutes every signal net, and on the eleventh layout that took wire2806/A, on a net that no
        # mend touched, from 300.5 ps after the first mend to 319.2 ps after the second and 324.4 ps after the
        # fourth. The mend is therefore given every pin over the guard, not only those over the limit.
        set_max_transition $eco_slew_guard [current_design]
        foreach violator [electrical_violators] {
            lappend pins [list electrical:[lindex $violator 0] [lindex $violator 1]]
        }
    }
    if {$slews} { lappend pins [list electrical $slews] }
    append_late_hold_pins $pin_file $role $mode $pins
    exit
}

# MEND
# The setup slack that pays for each buffer is read with every corner loaded, as in the ECO.
# The last round only checks, so that the stage ends on a check; what it still finds is reported and left to
# sign-off.
set round $::env(ECO_ROUND)
set last_round $::env(ECO_ROUNDS)
set worst_slacks {}
set electrical 0
set electrical_pins {}
if {[file exists $pin_file]} {
    set channel [open $pin_file]
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq ""} continue
        lassign $line role mode name slack
        if {$name eq "electrical"} {
            set electrical $slack
            continue
        }
        if {[string match electrical:* $name]} {
            lappend electrical_pins [string range $name [string length electrical:] end]
            continue
        }
        if {![dict exists $worst_slacks $name] || $slack < [dict get $worst_slacks $name]} {
            dict set worst_slacks $name $slack
        }
    }
    close $channel
    file rename -force $pin_file $build_dir/reports/eco.late_hold_pins_round$round.txt
}
set channel [open $build_dir/reports/eco.cells.txt a]
if {![dict size $worst_slacks] && !$electrical} {
    puts "eco hold: no endpoint under $hold_floor ps at any corner or mode, and no slew or capacitance violation"
    puts $channel "eco hold round $round: no endpoint under $hold_floor ps at any corner or mode, no electrical violation, no cell added"
    close $channel
    close [open $clean_file w]
    exit
}
if {$round >= $last_round} {
    set text "eco hold round $round: [dict size $worst_slacks] endpoints under $hold_floor ps and $electrical electrical violations remain after [expr {$round - 1}] mends, left to sign-off"
    puts $text
    puts $channel $text
    close $channel
    exit
}
close $channel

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
# The buffers are named as the ECO's own endpoint buffers, with a leading 9 and the round, so that the
# hold-buffer counts take them in.
# Each endpoint takes the smallest HB cell whose delay covers its shortfall to 2 ps above the floor, counting
# 60% of the cell's delay at FF: on the eleventh layout an HB1xp67 of 10.6 ps took dsc_data_reg[4]/D from
# -8.6 ps to -1.7 ps at FF once routed. The delays are those of the L cells at FF (least) and SS (most) with
# 5 ps of input slew and 0.6 fF of load: HB1 10.8 and 21.0 ps, HB2 16.4 and 35.6, HB3 22.8 and 52.5, HB4 29.9
# and 71.3. The endpoint's setup slack must be the setup floor or more, as for an HB1 in the ECO, plus what the
# cell's SS delay adds over an HB1's; where it cannot pay for the cell that hold wants, it takes the largest
# that it can.
set hold_cell_delays {1 {10.8 21.0} 2 {16.4 35.6} 3 {22.8 52.5} 4 {29.9 71.3}}
set mended 0
set kept {}
dict for {name slack} $worst_slacks {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} { set setup 1e9 }
    set need [expr {$hold_floor + 2.0 - $slack}]
    set chosen 0
    dict for {size delays} $hold_cell_delays {
        if {$setup < $mend_setup_floor + [lindex $delays 1] - [lindex [dict get $hold_cell_delays 1] 1]} break
        set chosen $size
        if {0.6 * [lindex $delays 0] >= $need} break
    }
    if {!$chosen} {
        lappend kept $name
        continue
    }
    insert_hold_buffer $pin eco_hold_9$round$mended $chosen
    puts [format "eco hold: %s at %.2f ps takes HB%d (setup %.1f ps)" $name $slack $chosen $setup]
    incr mended
}
# Each net with a pin over the slew guard at SS is mended (mend_electrical in top_reroute.tcl) before the reroute;
# where a pin is over its limit, repair_design then runs with the ECO's own slew and capacitance margins: without
# margins it changed no cell in the third build of the eleventh layout, and with them it left wire2379/A over its
# limit in the fourth.
set_platform_dont_use
foreach line [mend_electrical $electrical_pins eco_slew_9$round] { puts "eco electrical: $line" }
if {$electrical} {
    repair_design -slew_margin 20 -cap_margin 10
}
hold_scan_enable
puts "eco hold: $mended endpoints took a hold buffer, [llength $kept] were left for lack of setup slack: [join $kept]"
set moved [legalize_changed $cells_before]
set rewired [reroute_signals eco_hold]
puts "eco hold: [llength $moved] new or moved cells, $rewired nets routed again"
report_added_cells "eco hold round $round" $cells_before $moved $build_dir/reports/eco.cells.txt a
# Written before the extraction, which drops the detailed router's patches.
write_db $build_dir/eco.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_check.spef
write_verilog $build_dir/eco_check.v
