Release 1.0
===========

Release 1.0 of Volery-CCE is the block as `make signoff` builds and checks it from a clean checkout, with the tools,
kit and settings below. The release commit is given in the README's release section.

Tools
-----

These are the versions installed on the build machine, as each tool reports them.

======================= ================================= ========================================================
tool                    version                           used for
======================= ================================= ========================================================
`signoff`               1.6d                              sign-off of every level
Yosys                   0.69+post (v0.69)                 synthesis, with its built-in `read_slang`
OpenROAD                26Q2                              floorplan to views, scan trace, figures
OpenSTA                 3.1.0                             synthesis reports, flat timing, clock table, budgets,
                                                          power, timing model check
Verilator               5.046 (2026-02-28)                scan shift and gate-level power runs
Icarus Verilog          13.0                              four-state reset simulation
KLayout                 0.30.8, Python module 0.30.12     GDS stream-out and merge
Python                  3.11.7                            the project's own checks
C compiler              Debian 12.4.0                     Verilator builds and the Murphi models
rumur                   not installed                     `make model`, which cannot run on this machine
======================= ================================= ========================================================

Kit
---

The ASAP7 platform of the OpenROAD flow is used where it lies, under `$FLOW_HOME/platforms/asap7`.

- Technology LEF `asap7_tech_1x_201209` and cell LEFs `asap7sc7p5t_28_*_1x_220121a` for LVT, SLVT and RVT.
- NLDM Liberty at SS, TT and FF, dated 211120 (AO, OA, SIMPLE), 220122 (INVBUF) and 220123 (SEQ).
- The SRAM `fakeregfile_128x64`, which has a typical view only and is derated by 10% at SS and FF in the
  constraints of every level and mode.

Threads
-------

========================= ======= ======================= ============================================================
setting                   threads where it is set         what uses it
========================= ======= ======================= ============================================================
`PHYSICAL_THREADS`        8       `flow/physical.mk`      every OpenROAD stage, from floorplan to views, at every level
`FLAT_THREADS`            4       `flow/checks.mk`        `flat-timing`, `clock-table`, `crossings`, `sram-read`,
                                                          `clock-gates`, `hold-classes`
`SYNTH_THREADS`           1       `flow/synth/            the synthesis stage's timing report
                                  settings.mk`
fixed in the target       4       `flow/checks.mk`        `scan-inputs`
fixed in the target       2       `flow/checks.mk`,       `budgets`, `check-liberty`, `idle-breakdown`
                                  `flow/handoff.mk`
fixed in the target       1       `flow/checks.mk`        `figures`
script default            4       power activity script   Verilator build and OpenSTA of `idle-power` and `sram-power`
script default            2       scan shift script       Verilator build of `check-scan`
script default            2       model runner            `make model`, one thread for each run that must find a fault
========================= ======= ======================= ============================================================

Stage times
-----------

The run table has no column for time. Four of the times below are in its notes, and the others are in the run
records of the layouts named. The released layouts (the slice's layout-7, the sequencer's layout-3 and the top's
layout-4, built at 7c5fca9) have no stage times in a committed record, apart from their sign-off runs. The stage
runner writes each stage's time as the last line of its log, and `make signoff` writes the start and end of each
of its steps, so the times of the release build can be entered here from that build.

============================================ =========== ========== ======= ================= ============================================
stage                                        level       layout     commit  time              record
============================================ =========== ========== ======= ================= ============================================
synthesis, 1 thread                          slice       synth-1    66b5611 35 s              First synthesis
synthesis, 1 thread                          sequencer   synth-1    66b5611 128 s             First synthesis
synthesis, 1 thread                          top         synth-1    66b5611 36 s              First synthesis
floorplan, scan, placement, views, 8 threads slice       place-1    66b5611 32, 30, 114, 35 s Placement of the three levels
floorplan, scan, placement, views, 8 threads sequencer   place-1    66b5611 36, 34, 464, 51 s Placement of the three levels
floorplan, scan, placement, 8 threads        top         place-1    66b5611 36, 31, 149 s     Placement of the three levels
clock tree, 8 threads                        slice       layout-3   eba2a95 112 s             Closing the partitions' clock trees and hold
repair, 8 threads                            slice       layout-3   eba2a95 84 s              Closing the partitions' clock trees and hold
routing, 8 threads                           slice       layout-3   eba2a95 1,102 s           Closing the partitions' clock trees and hold
repair after routing                         slice       layout-3   eba2a95 1,186 s           the run table
finishing, 8 threads                         slice       layout-3   eba2a95 80 s              Closing the partitions' clock trees and hold
views, 8 threads                             slice       layout-3   eba2a95 210 s             Closing the partitions' clock trees and hold
clock tree                                   sequencer   layout-1   6eb440d 263 s             First layout of the partitions
repair                                       sequencer   layout-1   6eb440d 448 s             First layout of the partitions
detailed routing                             sequencer   layout-2   4cf0036 3,290 s           the run table
finishing                                    sequencer   layout-1   6eb440d 176 s             First layout of the partitions
repair                                       top         layout-1   6c63022 163 s             First layout of the top level
routing                                      top         layout-3   8372f66 1,287 s           the run table
repair after routing                         top         layout-3   19ca8cc 1,211 s           the run table
finishing, extraction, GDS and merge         top         layout-1   6c63022 168 s             First layout of the top level
sign-off                                     slice       layout-7   7c5fca9 490 s             the sign-off excerpt
sign-off                                     sequencer   layout-3   7c5fca9 649 s             the sign-off excerpt
sign-off                                     top         layout-4   7c5fca9 674 s             the sign-off excerpt
`make check-scan`                            every level 6, 2 and 3 8207b78 333 s             Scan shift, four-state and netlist checks
============================================ =========== ========== ======= ================= ============================================

A sign-off time is the time at which its last check finished, as the excerpt prints it. The layouts of
`make check-scan` are the slice's, the sequencer's and the top's.

Sign-off run
------------

`make signoff` builds every level from what is committed, signs off each level and then runs the project's own
checks. Each stage of the flow is redone only when the content of its inputs has changed, so from an empty build
folder it builds everything.

============================ =====================================================================================
step                         what it runs
============================ =====================================================================================
layouts                      `make final-cce_slice final-cce_seq final-volery_cce`, every stage of every level
handoff                      `make handoff`, which gathers every level's views into build/handoff, so that the
                             top's rebuilt check compares the committed hand-off views with the views just built
sign-off                     `signoff run signoff/LEVEL.toml --out build/so_LEVEL --record` for the slice, the
                             sequencer and then the top, which writes each level's main figures to the sign-off
                             table
own checks                   `flat-timing`, `clock-table`, `figures`, `idle-power`, `sram-power`, `scan-inputs`,
                             `check-scan`, `check-four-state`, `budgets` and `check-liberty`, in that order, on
                             the layouts just built
============================ =====================================================================================

The run stops at the first failure, which is a verdict of FAIL or ERROR or an own check that fails. A verdict of
OPEN, where every miss stands on the pending list, goes on. An own check that fails is treated the same way when
`scripts/open_step.sh` finds in its output every verdict that the check must give and finds each miss to be of
the kind that a row of the pending list names: `flat-timing` with the row `flat_timing` (functional mode only,
both shift verdicts PASS), `clock-table` with `port_register_spread` (every miss a port-register spread) and
`budgets` with `port_budgets` (both corners' verdicts given, and each partition's SDC following the table). Such
a step is written as OPEN and the run goes on. The start, end or OPEN of every step is written to
`build/signoff_steps.txt`, and the run ends with the line "make signoff passed", or "make signoff ended OPEN"
followed by the open steps. The script was seen to refuse five altered logs (runs/release/open_step_probe.txt).

Steps run side by side where they read different files, up to `SIGNOFF_JOBS` (6) at once: the layouts step
builds the slice and the sequencer together, the partitions' sign-offs run together before the top's, and the
own checks run beside them in four chains (the flat checks, which share build/flat, one after another; the two
power checks; figures, `check-scan` and `check-four-state`; and `budgets` and `check-liberty` alone). Each
OpenROAD stage keeps its fixed 8 threads and each check its own count. After a failure no further step starts,
and the run fails once the steps already running have ended. `scripts/signoff_step.sh` runs each step and keeps
its output in `build/signoff_logs/`.

`make signoff` does not run the following:

- `signoff run --release`, which applies the release bars and allows nothing open. At a release the two extra
  runs of the testbench (`gen_wrap` and `reset_overlap`) no longer count for coverage and mutants.
- `make model`, the protocol and pipeline models.
- `make check-floorplan`, `make check-own-cases` and the other targets that run the bad inputs of
  `tests/cases`.
- The analyses `crossings`, `sram-read`, `clock-gates`, `hold-classes` and `idle-breakdown`.
- `make handoff-record` and `make pictures`.

Checks not run
--------------

Every check of the release that was not run, or could not run, is listed here with its reason at the release.

+-------------------------+-------------+-----------------------------------+-----------------------------------+
| check                   | level       | reason                            | what covers it instead            |
+=========================+=============+===================================+===================================+
|                         |             |                                   |                                   |
+-------------------------+-------------+-----------------------------------+-----------------------------------+
