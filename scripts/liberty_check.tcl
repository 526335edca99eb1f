source flow/lib/platform.tcl
source flow/lib/design.tcl

set corner $::env(LIBERTY_CORNER)
set role [lindex [dict keys [dict filter $corner_tags value $corner]] 0]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_root/handoff"}]
set out_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "$build_root/checks"}]/liberty
file mkdir $out_dir
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set model [setting LIBERTY_MODEL $handoff_dir/${level}_$corner.lib]
set netlist [setting LIBERTY_NETLIST $handoff_dir/$level.v]
set parasitics [setting LIBERTY_SPEF $handoff_dir/$level.spef]
set slews [setting LIBERTY_SLEWS $build_dir/views/input_slews_$corner.txt]
set name ${level}_$corner

# The views table setup and hold by the input's slew. Besides the slews that the views were written at, every
# data input is timed at this slew, which lies between two of the tables' points, so that the tables and
# their interpolation are compared with the netlist where the top drives an input slower than the partition's
# own constraints do.
set table_slew 96

# The fast view, which the chip times hold with, holds each output's earliest arrival; the slow and typical
# views the latest. The other arrival is reported, not judged.
set output_kind [expr {$corner eq "FF" ? "clock_to_output_early" : "clock_to_output_late"}]

# TOLERANCE
# A model figure may differ from the netlist's by 1% or 0.5 ps, whichever is larger: the bar that sign-off
# sets for a rebuilt Liberty. Setup, hold, insertion and the clock-to-output tables are measured on this
# netlist with its parasitics and its slews at this corner when the views are written, so they differ only by
# rounding and by the interpolation between table loads.
proc allowed {figure} {
    return [expr {max(0.5, 0.01 * abs($figure))}]
}

set lines {}
proc say {text} {
    lappend ::lines $text
    puts $text
}

# INPUT SLEWS
# The views are written with no driving cell at any input, since the chip times its own driver into each
# pin, and with the slew that the driving cell gave the port in the routed timing. The model and the netlist
# are timed with the same slews and no driver, so that both start at the pin. A driver's delay into the pin
# is the chip's to time: the model sees the pin's capacitance lumped, the netlist sees the port's wire.
proc input_slews {} {
    global slews
    set found {}
    set channel [open $slews]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line port edge side value
        set pins [get_ports -quiet $port]
        if {![llength $pins]} { error "$slews names a port $port that the design lacks" }
        set_input_transition -$edge -$side $value $pins
        dict incr found $port
    }
    close $channel
    if {![dict exists $found clk] || [dict get $found clk] != 4} { error "$slews lacks the clock port's slews" }
}

# MEASUREMENT
# Every figure is taken from the edge at the clock port, with the port's input delay at zero, as the model is
# written: setup and hold with the level's derates, the rest without. The chip adds its own uncertainty, and
# its derates to the delay arcs.
proc time_ps {value} {
    return [sta::time_sta_ui $value]
}

proc port_figures {{suffix ""} {outputs 1}} {
    set figures {}
    foreach port [get_ports [all_inputs -no_clocks]] {
        set pin [sta::get_port_pin_error port $port]
        foreach edge {rise fall} {
            foreach side {max min} check {setup hold} {
                set found {}
                foreach path_end [find_timing_paths -${edge}_from $pin -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1] {
                    set data [time_ps [$path_end data_arrival_time]]
                    set clock [time_ps [$path_end target_clk_delay]]
                    set margin [time_ps [$path_end margin]]
                    set value [expr {$side eq "max" ? $data - $clock + $margin : $clock - $data + $margin}]
                    if {$found eq "" || $value > $found} { set found $value }
                }
                if {$found ne ""} { dict set figures [list $check$suffix [get_full_name $port] $edge] $found }
            }
        }
    }
    if {!$outputs} { return $figures }
    foreach port [get_ports [all_outputs]] {
        set pin [sta::get_port_pin_error port $port]
        foreach edge {rise fall} {
            foreach side {max min} kind {clock_to_output_late clock_to_output_early} {
                set path_end [lindex [find_timing_paths -${edge}_to $pin -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1] 0]
                if {$path_end ne ""} {
                    dict set figures [list $kind [get_full_name $port] $edge] [time_ps [$path_end data_arrival_time]]
                }
            }
        }
    }
    return $figures
}

# The earliest and latest arrival at any register or SRAM clock pin, a macro's own insertion included.
proc insertion_figures {} {
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -digits 4
    set text [sta::redirect_string_end]
    set figures {}
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set edge [expr {$from eq $to ? $from : ""}]
        } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
            foreach kind {insertion_min insertion_max} value [list $early $late] op {min max} {
                set key [list $kind clk $edge]
                if {[dict exists $figures $key]} { set value [tcl::mathfunc::$op $value [dict get $figures $key]] }
                dict set figures $key $value
            }
            set edge ""
        }
    }
    return $figures
}

proc set_context {} {
    set_input_delay 0 -clock clk_core [all_inputs -no_clocks]
    set_output_delay 0 -clock clk_core [all_outputs]
}

# RUN
if {[catch {
    foreach {what file} [list model $model netlist $netlist parasitics $parasitics slews $slews] {
        if {![file exists $file]} { error "missing $what $file" }
    }
    say "liberty model $name: $model, netlist $netlist, parasitics $parasitics"

    # LIBRARIES
    read_platform_liberty [list $role]
    if {[is_top $level]} {
        foreach partition [dict keys $partition_instances] {
            read_liberty $handoff_dir/${partition}_$corner.lib
        }
    }
    read_liberty $model
    set cell [sta::find_liberty_cell $level]
    if {$cell eq "NULL" || [[$cell liberty_library] name] ne $name} {
        error "$model holds no cell $level in a library $name"
    }

    # MODEL
    # The model stands alone in a wrapper that joins each of its pins to a port of the same name, so that it
    # is timed as the chip times it.
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        regsub {\[.*$} [$port name] {} pin_name
        set direction [get_property $port direction]
        if {$direction ni {input output}} { error "pin $pin_name is $direction" }
        set range ""
        if {[$port is_bus]} {
            set indices {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                regexp {\[([0-9]+)\]$} [[$members next] name] -> index
                lappend indices $index
            }
            $members finish
            set range "\[[lindex $indices 0]:[lindex $indices end]\] "
        }
        lappend declarations "  $direction $range$pin_name;"
        lappend connections ".$pin_name\($pin_name\)"
        lappend port_names $pin_name
    }
    $ports finish
    set wrapper $out_dir/${name}_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module liberty_wrapper ([join $port_names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $level model ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design liberty_wrapper
    create_clock -name clk_core -period 889 [get_ports clk]
    set_propagated_clock [all_clocks]
    input_slews
    set_load 4 [all_outputs]
    set_context
    set model_figures [dict merge [port_figures] [insertion_figures]]
    set_input_transition $table_slew [all_inputs -no_clocks]
    set model_figures [dict merge $model_figures [port_figures _at_$table_slew 0]]

    # NETLIST
    # The level's functional constraints, with its scan-input exceptions where it has them, are read as the
    # views read them, without driving cells and port budgets. A zero delay at every port takes the budgets'
    # place, and scan_en is left free, as in the views.
    read_verilog $netlist
    link_design $level
    set dropped {set_driving_cell set_input_delay set_output_delay}
    foreach command $dropped {
        rename $command sdc_$command
        proc $command {args} {}
    }
    set ::clock_tree_built 1
    foreach file [mode_sdcs $level func] { read_sdc $file }
    foreach command $dropped {
        rename $command {}
        rename sdc_$command $command
    }
    unset_case_analysis [get_ports scan_en]

    # The core clock reaches the control domain through its gate, as in the model. With the control clock
    # generated, the setup figures of its captures came out one core cycle off, and OpenSTA's latency report
    # adds the clock's source latency to a latency that it already counts from the clock port.
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} { delete_generated_clock $clock }
    }
    set_propagated_clock [all_clocks]
    input_slews
    read_spef $parasitics
    set_context
    # Setup and hold carry the level's derates, since a timing check takes no derate where the model is used;
    # clock-to-output and insertion are taken without them, since the chip derates those arcs itself.
    set derated [port_figures]
    set_input_transition $table_slew [all_inputs -no_clocks]
    set derated [dict merge $derated [port_figures _at_$table_slew 0]]
    input_slews
    unset_timing_derate
    set netlist_figures [dict merge [port_figures] [insertion_figures]]
    dict for {key value} $derated {
        if {[lindex $key 0] ni {clock_to_output_late clock_to_output_early}} { dict set netlist_figures $key $value }
    }
} message]} {
    say "liberty check $name: CANNOT RUN: $message"
    exit 1
}

# COMPARISON
# The model has one clock-to-output table, which serves early and late paths alike: the corner's kind is
# judged, the other reported against the netlist's other arrival.
set judged [list setup hold setup_at_$table_slew hold_at_$table_slew $output_kind insertion_min insertion_max]
set channel [open $out_dir/$name.tsv w]
puts $channel "kind\tport\tedge\tmodel_ps\tnetlist_ps\tdifference_ps\tover"
set worst {}
set counts {}
set overs {}
set misses {}
foreach key [lsort -unique [concat [dict keys $model_figures] [dict keys $netlist_figures]]] {
    lassign $key kind port edge
    set from_model [expr {[dict exists $model_figures $key] ? [dict get $model_figures $key] : ""}]
    set from_netlist [expr {[dict exists $netlist_figures $key] ? [dict get $netlist_figures $key] : ""}]
    if {$from_model eq "" || $from_netlist eq ""} {
        if {$kind in $judged} {
            lappend misses "$kind $port $edge: [expr {$from_model eq "" ? "no arc in the model" : "no path in the netlist"}]"
        }
        puts $channel [join [list $kind $port $edge $from_model $from_netlist ""] \t]
        continue
    }
    set difference [expr {$from_model - $from_netlist}]
    set over [expr {abs($difference) > [allowed $from_netlist]}]
    puts $channel [join [list $kind $port $edge [format %.3f $from_model] [format %.3f $from_netlist] \
        [format %.3f $difference] [expr {$over ? "over" : ""}]] \t]
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference $port $edge $from_model $from_netlist]
    }
    dict incr counts $kind
    dict incr overs $kind $over
}
close $channel

set failed_kinds {}
foreach kind [concat $judged [lsearch -all -inline -not -exact {clock_to_output_late clock_to_output_early} $output_kind]] {
    if {![dict exists $worst $kind]} {
        say [format "%-21s no arcs" $kind]
        if {$kind in $judged} { lappend failed_kinds $kind }
        continue
    }
    lassign [dict get $worst $kind] difference port edge from_model from_netlist
    set over [dict get $overs $kind]
    if {$kind ni $judged} {
        set mark "not judged"
    } elseif {$over} {
        set mark "$over OVER"
        lappend failed_kinds $kind
    } else {
        set mark ok
    }
    say [format "%-21s %5d arcs, worst %+7.2f ps at %s %s (model %.2f, netlist %.2f ps) %s" \
        $kind [dict get $counts $kind] $difference $port $edge $from_model $from_netlist $mark]
}
foreach miss [lrange $misses 0 19] { say "missing: $miss" }
if {[llength $misses] > 20} { say "missing: [expr {[llength $misses] - 20}] more in $out_dir/$name.tsv" }

if {[llength $failed_kinds] || [llength $misses]} {
    say "liberty check $name: FAIL, [join $failed_kinds {, }] over 1% or 0.5 ps or without arcs,\
        [llength $misses] arcs missing"
    set status 1
} else {
    say "liberty check $name: PASS within 1% or 0.5 ps"
    set status 0
}
set channel [open $out_dir/$name.txt w]
puts $channel [join $lines \n]
close $channel
exit $status
