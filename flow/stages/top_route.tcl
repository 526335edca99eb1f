source flow/stages/load.tcl
source flow/stages/report.tcl
source flow/stages/arrival.tcl
source flow/stages/top_level.tcl
load_stage balanced
source flow/$level/clock.tcl
set_platform_rc
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set_platform_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# The band and the channels leave few free sites next to the link and NoC pins, so legalization may move the
# repair's buffers further than the tool's default of 500 sites and 100 rows.
set hold_displacement {2000 400}

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $::env(ROUTE_ADJUSTMENT)
file mkdir $build_dir/reports
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage global_route

# Slew keeps the same margin as in the repair stage, for the detailed routes to come.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement $hold_displacement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
# The scan shift paths take their first hold repair here, on the balanced tree.
unset_dont_use [get_lib_cells $hold_cells]
free_scan_enable
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -repair_tns 100 \
    -max_buffer_percent 40
hold_scan_enable
set_platform_dont_use
global_route -start_incremental
detailed_placement -max_displacement $hold_displacement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_timing.rpt
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/route_maze.log \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# ANTENNAS
# ASAP7's technology LEF has no antenna rules, so the check finds nothing and no diode is placed. It reads the
# detailed routes only, because on this top's global routes it stopped with ANT-0008 (no routing found)
# although global routing had finished without overflow.
check_antennas -report_file $build_dir/reports/antenna_routed.rpt
write_db $build_dir/routed.odb
