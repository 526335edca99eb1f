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
# In shift the control gate is held open, so the control domain takes the undivided clock.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free, so that its paths to every scan flip-flop and clock gate test enable are timed with the
# other shift inputs. The functional paths, which it selects away in shift, are timed here as well.

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The tester drives and samples every port at 5 ns of the 10 ns shift cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]
set reset_names {rst_core_n rst_ctrl_n rst_full_n}
set timed_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $reset_names} {
        lappend timed_inputs $port
    }
}
set_input_delay {*}$outside -max 5000 $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# RESETS
# The zero input delay only starts the reset pins' paths on the scan clock. The bound below holds them.
set reset_pins [get_ports $reset_names]
set_input_delay -clock clk_scan 0 $reset_pins

# The reset pins stay asynchronous in shift and feed only the first stages of their synchronizers. The
# bound of one core cycle is kept, since it sizes the wire and not the shift cycle.
set_max_delay 889 -ignore_clock_latency -from $reset_pins

# An asynchronous pin has no hold relation with the clock, and the synchronizer resolves any edge.
set_false_path -hold -from $reset_pins
