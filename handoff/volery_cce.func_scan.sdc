# FUNCTIONAL-MODE SCAN INPUTS
# Read after the functional constraints by sign-off, by the flat timing and by every stage of the flow, so that
# no repair lands on these paths.

# In the functional mode scan_en is held at 0 by case analysis, so every scan flip-flop captures its D pin and
# the value at a scan input reaches no register: a setup path from a scan input, which ends at a scan data pin
# (SI), is false. scripts/scan_inputs.tcl (make scan-inputs) proves on the routed netlists of every level,
# linked flat, that each scan input reaches only SI pins, through buffers and the partitions' pins, and that
# each of those flip-flops takes its scan enable from scan_en through buffers alone. Hold keeps its check, and
# the shift mode times the same paths on clk_scan.
set_false_path -setup -from [get_ports scan_in*]
