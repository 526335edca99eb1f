# CLOCKS
create_clock -name clk_core -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it takes twice the cells' derate to cover the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Scan shift is off in functional operation, which also leaves every clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Written by 'make budget-sdc' (scripts/budget_sdc.tcl) from constraints/budgets.csv: change the table, not these
# lines. Each group's delays count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# LINK INPUTS
set group_ports [get_ports -filter "direction == input" {lnk_*}]
set_input_delay {*}$outside -max 533 $group_ports
set_input_delay {*}$outside -min 0 $group_ports

# LINK OUTPUTS
set group_ports [get_ports -filter "direction == output" {lnk_*}]
set_output_delay {*}$outside -max 533 $group_ports
set_output_delay {*}$outside -min 0 $group_ports

# LANE INPUTS
set group_ports [get_ports -filter "direction == input" {ob_valid ob_data}]
set_input_delay {*}$outside -max 533 $group_ports
set_input_delay {*}$outside -min 0 $group_ports

# LANE OUTPUTS
set group_ports [get_ports -filter "direction == output" {ird_data}]
set_output_delay {*}$outside -max 533 $group_ports
set_output_delay {*}$outside -min 0 $group_ports

# MERGE INPUTS
set group_ports [get_ports -filter "direction == input" {ir_valid ir_slot ir_beat}]
set_input_delay {*}$outside -max 533 $group_ports
set_input_delay {*}$outside -min 0 $group_ports

# MERGE OUTPUTS
set group_ports [get_ports -filter "direction == output" {ird_valid}]
set_output_delay {*}$outside -max 533 $group_ports
set_output_delay {*}$outside -min 0 $group_ports

# CHANNEL INPUTS
set group_ports [get_ports -filter "direction == input" {sh_* lc_*}]
set_input_delay {*}$outside -max 533 $group_ports
set_input_delay {*}$outside -min 0 $group_ports

# CHANNEL OUTPUTS
set group_ports [get_ports -filter "direction == output" {ob_free lc_free ret_* gce_*}]
set_output_delay {*}$outside -max 533 $group_ports
set_output_delay {*}$outside -min 0 $group_ports

# CONTROL INPUTS
set group_ports [get_ports -filter "direction == input" {clk_en rst_n rst_full_n gen}]
set_input_delay {*}$outside -max 533 $group_ports
set_input_delay {*}$outside -min 0 $group_ports

# STATUS OUTPUTS
set group_ports [get_ports -filter "direction == output" {busy stale error gen_draining}]
set_output_delay {*}$outside -max 533 $group_ports
set_output_delay {*}$outside -min 0 $group_ports

# SCAN INPUTS
set group_ports [get_ports -filter "direction == input" {scan_in}]
set_input_delay {*}$outside -max 533 $group_ports
set_input_delay {*}$outside -min 0 $group_ports

# SCAN OUTPUTS
set group_ports [get_ports -filter "direction == output" {scan_out}]
set_output_delay {*}$outside -max 533 $group_ports
set_output_delay {*}$outside -min 0 $group_ports

# SCAN ENABLE INPUTS
set group_ports [get_ports -filter "direction == input" {scan_en}]
set_input_delay {*}$outside -max 533 $group_ports
set_input_delay {*}$outside -min 0 $group_ports
