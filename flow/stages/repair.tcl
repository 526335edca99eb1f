source flow/stages/load.tcl
source flow/stages/report.tcl
source flow/stages/arrival.tcl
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

# SCAN ENABLE
# The scan enable is held constant in both modes, so repair would leave its net unbuffered across every scan
# flop and clock gate, yet its slew is held to the Liberty limit all the same. Its case analysis is lifted
# while the nets are repaired.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# PORT BUFFERS
# Every port that switches meets a buffer or a register first. A port whose net reaches other logic directly
# gets a buffer beside its pin, the clock and the scan enable aside, which the tree and the repair above have
# buffered.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster [lindex $pass_buffer 0]]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk scan_en}} continue
    set direct 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![regexp {^BUF} [$master getName]] && (![$master isSequential] || [string match ICG* [$master getName]])} {
            set direct 1
        }
    }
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
detailed_placement
estimate_parasitics -placement
puts "repair: $port_buffers ports took a buffer"

# SETUP
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement
estimate_parasitics -placement

# HOLD
# Hold is repaired at both corners with a margin, because inside the top's flat timing a partition's hold
# reads 4 to 6 ps worse than alone. The hold buffers are barred elsewhere and freed for this step only.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
# scan_en is timed in shift alone, where its input counts from the mean clock arrival with no delay, as in these
# constraints. Its case analysis is lifted so that its hold is repaired too, and its setup, which shift times
# against 5 ns, is set aside here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
set_platform_dont_use
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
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
