# VIEW TABLES
# write_timing_model writes its arcs with the derates set aside, and its setup and hold values as scalars at
# the slews that stood at the inputs. Two kinds of figure are measured again in the view's own session and
# written into the model after it.
#
# Setup and hold at the inputs, in tables by the input's slew. A timing check takes no cell or net derate where
# the model is used, so the block's own derate on the data path behind an input and on the clock path to its
# capture registers must be in the check's value. Without it, the top read a slice's link-input hold about
# 15 ps better than flat timing did (lnk_rsp_data[114] on the slice's ninth layout at FF: 25.3 ps without
# derates, 10.7 ps with them). A scalar value holds only at the slew it was taken at, while the top drives
# some inputs far slower than the partition's own constraints assume: the sequencer's rst_n, taken at 30 ps
# and driven at 160 ps on the top's seventh layout, passes two hold cells whose delay grows with that slew,
# and its setup value at SS is 39 ps at 10 ps of slew and 98 ps at 160 ps. The top read 52 ps of slack on
# that path where flat timing read -0.1 ps. Each value is therefore measured with the derates at each slew
# of view_check_slews, and takes the difference between the figure without derates and the model's own value
# at the port's slew, so that the model's value stands where it was taken.
#
# Clock-to-output. write_timing_model moves only the driving cell's delay with the load, taken as a lump at
# the driver, and keeps the port wire's delay at its unloaded value. The load that the chip puts on a pin sits
# at the far end of that wire, so each output's delay and transition are measured at every table load, with
# the load beyond the pin's own capacitance set on the port. The parasitics are read again after each load,
# because their reduction keeps the loads that stood when they were read. These arcs stay without derates,
# since the chip's cell derate applies to them. A model has one table an arc, which the chip reads for early
# and late paths alike, while a corner's earliest and latest arrival differ by the cells' capacitance ranges
# (u_seq/rd_line[27] at FF: 174.0 ps early, 183.1 ps late). The fast view, which the chip times hold with,
# takes the earliest arrival; the slow and typical views, which it times setup with, take the latest.
#
# Both measurements time every port against the clock port with zero delay outside, as the model is written.

# The input slews of the setup and hold tables, in ps. They reach from below the partitions' own driving
# cell (about 13 ps) to beyond the slowest input that a top has given them (234 ps at SS). Between 32 and
# 160 ps they stand at most 48 ps apart, because linear interpolation between points at 64 and 128 ps missed
# the netlists by up to 0.96 ps at 96 ps.
set view_check_slews {8 16 32 48 80 112 160 256}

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

# Sets the input slews that the view's first session kept.
proc view_input_slews {path} {
    set channel [open $path]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line port edge side value
        set_input_transition -$edge -$side $value [get_ports $port]
    }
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

# Writes each setup and hold value of the model as a table by the input's slew, measured with the block's
# derates, as described above. The derates must be set, and are removed on return; the input slews are those
# of slew_file on return.
proc view_derate_checks {model_file spef clock slew_file} {
    global view_check_slews
    view_port_context $clock
    read_spef $spef
    set inputs [get_ports [all_inputs -no_clocks]]
    set derated {}
    foreach slew $view_check_slews {
        set_input_transition $slew $inputs
        dict set derated $slew [view_check_figures]
    }
    view_input_slews $slew_file
    unset_timing_derate
    set plain [view_check_figures]

    set text [view_file_text $model_file]
    set index [join [lmap slew $view_check_slews {format %.5f $slew}] {, }]
    set template "  lu_table_template(view_check_slew) \{\n"
    append template "    variable_1 : constrained_pin_transition;\n"
    append template "    index_1(\"$index\");\n  \}\n"
    set template_at [string first "  lu_table_template(" $text]
    if {$template_at < 0} { error "views: the model has no table template" }
    set text "[string range $text 0 [expr {$template_at - 1}]]$template[string range $text $template_at end]"

    set changed 0
    set least ""
    set most ""
    dict for {key value} $plain {
        lassign $key check name edge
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
        set own [string range $block [expr {$values_at + 8}] [expr {$values_end - 1}]]
        set values {}
        foreach slew $view_check_slews {
            if {![dict exists $derated $slew $key]} {
                error "views: $check at $name ($edge) has no path at an input slew of $slew ps"
            }
            set difference [expr {[dict get $derated $slew $key] - $value}]
            lappend values [format %.5f [expr {$own + $difference}]]
            if {$least eq "" || $difference < $least} { set least $difference }
            if {$most eq "" || $difference > $most} { set most $difference }
        }
        set table "${edge}_constraint(view_check_slew) \{\n"
        append table "          index_1(\"$index\");\n"
        append table "          values(\"[join $values {,}]\")"
        set block [string replace $block $table_at [expr {$values_end + 1}] $table]
        set text [string replace $text $start $end $block]
        incr changed
    }
    if {!$changed} { error "views: the model has no setup or hold value" }
    view_write_text $model_file $text
    puts [format "views: %d setup and hold values tabled at %s ps of input slew, from %+.2f to %+.2f ps\
        against the model's own" $changed [join $view_check_slews {, }] $least $most]
    return $changed
}

proc view_table_values {text} {
    regexp {values\("([^"]*)"\)} $text -> values
    return [split [string map {" " ""} $values] ,]
}

# Measures each output's delay and transition at every load of its tables, without derates, and writes them
# into the model: the earliest arrival for side min, the latest for max.
proc view_output_tables {model_file spef clock side} {
    if {$side ni {min max}} { error "views: no side $side" }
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
                set path_end [lindex [find_timing_paths -${edge}_to $pin -path_delay $side -group_path_count 1 \
                    -endpoint_path_count 1] 0]
                if {$path_end eq ""} continue
                set delay [sta::time_sta_ui [$path_end data_arrival_time]]
                set slew [sta::time_sta_ui [$vertex slew $edge $side]]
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
    puts "views: [dict size $measured] outputs measured at each table load ($side arrival), $replaced tables replaced"
    return $replaced
}
