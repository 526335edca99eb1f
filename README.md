# Volery-CCE

Volery-CCE is the two-phase allreduce requester of one scale-up plane in the training accelerator's scale-up
endpoint. For each chunk of a share it reduce-stores the local contribution to the scale-up switch over four link
ports, multicast-loads the reduced chunk once all four ports report its group complete, and writes it back over
the local NoC. It is built in ASAP7 for a 1.125 GHz core clock (889 ps at SS, 0.63 V, 100 C) as four port-slice
partitions (`cce_slice`, `u_slice0` to `u_slice3`) and a sequencer partition (`cce_seq`, `u_seq`) under the top
level `volery_cce`, with 18 `fakeregfile_128x64` SRAMs.

![Routed top level (layout-11): four slices and the sequencer along the north edge, the top's band along the south edge](runs/volery_cce/final.png)

**Status: every level is signed off.** The layouts are the slice's `layout-10` and the sequencer's `layout-5`
(both built at 80d88d0) and the top's `layout-11` (its seventh build, built at a0bcf4a), which handoff/ holds.
Each has **SIGNOFF PASS** with `--record`: the slice and the sequencer on 28 checks each
(runs/cce_slice/signoff_layout10.txt, runs/cce_seq/signoff_layout5.txt), the top on 30 at 314e9e5 with both
partitions and the hand-off views of that commit in place (runs/volery_cce/signoff_layout11.txt). Flat timing
passes in both modes at SS and FF, and the timing models of every level agree with their netlists at SS, TT and
FF (`make check-liberty`, runs/liberty_layout11.txt). Open, each in signoff/pending with its figure: the core
port-register spread (top -42.5 ps at SS and -22.6 ps at FF, slices -25.3 and -21.4 ps, against 20 ps), the
control port registers' (+26.0 and +22.4 ps) and the port-budget flags. Unless a row says otherwise, the figures
below come from these layouts: the own checks ran at a0bcf4a and 421a019, sign-off and `make check-liberty` at
314e9e5. runs/closure_layout11.rst records the builds of the top's layout-11. Release 1.0 (4bee718) holds
layout-7.

## Targets and results

Runs are rows of runs/runs.csv, and sign-off figures are in runs/signoff.csv. Unless a row says otherwise, the
layouts are those above.

| target | limit | measured | run |
|---|---|---|---|
| sign-off at every level | SIGNOFF PASS | PASS at every level: slice 28 checks, sequencer 28, top 30 (layout-11, at 314e9e5) | `signoff run signoff/LEVEL.toml --out build/so_LEVEL --record` |
| store and load throughput | at least 64 B a cycle | 64 B a cycle each, on eleven shares of 32 to 128 chunks posted back to back | bench `workload` in sign-off |
| 64 KiB share, less the switch model's delays | at most 1,100 cycles | 1,094 cycles | as above |
| group-complete to first load request | at most 16 cycles | 13 cycles | as above |
| setup and hold in each partition, extracted, both modes | no violation | slice +16.8 ps setup, +4.8 ps hold; sequencer +1.7 ps, +9.2 ps | partition sign-off (slice layout-10, sequencer layout-5) |
| setup and hold at the top, on the partitions' views | no violation | setup 0.0 ps at SS (a lockup latch that borrows), hold +5.0 ps at SS and +3.2 ps at FF, in func and in shift | top sign-off, slack check |
| setup and hold flat across both levels | no violation | func: setup 0.0 ps at SS (the same latch), hold +5.0 ps at SS and +2.2 ps at FF; shift: hold +5.0 ps at SS and +2.4 ps at FF, `scan_en` setup +2,183.4 ps at SS and hold +9.9 ps at FF | `make flat-timing`, runs/volery_cce/flat_timing_layout11.txt |
| core insertion, root to any clock pin | at most 595 ps | 531.2 ps at SS | `make clock-table`, runs/volery_cce/clock_table_layout11.txt |
| control insertion | at most 714 ps | 506.2 ps at SS | as above |
| core skew across both levels | at most 100 ps | 81.7 ps at SS, 50.0 ps at FF | as above |
| clock pin slew at TT | at most 60 ps | 49.3 ps at `u_noc_read/stale_reg[6]/CLK`, 0 of 4,688 pins over | top sign-off, clocks check |
| port registers about their mean | within 20 ps (plan); 44.45 ps (core) and 88.9 ps (control) in sign-off | top core 42.5 ps at SS and 22.6 ps at FF (**open**), top control 26.0 and 22.4 ps (**open**), slices 25.3 and 21.4 ps (**open**), sequencer 15.3 ps; sign-off's port skew passes | as above |
| SRAM clock pins | at or before their level's flop mean | all 36 | as above |
| hold buffers | under 10% of standard-cell area | slice 4.55%, sequencer 4.74%, top 6.41%, 4.92% over every level | `make figures`, runs/volery_cce/figures_layout11.txt |
| idle power against full load | at most 15% | 11.53%: 6.82 mW against 59.12 mW of standard cells | `make idle-power`, typical corner, runs/volery_cce/idle_power_layout11.txt |
| SLVT share of cells | at most 32% | 8.47% slice, 6.67% sequencer, 5.99% top | `make figures` |
| utilization at the start | 53% per partition | 53.1% slice, 52.6% sequencer | as above |
| channels between partitions | at most 12 um | 10.46 to 10.57 um | as above |
| die area at the outline of RTL freeze | slice 6,730, sequencer 12,920, top 58,200 um2 | slice 6,721.4 (50.60 x 132.84 um), sequencer 12,905, top 58,113 | sign-off `goals` |
| static IR drop | 1.5% per level, 3% per rail | slice 1.03%, sequencer 0.59% (their sign-off on layout-10 and layout-5), top 1.30% (VSS) | sign-off `ir` |
| SRAM power in the IR drop check | at least 3 mW each | 5.969 mW the least of 18 | `make sram-power`, runs/volery_cce/idle_power_layout11.txt |
| size against the estimate of 118,000 cells | estimate | 117,584 cells over every level; synthesized slice 10,515 x 4, sequencer 38,746 | `make figures`; synthesis |
| coverage over all runs | 90% of lines and branches | 99.8% of lines, 99.4% of branches | top sign-off |
| scan shift through every chain | every chain | slice 4, sequencer 4 (layout-10 and layout-5), top 24 chains (30,093 flops with the partitions) pass | `make check-scan` |
| four-state reset simulation | no control output unknown | pass | `make check-four-state` |
| scan-input false paths | proved | pass; 74 cells on them, none from setup repair, and without the false path 11 of the 24 would miss setup at SS (worst -104.9 ps) | `make scan-inputs`; `make scan-paths`, runs/volery_cce/scan_paths.txt |

Figures that pass through an SRAM, that is its read and write timing, its power, the IR drop that it draws and
the power totals, rest on the SRAM's typical-only view (with 10% derates for the slow and fast corners) and are
estimates.

Sizes differ from the plan's estimates: the slice is about 10,500 cells against 22,000 even at the largest tag
count (96, the value now set), and the sequencer about 39,000 against 20,000. runs/synthesis.rst gives the causes.

## Closed and open

Closed: the specification, interface and partition documents, the design review table, the protocol and pipeline
models, the reference model, the RTL, the testbench with its twelve runs and three extra runs, the mutant bars at
every level, the scan shift and four-state simulations, the constraints of every level and mode, every level's
layout and GDS, sign-off of every level (SIGNOFF PASS), the hand-off views and their timing models, flat setup and
hold across both levels in both modes, the clock-pin slew at the top, insertion and skew, the hold-buffer share at
every level and over the block, idle and SRAM power, and the SLVT, utilization, channel and die-area targets.

Open, each a row of signoff/pending:

- the top's core port registers, 42.5 ps about their mean at SS and 22.6 ps at FF against 20 ps, the control
  port registers' 26.0 and 22.4 ps, and the slices' 25.3 and 21.4 ps. The delay cells slow more from FF to SS
  than the trunk's wire, so the balance cannot meet one target at both corners (runs/closure_layout11.rst,
  Port-register spread);
- make budgets flags 16 port groups at SS and 7 at FF (runs/budgets_layout11.txt). Read port by port
  (runs/budgets_layout11_reading.txt), every group meets timing over the whole path, the least slack +2.2 ps
  (hold at FF); no budget was changed;
- `make signoff` ran at 612270c on the build folder, where every stage was up to date, and ended OPEN in
  3,075 s on the rows port_budgets and port_register_spread, every level SIGNOFF PASS and every other own check
  passing (runs/release/make_signoff_612270c.txt); it has not been run from an empty build folder on these
  layouts.

Timing exceptions: the functional mode's setup paths from the scan inputs are false
(constraints/volery_cce.func_scan.sdc), proved by `make scan-inputs`. Sign-off, the flow's stages and the flat
timing read that file with the functional mode's constraints. While the top's repair stage repairs hold, the
scan shift paths from register to register are set aside by a temporary false hold path (flow/stages/top_level.tcl,
`repair_top_hold`), which is removed before the stage goes on; the route stage repairs them, and sign-off times
them.

## Release status

Release 1.0 is commit 4bee718, which holds the slice's layout-9, the sequencer's layout-4 and the top's
layout-7. There `make signoff` rebuilt every level from an empty build folder in a fresh clone and ended OPEN,
every sign-off SIGNOFF PASS and every own check passing but those whose misses are pending rows
(runs/release/make_signoff_4bee718.txt), and `signoff run --release` passed at every level
(runs/release/release_*.txt). doc/release.rst records the tools, thread counts, run times and the checks not
run. The layouts above have not been released: neither `signoff run --release` nor `make signoff` from an empty
build folder has been run on them. `make signoff` on the build folder at 612270c ended OPEN on pending rows
only (runs/release/make_signoff_612270c.txt).

## Tools

The project needs, as installed on the build machine: `signoff` (the project's sign-off, which judges every
level), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout with its
Python module, and the ASAP7 platform of the OpenROAD flow under `$FLOW_HOME/platforms/asap7`. `make model` also
needs Debian's `rumur`, and runs outside CI.

## Building

The test command is `make ci`, which `.ci/run` calls. It runs sign-off's lock, design, bench and mutant checks at
every level and coverage at the top, takes the slice through placement and its floorplan check, and runs sign-off's early constraint check
on every level.

| command | what it does |
|---|---|
| `make synth` | synthesizes every level into build/LEVEL/synth.v |
| `make place` | floorplan, scan and placement of every level (the top on the partitions' routed abstracts) |
| `make views-cce_slice`, `make views-cce_seq` | a partition's clock tree, repair, routing, repair after routing, GDS and views |
| `make views-volery_cce` | the top's clock trunk, repair, routing, merged GDS and hand-off views, on the partitions' routed views |
| `make handoff` | gathers every level's LEF, Liberty, netlist, SPEF, SDC, DEF and GDS into build/handoff/ with a manifest |
| `make handoff-record` | copies the hand-off's LEF, Liberty, SDC and manifest into handoff/ for committing |
| `make check-liberty` | each level's Liberty at SS, TT and FF against its own netlist and SPEF, within 1% or 0.5 ps: setup and hold at the written transitions and at 96 ps, and the corner's clock-to-output (earliest at FF, latest at SS and TT) |
| `make flat-timing` | setup and hold across both levels in OpenSTA with every level's SPEF, both modes, SS and FF |
| `make clock-table` | the clock arrival table at every partition clock port and SRAM clock pin, with insertion, skew and port-register spread, and the hand-off table runs/volery_cce/clock_arrivals.csv |
| `make figures` | hold-buffer share, SLVT share, starting utilization and channel widths |
| `make crossings` | setup and hold slack of the paths across partition boundaries, by boundary, with the clock arrivals of the worst and the hold buffers on them |
| `make sram-read` | each slice SRAM's read path slack and its clock pin against the slice's flop mean |
| `make clock-gates` | the clock gates near the root: place in the tree, added insertion, and the gated against the ungated leaves |
| `make hold-classes` | hold buffers by path class at each level and over the block |
| `make scan-inputs` | the proof behind the functional mode's false setup paths from the scan inputs, on the routed netlists |
| `make scan-paths` | the cells on the functional mode's false scan-input paths by kind, their setup slack without the false path, and a failure on any setup repair cell there |
| `make check-floorplan` | holds every placed level to the floorplan and scan targets |
| `make check-scan` | shifts a pattern through every scan chain of the routed levels, the top with the partitions' routed netlists in place |
| `make idle-power` | idle against full-load standard-cell power, from gate-level runs of the routed levels |
| `make sram-power` | the power of every SRAM in sign-off's power run, at least 3 mW each |
| `make model` | runs the Murphi models (about 8 minutes) |
| `make signoff` | builds every level, gathers the hand-off folder, signs off each level with `--record` and runs the project's own checks, steps side by side where they read different files; stops at the first failure, and records a check whose misses are all pending rows as OPEN |
| `make picture` | renders the placed top level for this page |
| `make pictures` | each level's routed layout 1,200 pixels wide, runs/LEVEL/final_wide.png, and its clock tree over the floorplan, runs/LEVEL/clock_tree.png |

A stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

Sign-off runs the partitions first, each into the folder that the top's configuration names for its levels
check, and then the top. The top's rebuilt check compares handoff/ with build/handoff/, so `make handoff` comes
before it:

    signoff run signoff/cce_slice.toml --out build/so_cce_slice
    signoff run signoff/cce_seq.toml --out build/so_cce_seq
    signoff run signoff/volery_cce.toml --out build/so_volery_cce

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | RTL: common wrappers, top, sequencer and slice units |
| macros/ | behavioural model of the SRAM macro |
| tb/ | the top-level testbench |
| model/ | Murphi models and the reference model |
| constraints/ | SDC of every level and mode |
| flow/ | the Tcl flow library, synthesis and physical stages, per-block settings |
| signoff/ | sign-off configurations and the locked limits |
| scripts/ | the project's own checks |
| doc/ | specification, interface, partitions, integration notes, review, models, verification |
| runs/ | run table, run records, pictures and report excerpts |
| handoff/ | the hand-off's LEF, Liberty, SDC and manifest, generated by `make handoff` |
