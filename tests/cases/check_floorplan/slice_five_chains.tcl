source flow/cce_slice/setup.tcl
set scan_chains 5
