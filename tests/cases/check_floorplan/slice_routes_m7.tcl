source flow/cce_slice/setup.tcl
set max_routing_layer M7
