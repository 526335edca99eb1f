source flow/stages/load.tcl
source flow/stages/arrival.tcl
source flow/stages/view_tables.tcl
# The top's clock settings name the buffer that drives each partition's clock pin.
source flow/volery_cce/clock.tcl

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
# The clock pin is driven by the top's port tap buffer, not by the SDC's driving cell: with the SDC's BUFx2,
# its slew at SS was 32 ps against about 12 ps from the tap, and the slice's flops sat 13.7 ps later behind
# the pin at SS, and 6.3 ps at FF, than flat timing placed them on the sixth top layout. The top balanced its
# branches against the later figure, so its own registers came out 15 ps later than the partitions' at SS.
if {$::env(VIEW_PASS) eq "slew"} {
    set ::clock_tree_built 1
    read_mode_sdc func
    unset_case_analysis [get_ports scan_en]
    set_driving_cell -lib_cell $tap_buffer -pin Y [get_ports clk]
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
# instead, so that the cells behind it see the edge that the routed timing gave them. The clock tree is built,
# so the model keeps its measured insertion.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_mode_sdc func
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
# scan_en is timed in shift alone, so its case analysis is lifted and the view carries its checks for the
# chip's shift mode.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
view_input_slews $slew_file

# The SDC's loads are timed wrongly until the parasitics are read again after it.
read_spef $build_dir/final.spef

# FLOP INSERTION
# The top balances its branches against each partition's flops, counted at the partition's clock pin plus
# their mean insertion behind it, which is taken here under the views' conditions.
set insertion_file $dir/insertion_$tag.txt
report_insertion $insertion_file default
view_write_text $insertion_file [regsub -all -line {^default:} [view_file_text $insertion_file] "$role:"]

# VIEWS
# The fast view, which the chip times hold with, takes each output's earliest arrival, the others the latest.
set output_side [expr {$role eq "fast" ? "min" : "max"}]
write_timing_model -library_name ${level}_$tag -cell_name $level $dir/${level}_$tag.lib
view_derate_checks $dir/${level}_$tag.lib $build_dir/final.spef clk_core $slew_file
view_output_tables $dir/${level}_$tag.lib $build_dir/final.spef clk_core $output_side
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $dir/$level.lef
}
