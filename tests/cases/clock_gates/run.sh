#!/bin/sh
# Each bad input must make scripts/clock_gates.tcl fail, on the fault that it plants.
analysis=clock_gates
verdict="clock gates"
corner=fast
. tests/cases/analysis_cases.sh

# MISSING INPUT
run_case missing_sequencer_parasitics "cannot run: missing spef of cce_seq" FLAT_SPEF_cce_seq=$cases/missing.spef

# WRONG GATES
# A gate that the top does not have, and the root buffer in place of a gate.
run_case no_gate "cannot run: no clock gate matches u_clock/u_test_gate/u_cell" \
    "CLOCK_GATES=u_clock/u_ctrl_gate/u_cell u_clock/u_test_gate/u_cell"
run_case root_buffer "cannot run: clock_root is a BUF" CLOCK_GATES=clock_root

finish
