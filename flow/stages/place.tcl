source flow/stages/load.tcl
source flow/stages/stitch.tcl
source flow/stages/report.tcl
load_stage scan
read_constraints
set_platform_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_no_chain_end

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
optimize_mirroring

# Repair's buffers join the supplies here, or they would stand unpowered.
global_connect

# REPORTS
estimate_parasitics -placement
report_stage place
save_layout_picture $build_dir/placed.png
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
