source flow/stages/load.tcl
source flow/stages/report.tcl
source flow/stages/arrival.tcl
source flow/stages/top_level.tcl
load_stage cts
source flow/$level/clock.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# TIE CELLS
# Synthesis leaves one tie cell for all the constant inputs of a kind, which drives hundreds of pins.
# Each pin gets a tie cell of its own beside it.
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival once the tree is built, so the constraints are
# read again with the tree's wires estimated. ASAP7 has one set of wire RC, which serves setup at SS and
# hold at FF alike.
# The band and the channels leave few free sites next to the link and NoC pins, so legalization may move the
# repair's buffers further than the tool's default of 500 sites and 100 rows.
set hold_displacement {2000 400}

set_platform_rc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
if {[info exists ::env(SDC_FILE)]} {
    read_sdc $::env(SDC_FILE)
} else {
    read_mode_sdc func
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_platform_dont_use

# SCAN ENABLE TREE
# Left to the repair below, scan_en became one chain of 89 BUFx6f across the die on the tenth layout, 3.35 ns at
# SS from its pin to slice 3, which with the slice's own 1.7 ns missed shift setup by 361.7 ps. Its loads are
# therefore first grouped by place into a grid of 8 by 4 regions, each behind a buffer at the middle of its
# loads, so that the repair buffers a star of short nets and not one net that spans the die.
set tree_block [ord::get_db_block]
set tree_net [[$tree_block findBTerm scan_en] getNet]
set tree_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set die [$tree_block getDieArea]
set columns 8
set rows 4
set regions [dict create]
foreach iterm [$tree_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set column [expr {min($columns - 1, max(0, ($x - [$die xMin]) * $columns / [$die dx]))}]
    set row [expr {min($rows - 1, max(0, ($y - [$die yMin]) * $rows / [$die dy]))}]
    dict lappend regions [list $column $row] [list $iterm $x $y]
}
set tree_buffers 0
dict for {region loads} $regions {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads]))}]
    set buffer [odb::dbInst_create $tree_block $tree_master scan_enable_tree_$tree_buffers]
    set branch [odb::dbNet_create $tree_block scan_enable_tree_${tree_buffers}_net]
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr tree_buffers
}
puts "repair: scan_en reaches its loads through $tree_buffers region buffers"
estimate_parasitics -placement

# SCAN ENABLE
# The scan enable is held constant in both modes, so repair would leave its net unbuffered across every scan
# flop and clock gate, yet its slew is held to the Liberty limit all the same. Its case analysis is lifted
# while the nets are repaired.
# Nets longer than 100 um take repeaters: the functional-mode scan nets crossed the band from the west pins to
# slice 3 and the sequencer, about 310 um, behind one buffer, and missed setup by 20 ps at sign-off on the
# second layout. Slew keeps a margin of 20% below the limit, because the routes come out longer than their
# estimates: the second layout's detailed route of the repair after routing broke the limit on 56 pins.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 100 -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# PORT BUFFERS
# Every port that switches meets a buffer or a register of the top first. A port whose net reaches other logic
# or a partition pin directly gets a buffer beside its pin, the clock and the scan enable aside, which the tree
# and the repair above have buffered. The link ports' buffers land in the north strip, right above their slice.
# The reset pins meet their synchronizers' first stages, and hold repair, which buffers the other ports that
# meet registers, never reaches them, because their paths have no hold check. Sign-off wants a buffer at
# each of them (the top's second layout had none), so they take one too.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster [lindex $pass_buffer 0]]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk scan_en}} continue
    set direct 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || (![regexp {^BUF} [$master getName]] && (![$master isSequential] ||
                [string match ICG* [$master getName]]))} {
            set direct 1
        }
    }
    if {[string match rst_* [$bterm getName]]} { set direct 1 }
    if {!$direct} continue
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$port_buffers]
    set inner [odb::dbNet_create $block port_buffer_${port_buffers}_net]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
global_connect
detailed_placement -max_displacement $hold_displacement
estimate_parasitics -placement
puts "repair: $port_buffers ports took a buffer"

# SETUP
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement -max_displacement $hold_displacement
estimate_parasitics -placement

# HOLD
# Hold is repaired at both corners with a margin, except on the scan shift paths, which the route stage
# repairs once the balance stage has set the branches' skew again (repair_top_hold). The hold buffers are barred elsewhere and freed for this
# step only. Every input port reaches its registers with no delay beyond the mean clock arrival, so each port
# register later than the mean needs a hold buffer, and the wide NoC and link buses take more buffers than
# the tool's default share of the instances allows.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
unset_dont_use [get_lib_cells $hold_cells]
free_scan_enable
repair_top_hold 1 -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations -max_buffer_percent 40
hold_scan_enable
set_platform_dont_use
detailed_placement -max_displacement $hold_displacement
check_placement -verbose

# HOLD BUFFER SHARE
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
file mkdir $build_dir/reports
set channel [open $build_dir/reports/repair.hold.txt w]
puts $channel [format "hold buffers: %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
close $channel
puts [format "repair: %d hold buffers, %.1f um2, %.2f%% of standard-cell area" $hold_count $hold_area \
    [expr {100 * $hold_area / $cell_area}]]

# REPORTS
estimate_parasitics -placement
report_insertion $build_dir/reports/repair.insertion.txt {slow fast}
report_stage repair
write_db $build_dir/repaired.odb
