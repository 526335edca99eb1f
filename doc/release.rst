Release 1.0
===========

Release 1.0 of Volery-CCE is the block as `make signoff` builds and checks it from a clean checkout, with the tools,
kit and settings below. The release commit is 4bee718, as the README's release section says.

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

The release build ran `make -j2 signoff` in a fresh clone at 8ae4486 with an empty build folder, from
07:06:58 to 10:30:21 UTC on 2026-12-23: the layouts step took 3 h 1 min (10,866 s) and the hand-off step 22 min,
with the slice and the sequencer built side by side, each stage at 8 threads, and make's other job building the
top's synthesis. That run was then stopped as the slice's sign-off began, and `make signoff` went on in the same
clone at 4bee718, which changes only the order of `make signoff`'s steps, the CI's sign-off folders and
documents after 8ae4486; its layouts and hand-off steps found every stage up to date (8 s and 13 s). Each
stage's time below is the stage runner's, from the first run's output. Other runs shared the machine at times:
the four clock and hold analyses (4 threads) from 07:13 to 07:50, the idle breakdown from 07:52 to 07:58 and a CI
dry run (8 threads at most) from 08:46 to 09:07.

============ ============ ==========
level        stage          time (s)
============ ============ ==========
slice        synth                39
slice        floorplan            19
slice        scan                 18
slice        place                81
slice        cts                  80
slice        abstract             25
slice        repair               89
slice        route               868
slice        eco                 984
slice        final                87
slice        views               612
sequencer    synth               108
sequencer    floorplan            21
sequencer    scan                 17
sequencer    place               377
sequencer    cts                 226
sequencer    abstract             53
sequencer    repair              332
sequencer    route             2,455
sequencer    eco               2,107
sequencer    final               212
sequencer    views             1,121
top          synth                40
top          floorplan            28
top          scan                 25
top          place               156
top          cts                 129
top          repair              100
top          balance             155
top          route             1,709
top          eco               1,343
top          final               184
top          views             1,324
slice        all stages        2,902
sequencer    all stages        7,029
top          all stages        5,193
============ ============ ==========

The rebuilt layouts are the signed-off ones. Compared with `cmp` against the builds of layout-9, layout-4 and
layout-7: every level's final netlist and DEF, every level's routed, ECO and final databases, every timing model
and every file of the committed hand-off folder are the same byte for byte, and every level's SPEF differs only
in its date line. The GDS files were not compared beyond their checksums, which differ.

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

=============================== ============= ======================================================================
check                           level         reason and what covers it instead
=============================== ============= ======================================================================
`make model`                    block         `rumur` is not installed on this machine; the protocol and pipeline
                                              models were not run for the release. Sign-off's bench and
                                              gatesim checks passed; they simulate the review's cases but
                                              do not explore every state as the models do.
`make check-floorplan`,         block         not part of `make signoff`; `check-floorplan` for the slice runs in
`make check-own-cases` and the                CI. The bad inputs of `tests/cases` were not run at the release
other `tests/cases` targets                   commit.
`make crossings`, `sram-read`,  top           not part of `make signoff`; run on the same layouts at 8ae4486 and
`clock-gates`, `hold-classes`,                0bfb021 and at c6a567a (idle breakdown), whose build inputs are
`idle-breakdown`                              those of the release.
`make pictures`                 every level   not part of `make signoff`; the pictures were drawn on the same
                                              layouts at 716d22d.
GDS comparison                  every level   the rebuilt GDS files were not compared with earlier builds beyond
                                              their checksums, which differ; sign-off's drc and
                                              lvs ran on the rebuilt GDS.
=============================== ============= ======================================================================

The release run's own checks that ended OPEN are on sign-off's pending list: `flat-timing` (flat_timing),
`clock-table` (port_register_spread) and `budgets` (port_budgets).

After release 1.0: the rebuild at 0ccef2e
-----------------------------------------

Main has not been released since 1.0. At 0ccef2e every level was rebuilt from an empty build folder in one
checkout of main, stage by stage rather than by `make signoff`: `make -j2 views-cce_slice views-cce_seq` from
19:36 to 21:04 UTC on 2026-12-23, then `make final-volery_cce` and `make views-volery_cce` to 22:33, each stage
at 8 threads, with the two partitions' sign-offs and the own checks beside the top's later stages. The partitions'
hand-off views (LEF, Liberty at every corner and constraints) came out byte for byte the committed ones. Stage
times in seconds, from each stage's log:

========= ===== ========= ==== ===== === ======== ====== ======= ===== ===== ===== =====
level     synth floorplan scan place cts abstract repair balance route eco   final views
========= ===== ========= ==== ===== === ======== ====== ======= ===== ===== ===== =====
slice     26    14        14   68    63  22       49             534   578   57    673
sequencer 90    18        20   283   122 33       209            1,414 1,613 126   1,364
top       29    23        18   132   114          74     122     1,404 770   134   2,492
========= ===== ========= ==== ===== === ======== ====== ======= ===== ===== ===== =====

Sign-off (`--record`) then passed at every level: the slice and the sequencer at 0ccef2e (28 checks each), the
top at a3f953c (30 checks, 27 minutes). The own checks of `make signoff` were first run one at a time, as were the
analyses and `make pictures`. `make signoff` then ran at 0e51036 on the same build folder, where the layouts
and hand-off steps found every stage up to date, and ended OPEN in 2,212 s on the pending rows port_budgets,
port_register_spread and liberty_views, with every sign-off SIGNOFF PASS (runs/release/make_signoff_0e51036.txt,
runs/release/signoff_steps_0e51036.txt). `signoff run --release` passed on the top's layout-9 at a74cfd3 (31
checks); the partitions' release runs of their 1a7b1bc builds stand, since the rebuild gave the same views.

Later builds
------------

Neither later build was released. The slice's layout-10 and the sequencer's layout-5 were built at 80d88d0 from
an empty build folder (`make -j2 final-cce_slice final-cce_seq`, then each level's views), each stage at 8
threads, and the top on their views: layout-10 at 9e005d1 and layout-11 from its clock tree, whose second build
is at 87f0027 (runs/closure_layout10.rst, runs/closure_layout11.rst). Stage times in seconds, from each stage's log;
the top's row gives layout-10's synthesis to placement, which layout-11 reuses, and layout-11's stages from the
clock tree on, with the ECO and final stages of its second build:

========= ===== ========= ==== ===== === ======== ====== ======= ===== ===== ===== =====
level     synth floorplan scan place cts abstract repair balance route eco   final views
========= ===== ========= ==== ===== === ======== ====== ======= ===== ===== ===== =====
slice     40    21        17   64    59  19       40             531   471   64    1,628
sequencer 97    17        15   266   152 33       187            1,513 1,525 122   1,857
top       34    15        12   78    87           68     91      913   4,719 144
========= ===== ========= ==== ===== === ======== ====== ======= ===== ===== ===== =====

The top's layout-11 took seven builds of its ECO stage (runs/closure_layout11.rst). The seventh, at a0bcf4a in the
same build folder from the same routed database, is the build that is handed off: ECO 6,725 s, final 130 s and
views 4,722 s, each at 8 threads, the ECO beside a sign-off run and flat timing of the sixth build and the views
beside the own checks. `make signoff` then ran at 612270c on that build folder, with every stage up to date, and
ended OPEN in 3,075 s on the rows port_budgets and port_register_spread, every level SIGNOFF PASS (slice 28
checks, sequencer 28, top 30) and every other own check passing (runs/release/make_signoff_612270c.txt,
runs/release/signoff_steps_612270c.txt).
