#!/bin/sh
# Each bad input must make scripts/crossings.tcl fail, on the fault that it plants.
analysis=crossings
verdict="crossings"
corner=fast
. tests/cases/analysis_cases.sh

# MISSING INPUT
run_case missing_slice_parasitics "cannot run: missing spef of cce_slice" FLAT_SPEF_cce_slice=$cases/missing.spef

# NO PARTITION
run_case no_partition "cannot run: no partition instance matches" CROSSING_INSTANCES=u_port*

finish
