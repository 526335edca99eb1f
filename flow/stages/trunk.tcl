source flow/stages/load.tcl
source flow/stages/report.tcl
source flow/stages/arrival.tcl
source flow/stages/top_level.tcl
source flow/stages/balance.tcl
load_stage placed
read_constraints
set_platform_dont_use
source flow/$level/clock.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_partition_insertion

# ROOT
set port_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set root_x [expr {[$core xMin] + round(3.0 * $dbu)}]
set root_y $pin_y
set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] clock_root]
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED

set offset 0
foreach name $root_gates {
    set gate [$block findInst [string map {/ \\/} $name]]
    if {$gate eq "NULL" || [[$gate findITerm CLK] getNet] ne $root_net} {
        error "trunk: $name is not on the clock root"
    }
    $gate swapMaster [[ord::get_db] findMaster $root_gate_master]
    incr offset [expr {round(2.0 * $dbu)}]
    $gate setLocation [expr {$root_x + $offset}] $root_y
}

# The registers of the clock root stand beside its gates, because they launch the gates' enables, which
# take the clock at the root and so lose the trunk's delay from their cycle.
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match u_clock/* $name] || [string match ICG* [[$inst getMaster] getName]]} continue
    incr offset [expr {round(2.0 * $dbu)}]
    $inst setLocation [expr {$root_x + $offset}] $root_y
}

# The cells between those registers and the enables follow them, where they serve the enables alone.
foreach name $root_gates {
    set pending [list [[[$block findInst [string map {/ \\/} $name]] findITerm ENA] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set driver [$iterm getInst]
            if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
            if {[llength [$net getITerms]] > 2} continue
            incr offset [expr {round(2.0 * $dbu)}]
            $driver setLocation [expr {$root_x + $offset}] $root_y
            foreach input [$driver getITerms] {
                if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
}

# REGIONS
# The top cannot route across a partition, so a clock net whose sinks lie in two channels detours through the
# band, and its far sinks saw a slew of up to 162 ps. Sinks are therefore grouped by region: the band, or the
# channel or strip that lies east of the last partition edge to their west.
proc sink_region {x y} {
    global block core band_height dbu row_order
    if {$y < [$core yMin] + round($band_height * $dbu)} { return band }
    set region 0
    foreach name $row_order {
        if {[[[$block findInst $name] getBBox] xMin] < $x} { incr region }
    }
    return channel_$region
}

# GATE BUFFERS
# A clock gate of the top drives up to 64 registers. Each one with more than a leaf's share drives them through
# a buffer for each region that they lie in, whose net gets a tree of its own. With one tree over the band and
# a channel, the sink region of the completion port's gate covered part of a slice, the tree builder moved the
# leaf of the band's registers out of the slice 30 um east of them, and their clock pins saw up to 71.9 ps of
# slew at TT on the tenth layout.
set tree_nets {}
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string map {\\ {}} [$inst getName]] in $root_gates} continue
    set output [[$inst findITerm GCLK] getNet]
    if {[llength [$output getITerms]] - 1 <= $gate_fanout_limit} continue
    set groups {}
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found x y
        dict lappend groups [sink_region $x $y] $iterm
    }
    dict for {region iterms} $groups {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_buffer] clock_gate_buffer_$gate_buffers]
        set net [odb::dbNet_create $block clock_gate_buffer_${gate_buffers}_net]
        $net setSigType CLOCK
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $output
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        lappend tree_nets [$net getName]
        incr gate_buffers
    }
}
puts "trunk: $gate_buffers gate buffers drive the registers of the top's clock gates"

# TRUNK PATH
# Distance along the trunk of the point nearest to a location, first down the west strip and then east along
# the band.
set band_y [expr {[$core yMin] + round($band_height / 2 * $dbu)}]
set drop [expr {$root_y - $band_y}]
proc along_trunk {x y} {
    global root_x root_y band_y drop
    set down [expr {min(max($root_y - $y, 0), $drop)}]
    set strip [expr {abs($x - $root_x) + abs($y - ($root_y - $down))}]
    set east [expr {max($x - $root_x, 0)}]
    set band [expr {abs($x - ($root_x + $east)) + abs($y - $band_y)}]
    return [expr {$strip <= $band ? $down : $drop + $east}]
}

proc trunk_point {distance} {
    global root_x root_y band_y drop
    if {$distance <= $drop} { return [list $root_x [expr {round($root_y - $distance)}]] }
    return [list [expr {round($root_x + $distance - $drop)}] $band_y]
}

# TRUNKS AND TAPS
# One trunk for the free-running clock and one behind each of the top's gates. The partition ports take a
# tap each, right under the port. The top's own registers of one trunk stretch share a tap in the middle of
# it, and its clock gates another. A gate's registers sit a gate and a tree deeper than the tap's, so each
# gate is balanced on its own, by delay ahead of its clock pin. The trunk itself then carries only the next
# trunk buffer and the taps, which keeps its stretches alike at SS and FF.
# The taps of the stretches that lie wholly in the west strip are fed from the first trunk buffer on the band.
# Fed from the root, they needed up to 17 delay buffers, a chain that speeds up at FF more than the trunk's
# wire does, and their port registers drifted from the mean. Every trunk with such a tap reaches the band.
set step [expr {round($trunk_step * $dbu)}]
set band_index [expr {$drop / $step + 1}]
set trunk_buffers 0
foreach {domain net} [list clock $root_net \
        data [[[$block findInst [string map {/ \\/} u_clock/u_data_gate/u_cell]] findITerm GCLK] getNet] \
        intake [[[$block findInst [string map {/ \\/} u_clock/u_intake_gate/u_cell]] findITerm GCLK] getNet] \
        control [[[$block findInst [string map {/ \\/} u_clock/u_ctrl_gate/u_cell]] findITerm GCLK] getNet]] {
    set sinks {}
    set farthest 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[string map {\\ {}} [[$iterm getInst] getName]] in $root_gates} continue
        if {[$iterm getInst] eq $root} continue
        lassign [$iterm getAvgXY] found x y
        set distance [along_trunk $x $y]
        lappend sinks [list $iterm $distance]
        set farthest [expr {max($farthest, $distance)}]
    }
    set stretches [expr {$farthest / $step + 1}]
    foreach sink $sinks {
        if {([lindex $sink 1] / $step + 1) * $step <= $drop} { set stretches [expr {max($stretches, $band_index + 1)}] }
    }
    set drivers [list $net]
    for {set index 1} {$index < $stretches} {incr index} {
        set buffer [add_buffer $trunk_buffer clock_trunk_${domain}_$index [lindex $drivers end] \
            [trunk_point [expr {$index * $step}]]]
        lappend drivers [[$buffer findITerm Y] getNet]
        incr trunk_buffers
    }
    set stretch_sinks {}
    set stretch_gates {}
    foreach sink $sinks {
        lassign $sink iterm distance
        set index [expr {min($distance / $step, $stretches - 1)}]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set name [string map {\\ {}} [[$iterm getInst] getName]]
            lassign [$iterm getAvgXY] found x y
            set tap [add_buffer $tap_buffer clock_port_$name [lindex $drivers $index] \
                [list $x [expr {[$core yMin] + round(($band_height - 2.0) * $dbu)}]]]
            $iterm disconnect
            $iterm connect [[$tap findITerm Y] getNet]
        } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            dict lappend stretch_gates $index $iterm
        } else {
            lassign [$iterm getAvgXY] found x y
            dict lappend stretch_sinks [list $index [sink_region $x $y]] $iterm
        }
    }

    # The sinks of a stretch in the band share a tap on the trunk. Those in a channel or in the strip take a
    # tap of their own, at the channel's mouth or at their middle in the strip.
    dict for {key iterms} $stretch_sinks {
        lassign $key index region
        set feed [expr {($index + 1) * $step <= $drop ? $band_index : $index}]
        set name ${domain}_$index
        set location [trunk_point [expr {$index * $step + $step / 2}]]
        if {$region ne "band"} {
            set name ${domain}_${index}_$region
            set sum_x 0
            set sum_y 0
            foreach iterm $iterms {
                lassign [$iterm getAvgXY] found x y
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $iterms]}]
            set y [expr {max($sum_y / [llength $iterms], [$core yMin] + round($band_height * $dbu))}]
            set location [list $x [expr {$region eq "channel_0" ? $y : [$core yMin] + round($band_height * $dbu)}]]
        }
        set tap [add_buffer $tap_buffer clock_tap_$name [lindex $drivers $feed] $location]
        set tap_net [[$tap findITerm Y] getNet]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $tap_net
        }
        lappend tree_nets [$tap_net getName]
        puts "trunk: $domain tap $index in the $region drives [llength $iterms] sinks"
    }
    dict for {index iterms} $stretch_gates {
        set feed [expr {($index + 1) * $step <= $drop ? $band_index : $index}]
        set tap [add_buffer $tap_buffer clock_gate_tap_${domain}_$index [lindex $drivers $feed] \
            [trunk_point [expr {$index * $step + $step / 2}]]]
        set tap_net [[$tap findITerm Y] getNet]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $tap_net
        }
        lappend tree_nets [$tap_net getName]
        puts "trunk: $domain gate tap $index drives [llength $iterms] clock gates"
    }
}
puts "trunk: $trunk_buffers trunk buffers"

# LEAF TREES
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers \
    -root_buf $clock_root_buffer -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $sink_cluster_diameter -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# The tree builder moves the buffer that drives a tree's net to the tree's root, at the middle of the sinks. On
# the tenth layout that left the gates 5 to 51 um of wire to their buffers, and the gates' outputs up to 76.5 ps
# of slew at TT. Each gate buffer goes back beside its gate, and drives that wire itself.
foreach inst [$block getInsts] {
    if {![string match clock_gate_buffer_* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "trunk: [$inst getName] is not driven by a clock gate"
    }
    $inst setLocation {*}[[$driver getInst] getLocation]
}
global_connect
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# BRANCHES AND BALANCE
find_branches
branch_pin_lists
share_delays {} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
balance_branches $balance_rounds {} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
file mkdir $build_dir/reports
report_branches $build_dir/reports/cts.branches.txt
report_insertion $build_dir/reports/cts.insertion.txt {slow fast}
report_stage cts
save_layout_picture $build_dir/cts.png
write_db $build_dir/cts.odb
