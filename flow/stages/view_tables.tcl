# VIEW TABLES
# write_timing_model writes its arcs with the derates set aside. Two kinds of figure are measured again in the
# view's own session and written into the model after it.
#
# Setup and hold at the inputs. A timing check takes no cell or net derate where the model is used, so the
# block's own derate on the data path behind an input and on the clock path to its capture registers must be
# in the check's value. Without it, the top read a slice's link-input hold about 15 ps better than flat
# timing did (lnk_rsp_data[114] on the slice's ninth layout at FF: 25.3 ps without derates, 10.7 ps with them).
# Each setup and hold value takes the difference between the figure with the block's derates and without.
#
# Clock-to-output. write_timing_model moves only the driving cell's delay with the load, taken as a lump at
# the driver, and keeps the port wire's delay at its unloaded value. The load that the chip puts on a pin sits
# at the far end of that wire, so each output's delay and transition are measured at every table load, with
# the load beyond the pin's own capacitance set on the port. The parasitics are read again after each load,
# because their reduction keeps the loads that stood when they were read. These arcs stay without derates,
# since the chip's cell derate applies to them.
#
# Both measurements time every port against the clock port with zero delay outside, as the model is written.

proc view_file_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc view_write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# The text of a pin's group in the model, with its first and last character.
proc view_pin_block {text name} {
    set start [string first "    pin(\"$name\") \{" $text]
    if {$start < 0} { return {} }
    set end [string first "\n    \}\n" $text $start]
    if {$end < 0} { error "the model's pin $name has no end" }
    return [list $start $end [string range $text $start $end]]
}

proc view_port_context {clock} {
    set_input_delay 0 -clock $clock [all_inputs -no_clocks]
    set_output_delay 0 -clock $clock [all_outputs]
}

# {check port edge} -> the check's value in ps, the worst over the port's paths: setup is data minus clock
# plus the register's setup, hold is clock minus data plus the register's hold.
proc view_check_figures {} {
    set figures {}
    foreach port [get_ports [all_inputs -no_clocks]] {
        set pin [sta::get_port_pin_error port $port]
        foreach edge {rise fall} {
            foreach side {max min} check {setup hold} {
                foreach path_end [find_timing_paths -${edge}_from $pin -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1] {
                    set data [sta::time_sta_ui [$path_end data_arrival_time]]
                    set clock [sta::time_sta_ui [$path_end target_clk_delay]]
                    set margin [sta::time_sta_ui [$path_end margin]]
                    set value [expr {$side eq "max" ? $data - $clock + $margin : $clock - $data + $margin}]
                    set key [list $check [get_full_name $port] $edge]
                    if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
                        dict set figures $key $value
                    }
                }
            }
        }
    }
    return $figures
}

# Adds to each setup and hold value of the model the change that the block's derates make to it. The derates
# must be set, and are removed on return.
proc view_derate_checks {model_file spef clock} {
    view_port_context $clock
    read_spef $spef
    set derated [view_check_figures]
    unset_timing_derate
    set plain [view_check_figures]
    set text [view_file_text $model_file]
    set changed 0
    set least ""
    set most ""
    dict for {key value} $derated {
        lassign $key check name edge
        if {![dict exists $plain $key]} { error "views: $check at $name ($edge) has no path without derates" }
        set difference [expr {$value - [dict get $plain $key]}]
        set found [view_pin_block $text $name]
        if {![llength $found]} { error "views: the model has no pin $name" }
        lassign $found start end block
        set type_at [string first "timing_type : ${check}_rising;" $block]
        if {$type_at < 0} { error "views: the model has no $check arc at $name" }
        set table_at [string first "${edge}_constraint(scalar) \{" $block $type_at]
        set values_at [string first "values(\"" $block $table_at]
        set values_end [string first "\")" $block $values_at]
        if {$table_at < 0 || $values_at < 0 || $values_end < 0} {
            error "views: no scalar $edge constraint in the $check arc at $name"
        }
        set old [string range $block [expr {$values_at + 8}] [expr {$values_end - 1}]]
        set block [string replace $block [expr {$values_at + 8}] [expr {$values_end - 1}] \
            [format %.5f [expr {$old + $difference}]]]
        set text [string replace $text $start $end $block]
        incr changed
        if {$least eq "" || $difference < $least} { set least $difference }
        if {$most eq "" || $difference > $most} { set most $difference }
    }
    view_write_text $model_file $text
    puts [format "views: %d setup and hold values take the block's derates, from %+.2f to %+.2f ps" \
        $changed $least $most]
    return $changed
}

proc view_table_values {text} {
    regexp {values\("([^"]*)"\)} $text -> values
    return [split [string map {" " ""} $values] ,]
}

# Measures each output's delay and transition at every load of its tables, without derates, and writes them
# into the model.
proc view_output_tables {model_file spef clock} {
    view_port_context $clock
    set text [view_file_text $model_file]
    set outputs {}
    set step_count 0
    foreach port [get_ports [all_outputs]] {
        set name [get_full_name $port]
        set found [view_pin_block $text $name]
        if {![llength $found]} continue
        set block [lindex $found 2]
        if {![regexp {capacitance : ([0-9.eE+-]+);} $block -> own_cap]} continue
        if {![regexp {cell_rise\(\w+\) \{\s*index_1\("([^"]*)"\)} $block -> index]} continue
        set loads [split [string map {" " ""} $index] ,]
        dict set outputs $name [list $own_cap $loads]
        set step_count [expr {max($step_count, [llength $loads])}]
    }

    # Step -1 is the pin with no load of its own. Table loads below the pin's own capacitance are never seen,
    # so the figures there are drawn on the line through the unloaded figure and the first table load above
    # it, which keeps interpolation exact at both ends of that span.
    set measured {}
    for {set step -1} {$step < $step_count} {incr step} {
        dict for {name facts} $outputs {
            lassign $facts own_cap loads
            set load [expr {$step < 0 ? 0.0 : max(0.0, [lindex $loads $step] - $own_cap)}]
            set_load $load [get_ports $name]
        }
        read_spef $spef
        dict for {name facts} $outputs {
            lassign $facts own_cap loads
            if {$step >= 0 && [lindex $loads $step] < $own_cap} continue
            set pin [sta::get_port_pin_error port [get_ports $name]]
            set vertex [lindex [$pin vertices] 0]
            foreach edge {rise fall} {
                set path_end [lindex [find_timing_paths -${edge}_to $pin -path_delay max -group_path_count 1 \
                    -endpoint_path_count 1] 0]
                if {$path_end eq ""} continue
                set delay [sta::time_sta_ui [$path_end data_arrival_time]]
                set slew [sta::time_sta_ui [$vertex slew $edge max]]
                dict set measured $name $edge $step [list $delay $slew]
            }
        }
    }

    set replaced 0
    dict for {name edges} $measured {
        lassign [view_pin_block $text $name] start end block
        lassign [dict get $outputs $name] own_cap loads
        dict for {edge figures} $edges {
            if {![dict exists $figures -1]} { error "views: $name ($edge) has no unloaded figure" }
            foreach table [list cell_$edge ${edge}_transition] column {0 1} {
                set table_at [string first "$table\(" $block]
                set values_at [string first "values(\"" $block $table_at]
                set values_end [string first "\")" $block $values_at]
                if {$table_at < 0 || $values_at < 0 || $values_end < 0} { error "views: $name has no $table table" }
                set values [view_table_values [string range $block $values_at [expr {$values_end + 1}]]]
                set first [lindex [lsort -integer [lsearch -all -inline -not [dict keys $figures] -1]] 0]
                set unloaded [lindex [dict get $figures -1] $column]
                set above [lindex [dict get $figures $first] $column]
                set slope [expr {($above - $unloaded) / ([lindex $loads $first] - $own_cap)}]
                for {set step 0} {$step < [llength $loads]} {incr step} {
                    if {[dict exists $figures $step]} {
                        set value [lindex [dict get $figures $step] $column]
                    } else {
                        set value [expr {$unloaded + $slope * ([lindex $loads $step] - $own_cap)}]
                        if {$column == 1} { set value [expr {max(1.0, $value)}] }
                    }
                    lset values $step [format %.5f $value]
                }
                set block [string replace $block [expr {$values_at + 8}] [expr {$values_end - 1}] [join $values ,]]
                incr replaced
            }
        }
        set text [string replace $text $start $end $block]
    }
    view_write_text $model_file $text
    puts "views: [dict size $measured] outputs measured at each table load, $replaced tables replaced"
    return $replaced
}
