# scan_en held at 1, as shift was constrained before it was timed.
set_case_analysis 1 [get_ports scan_en]
