# PARTITION INSERTION
# Each partition's flops see the clock at its port plus their mean insertion, which the partition's views
# stage gives for each corner, with the clock pin driven as the top drives it.
proc read_partition_insertion {} {
    global build_root partition_instances internal
    set internal {}
    foreach partition [dict keys $partition_instances] {
        foreach tag {SS FF} {
            set channel [open $build_root/$partition/views/insertion_$tag.txt]
            foreach line [split [read $channel] "\n"] {
                if {[regexp {^(slow|fast): \d+ flops, insertion min [-\d.]+ mean ([-\d.]+)} $line -> corner value]} {
                    dict set internal $partition $corner $value
                }
            }
            close $channel
        }
        foreach corner {slow fast} {
            if {![dict exists $internal $partition $corner]} {
                error "no $corner flop insertion in the arrival report of $partition"
            }
            puts "balance: $partition flops at [dict get $internal $partition $corner] ps behind the port at the $corner corner"
        }
    }
}

# BRANCHES
# A branch is a tap or a clock gate on the top's trunk, with the sinks that its tree reaches through buffers, or
# a partition port. A branch takes its delay ahead of its tap buffer, its gate's clock pin or its port tap, in a
# chain of delay cells named clock_delay_N. Branches are kept in two dicts: branches holds each one's head pin
# (the input that the next delay goes in front of), its sink pin names and its partition, and chains holds its
# delay cells from the trunk down.
proc branch_sinks {net} {
    set sinks {}
    set gates {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend gates $inst
            } else {
                lappend sinks [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
            }
        }
    }
    return [list $sinks $gates]
}

proc add_buffer {master name input location} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# The branches of a tree that is already built, found by the names that the trunk stage gives its cells.
proc find_branches {} {
    global block root_gates branches chains
    set branches {}
    set chains {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        set partition ""
        if {[string match clock_port_* $name]} {
            set instance [string range $name [string length clock_port_] end]
            set key port_$instance
            set head [$inst findITerm A]
            set names [list $instance/clk]
            set partition [[[$block findInst $instance] getMaster] getName]
        } elseif {[string match clock_tap_* $name]} {
            set key tap_[string range $name [string length clock_tap_] end]
            set head [$inst findITerm A]
            set names [lindex [branch_sinks [[$inst findITerm Y] getNet]] 0]
        } elseif {[string match ICG* $master] && $name ni $root_gates} {
            set key gate_[string map {/ _} $name]
            set head [$inst findITerm CLK]
            set names [lindex [branch_sinks [[$inst findITerm GCLK] getNet]] 0]
        } else {
            continue
        }
        if {![llength $names]} continue
        set chain {}
        while {1} {
            set driver [[$head getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} break
            set chain [linsert $chain 0 [$driver getInst]]
            set head [[$driver getInst] findITerm A]
        }
        dict set branches $key [list $head $names $partition]
        dict set chains $key $chain
    }
}

proc branch_pin_lists {} {
    global branches branch_pins
    set branch_pins {}
    dict for {name entry} $branches {
        set pins {}
        foreach pin_name [lindex $entry 1] { lappend pins [get_pins $pin_name] }
        dict set branch_pins $name $pins
    }
}

# Mean arrival of each branch's sinks in ps, with a partition port counted at its flops.
proc branch_means {corner} {
    global branches branch_pins internal
    sta::worst_slack_cmd max
    set means {}
    dict for {name pins} $branch_pins {
        set times [dict values [sink_insertions $pins $corner]]
        set partition [lindex [dict get $branches $name] 2]
        set shift [expr {$partition eq "" ? 0 : [dict get $internal $partition $corner]}]
        dict set means $name [expr {[mean $times] + $shift}]
    }
    return $means
}

# BALANCE
# Every branch meets the latest partition port at both corners at once. A delay cell's delay shrinks more from
# SS to FF than a trunk's wire does, and RVT cells shrink more than SLVT ones, so a branch whose mix of wire and
# cells differs from the reference's cannot meet it at both corners with one kind of delay cell: in the third
# layout the taps that carried 13 delays ran 25 ps late at SS and 15 ps early at FF against those with 5. Each
# branch therefore takes the counts of the two delay cells of delay_cells (master and its step at SS and FF
# in ps) that bring it nearest the target at the worse of the two corners. The steps are measured again after
# every round from the branches that changed.
proc chain_count {chain master} {
    set count 0
    foreach delay $chain {
        if {[[$delay getMaster] getName] eq $master} { incr count }
    }
    return $count
}

proc best_counts {slow fast target steps counts} {
    lassign [dict keys $steps] first second
    lassign [dict get $counts $first] first_count
    lassign [dict get $counts $second] second_count
    set best ""
    for {set one 0} {$one <= $first_count + 24} {incr one} {
        for {set two 0} {$two <= $second_count + 24} {incr two} {
            set error 0.0
            foreach corner {slow fast} index {0 1} arrival [list $slow $fast] {
                set moved [expr {$arrival + ($one - $first_count) * [lindex [dict get $steps $first] $index] + \
                    ($two - $second_count) * [lindex [dict get $steps $second] $index]}]
                set error [expr {max($error, abs($moved - [dict get $target $corner]))}]
            }
            set size [expr {$one + $two}]
            if {$best eq "" || $error < [lindex $best 0] - 1.0 || (abs($error - [lindex $best 0]) <= 1.0 && $size < [lindex $best 3])} {
                set best [list $error $one $two $size]
            }
        }
    }
    return [dict create $first [lindex $best 1] $second [lindex $best 2]]
}

proc add_delay {name master} {
    global branches chains delay_serial
    set head [lindex [dict get $branches $name] 0]
    set delay [add_buffer $master clock_delay_[incr delay_serial] [$head getNet] [[$head getInst] getLocation]]
    $head disconnect
    $head connect [[$delay findITerm Y] getNet]
    dict set branches $name [lreplace [dict get $branches $name] 0 0 [$delay findITerm A]]
    dict set chains $name [linsert [dict get $chains $name] 0 $delay]
}

proc remove_delay {name master} {
    global branches chains
    set chain [dict get $chains $name]
    for {set index 0} {$index < [llength $chain]} {incr index} {
        if {[[[lindex $chain $index] getMaster] getName] eq $master} break
    }
    set delay [lindex $chain $index]
    set input [[$delay findITerm A] getNet]
    set output [[$delay findITerm Y] getNet]
    set head [lindex [dict get $branches $name] 0]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $delay} continue
        $iterm disconnect
        $iterm connect $input
        if {$index == 0} { set head $iterm }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    dict set branches $name [lreplace [dict get $branches $name] 0 0 $head]
    dict set chains $name [lreplace $chain $index $index]
}

# The partition port that is latest at SS, counted at its flops, gives the target at both corners.
proc latest_ports {means} {
    global branches
    set latest ""
    dict for {name value} [dict get $means slow] {
        if {[lindex [dict get $branches $name] 2] eq ""} continue
        if {$latest eq "" || $value > [dict get $means slow $latest]} { set latest $name }
    }
    return [dict create slow [dict get $means slow $latest] fast [dict get $means fast $latest]]
}

# SHARED DELAY
# A trunk behind one of the top's root gates serves only the top's own registers, and every one of its
# branches needs most of a partition's internal insertion as delay. That common part goes at the head of the
# trunk, in one chain right behind the gate, so that the branches differ only by their own short trims: a
# branch's mix of wire and cells then stays near the partition ports', and the common path that hold checks
# between the top's registers share grows by the chain. The chain is as long as the branch that needs the
# least delay allows, less one cell.
proc branch_domain {name} {
    global branches root_gates
    set net [[lindex [dict get $branches $name] 0] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set inst_name [string map {\\ {}} [$inst getName]]
        if {$inst_name in $root_gates} { return $inst_name }
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} break
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

proc share_delays {before after} {
    global block branches delay_cells shared_delay_cell
    set means [dict create slow [branch_means slow] fast [branch_means fast]]
    set target [latest_ports $means]
    set step [dict get $delay_cells $shared_delay_cell]
    set least {}
    dict for {name value} [dict get $means slow] {
        set domain [branch_domain $name]
        if {$domain eq ""} continue
        set need [expr {(([dict get $target slow] - $value) / [lindex $step 0] + \
            ([dict get $target fast] - [dict get $means fast $name]) / [lindex $step 1]) / 2}]
        if {![dict exists $least $domain] || $need < [dict get $least $domain]} { dict set least $domain $need }
    }
    uplevel #0 $before
    dict for {domain need} $least {
        set count [expr {int(floor($need)) - 1}]
        if {$count < 1} continue
        set gate [$block findInst [string map {/ \\/} $domain]]
        set output [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $gate} { lappend loads $iterm }
        }
        set previous $output
        lassign [$gate getLocation] x y
        for {set index 1} {$index <= $count} {incr index} {
            set delay [add_buffer $shared_delay_cell clock_shared_[string map {/ _} $domain]_$index $previous [list $x $y]]
            set previous [[$delay findITerm Y] getNet]
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $previous
        }
        puts [format "balance: %d shared delay cells behind %s, whose nearest branch needed %.1f" $count $domain $need]
    }
    uplevel #0 $after
}

# Before and after are scripts run around each round's edits: legalization and new parasitics.
proc balance_branches {rounds before after} {
    global branches chains delay_cells delay_serial
    set delay_serial 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_delay_(\d+)$} [$inst getName] -> number]} { set delay_serial [expr {max($delay_serial, $number)}] }
    }
    set steps $delay_cells
    set previous {}
    set target {}
    for {set round 0} {$round < $rounds} {incr round} {
        set means [dict create slow [branch_means slow] fast [branch_means fast]]
        if {$round == 0} {
            set target [latest_ports $means]
        } else {
            set steps [measured_steps $steps $means $previous]
        }
        foreach corner {slow fast} index {0 1} {
            set sorted [lsort -real [dict values [dict get $means $corner]]]
            puts [format "balance: round %d, %d branches from %.1f to %.1f ps at the %s corner, target %.1f ps, steps %s" \
                $round [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $corner [dict get $target $corner] \
                [join [lmap {master step} $steps {format "%s %.1f" $master [lindex $step $index]}] {, }]]
        }
        set changed 0
        set edits {}
        set counts {}
        dict for {name value} [dict get $means slow] {
            foreach master [dict keys $delay_cells] { dict set counts $name $master [chain_count [dict get $chains $name] $master] }
            dict set previous $name [dict create slow $value fast [dict get $means fast $name] counts [dict get $counts $name]]
        }
        dict for {name value} [dict get $means slow] {
            set wanted [best_counts $value [dict get $means fast $name] $target $steps [dict get $counts $name]]
            dict for {master count} $wanted {
                set change [expr {$count - [dict get $counts $name $master]}]
                if {$change} { lappend edits $name $master $change }
            }
        }
        if {![llength $edits]} break
        uplevel #0 $before
        foreach {name master change} $edits {
            for {set index 0} {$index < abs($change)} {incr index} {
                if {$change > 0} { add_delay $name $master } else { remove_delay $name $master }
                incr changed
            }
        }
        uplevel #0 $after
        puts "balance: round $round changed $changed delay cells"
    }
    set total 0
    dict for {name chain} $chains { incr total [llength $chain] }
    puts "balance: $total delay cells balance the branches"
}

# The steps of both delay cells at one corner, by least squares over the branches that changed in the last round.
proc measured_steps {steps means previous} {
    global chains delay_cells
    lassign [dict keys $delay_cells] first second
    set fitted {}
    foreach corner {slow fast} index {0 1} {
        set aa 0.0; set ab 0.0; set bb 0.0; set ay 0.0; set by 0.0
        dict for {name value} [dict get $means $corner] {
            set one [expr {[chain_count [dict get $chains $name] $first] - [dict get $previous $name counts $first]}]
            set two [expr {[chain_count [dict get $chains $name] $second] - [dict get $previous $name counts $second]}]
            if {!$one && !$two} continue
            set moved [expr {$value - [dict get $previous $name $corner]}]
            set aa [expr {$aa + $one * $one}]; set ab [expr {$ab + $one * $two}]; set bb [expr {$bb + $two * $two}]
            set ay [expr {$ay + $one * $moved}]; set by [expr {$by + $two * $moved}]
        }
        set determinant [expr {$aa * $bb - $ab * $ab}]
        foreach master [list $first $second] {
            set old [lindex [dict get $steps $master] $index]
            set nominal [lindex [dict get $delay_cells $master] $index]
            set value $old
            if {abs($determinant) > 1e-6} {
                set value [expr {$master eq $first ? ($ay * $bb - $by * $ab) / $determinant : ($by * $aa - $ay * $ab) / $determinant}]
            }
            dict lappend fitted $master [expr {min(max($value, $nominal * 0.75), $nominal * 1.35)}]
        }
    }
    return $fitted
}

# REPORT
proc report_branches {path} {
    global branches branch_pins chains
    set channel [open $path w]
    foreach corner {slow fast} {
        set means [branch_means $corner]
        dict for {name value} $means {
            set times [dict values [sink_insertions [dict get $branch_pins $name] $corner]]
            set kinds [lmap master [lsort -unique [lmap delay [dict get $chains $name] {[$delay getMaster] getName}]] \
                {format "%d %s" [chain_count [dict get $chains $name] $master] $master}]
            puts $channel [format "%s: %-44s %4d sinks, %2d delays, arrival min %.1f mean %.1f max %.1f ps, counted %.1f ps%s" \
                $corner $name [llength $times] [llength [dict get $chains $name]] [tcl::mathfunc::min {*}$times] [mean $times] \
                [tcl::mathfunc::max {*}$times] $value [expr {[llength $kinds] ? " ([join $kinds {, }])" : ""}]]
        }
    }
    close $channel
    puts [read [set channel [open $path]]]
    close $channel
}
