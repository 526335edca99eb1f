source flow/stages/load.tcl
source flow/stages/report.tcl
source flow/stages/arrival.tcl
load_stage repaired
source flow/$level/clock.tcl
set_platform_rc
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set_platform_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $::env(ROUTE_ADJUSTMENT)
file mkdir $build_dir/reports
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage global_route
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
# The scan enable's hold is repaired with the rest, with its case analysis lifted and its setup set aside, as in
# the repair stage.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
set_platform_dont_use
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_timing.rpt
check_placement -verbose

# ANTENNAS
# ASAP7's technology LEF has no antenna rules, so the check finds nothing and no diode is placed.
check_antennas -report_file $build_dir/reports/antenna.rpt

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/route_maze.log \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $build_dir/reports/antenna_routed.rpt
write_db $build_dir/routed.odb
