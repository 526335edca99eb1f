source flow/stages/load.tcl
source flow/stages/top_level.tcl
source flow/stages/view_tables.tcl

# Each view is written in a session with its corner alone, because with several corners loaded every view
# takes the slow clock-to-output.
set role $::env(VIEW_ROLE)
set tag [dict get $corner_tags $role]
load_stage final [list $role]
set_platform_rc
read_spef $build_dir/final.spef
set dir $build_dir/views
file mkdir $dir
set slew_file $dir/input_slews_$tag.txt

# INPUT SLEWS
# The first session reads the SDC as it stands and keeps the slew that the driving cell gives each input port.
if {$::env(VIEW_PASS) eq "slew"} {
    set ::clock_tree_built 1
    read_mode_sdc func
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
    read_spef $build_dir/final.spef
    sta::worst_slack_cmd max
    set channel [open $slew_file w]
    foreach port [get_ports [all_inputs]] {
        set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
        foreach edge {rise fall} {
            foreach side {min max} {
                puts $channel [list [get_full_name $port] $edge $side [sta::time_sta_ui [$vertex slew $edge $side]]]
            }
        }
    }
    close $channel
    exit
}

# CONSTRAINTS
# The model must carry no driving cell, which write_timing_model would count into every arc that starts at
# the port, while the chip times its own driver into the pin. Each input takes its driving cell's slew
# instead. The port budgets are left out as well: write_timing_model sets its own delays at the ports, and a
# budget against the control clock would refer to the clock deleted below. The clock tree is built, so the
# model keeps its measured insertion.
set dropped {set_driving_cell set_input_delay set_output_delay}
foreach command $dropped {
    rename $command sdc_$command
    proc $command {args} {}
}
set ::clock_tree_built 1
read_mode_sdc func
foreach command $dropped {
    rename $command {}
    rename sdc_$command $command
}
# scan_en is timed in shift alone, so its case analysis is lifted and the view carries its checks for the
# chip's shift mode.
unset_case_analysis [get_ports scan_en]
view_input_slews $slew_file

# write_timing_model gives arcs only to clocks defined at a port of the block, so the AXI4-Lite ports would
# have none against the control clock, which is generated inside. Without that definition the core clock
# reaches the control domain through its gate, rising with each control edge, and the control ports and
# sinks are timed from the clock port.
delete_generated_clock [get_clocks clk_ctrl]
set_propagated_clock [all_clocks]

# The SDC's loads are timed wrongly until the parasitics are read again after it.
read_spef $build_dir/final.spef

# VIEWS
# The fast view, which the chip times hold with, takes each output's earliest arrival, the others the latest.
set output_side [expr {$role eq "fast" ? "min" : "max"}]
set library $dir/${level}_$tag.lib
write_timing_model -library_name ${level}_$tag -cell_name $level $library
view_derate_checks $library $build_dir/final.spef clk_core $slew_file
view_output_tables $library $build_dir/final.spef clk_core $output_side
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $dir/$level.lef
}

# INSERTION
# write_timing_model picks the earliest and latest sinks counting a partition's own insertion behind its
# clock pin, but writes their arrival without it. The clock port's insertion is written again with the
# latency that OpenSTA reports, which includes it, without the derates that the model leaves out.
unset_timing_derate
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set report [sta::redirect_string_end]
set insertion {}
set edge ""
foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
        set edge [expr {$from eq $to ? $from : ""}]
    } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
        dict set insertion min $edge $early
        dict set insertion max $edge $late
        set edge ""
    }
}
set channel [open $library]
set text [read $channel]
close $channel
foreach side {min max} {
    foreach edge {rise fall} {
        if {![dict exists $insertion $side $edge]} { error "no $edge latency of clk_core in the latency report" }
        set pattern [string map [list SIDE $side EDGE $edge] \
            {(timing_type : SIDE_clock_tree_path;(?:[^\x7d]*\x7d\s*)*?\s*cell_EDGE\(scalar\) \x7b\s*values\(")[^"]*(")}]
        if {[regsub $pattern $text "\\1[dict get $insertion $side $edge]\\2" text] != 1} {
            error "no $side clock tree path for a $edge edge in $library"
        }
    }
}
set channel [open $library w]
puts -nonewline $channel $text
close $channel
puts "insertion written to $library: $insertion"
