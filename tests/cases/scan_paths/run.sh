#!/bin/sh
# Each bad input must make scripts/scan_paths.tcl fail, on the fault that it plants.
analysis=scan_paths
verdict="scan paths"
corner=slow
. tests/cases/analysis_cases.sh

# MISSING INPUT
run_case missing_top_parasitics "cannot run: missing spef of volery_cce" FLAT_SPEF_volery_cce=$cases/missing.spef

# A REPAIR CELL ON A FALSE PATH
# Planting a cell leaves its net without parasitics, which the check refuses before it looks, so the case
# names the hold cells on these paths as setup repair's instead.
run_case repair_kind "setup repair cells on false paths, first" SETUP_REPAIR_KINDS=hold

finish
