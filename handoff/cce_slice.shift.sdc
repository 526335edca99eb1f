# SCAN CLOCK
create_clock -name clk_scan -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it takes twice the cells' derate to cover the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# scan_en is left free, so that its paths to every scan flip-flop and clock gate test enable are timed with the
# other shift inputs. The functional paths, which it selects away in shift, are timed here as well.

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The top passes the tester's 5 ns of the 10 ns shift cycle on to every partition port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
