#!/bin/sh
# Each bad input must make scripts/hold_classes.tcl fail, on the fault that it plants.
analysis=hold_classes
verdict="hold classes"
corner=fast
. tests/cases/analysis_cases.sh

# MISSING INPUT
run_case missing_top_parasitics "cannot run: missing spef of volery_cce" FLAT_SPEF_volery_cce=$cases/missing.spef

# NO HOLD BUFFERS
# A name pattern that no cell matches leaves nothing to classify.
run_case no_buffers "cannot run: no hold buffers match" HOLD_CELLS=spare_hold*

finish
