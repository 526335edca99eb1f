#!/bin/sh
# Each bad input must make scripts/sram_read.tcl fail, on the fault that it plants.
analysis=sram_read
verdict="sram read"
corner=fast
. tests/cases/analysis_cases.sh

# MISSING INPUT
run_case missing_slice_netlist "cannot run: missing netlist of cce_slice" FLAT_NETLIST_cce_slice=$cases/missing.v

# NO SRAM
# The sequencer's SRAMs are not slice SRAMs.
run_case sequencer_pattern "cannot run: no fakeregfile_128x64 in a slice matching u_seq" SRAM_INSTANCES=u_seq

finish
