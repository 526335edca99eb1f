Sixth closure pass
==================

This pass carries two corrections through every level: the core reset now lowers `desc_ready` and `cpl_valid`
one cycle ahead of the logic behind them, and `scan_en` is timed in shift. The machine had been replaced, so
every level was built from an empty build folder in one checkout, the partitions first
(``make -j2 final-cce_slice final-cce_seq``, then their views) and the top on their views
(``make views-volery_cce``). The slice's ``layout-10`` and the sequencer's ``layout-5`` differ from ``layout-9``
and ``layout-4`` only in the repair, route and ECO stages, which now repair the scan enable's hold too. The top
was built three times as ``layout-10``; the first two builds failed flat timing and were not kept.

Core reset at the ports
-----------------------

`desc_ready` and `cpl_valid` took their reset from `core_n`, as the intake and the completion queue do, so both
were still high in the cycle that ends with the fourth rising edge after `rst_core_n` falls, the edge at which
`dsc_valid` and `taken` are cleared. A descriptor accepted or a completion taken there never reached
`DESC_COUNT` or `CPL_COUNT`. Both port registers now load 0 while `core_sync_n` is low, so they are low from the
third edge. The testbench run `reset_edge` releases a completion, and in a second pass a descriptor, at each
edge from the last before the fall to the ninth after it, and compares the counters with the handshakes at the
pins.

======================== =========================================== ===============================
run                      before (RTL at 526b5fb)                     after (d351a0c)
======================== =========================================== ===============================
`reset_edge`, completion `CPL_COUNT` 4 against 5 taken, at edge 4    counts agree at every offset
`reset_edge`, descriptor `DESC_COUNT` 14 against 15 accepted, edge 4 counts agree at every offset
the other fourteen runs  pass                                        pass
======================== =========================================== ===============================

Sign-off's mutant check at the top passed with the new run in its extra bench (422 s).

Scan enable in shift
--------------------

The shift constraints of every level held `scan_en` at 1 by case analysis, and OpenSTA times no path from a
constant: the net to every SE pin and clock-gate test enable had no checked arrival. Flat timing now reports the
worst setup and hold path from `scan_en` in shift. Run with the shift constraints of 526b5fb on the second top
build, it found none at SS or FF and failed ("scan_en has no setup path, scan_en has no hold path").

Freed in shift, `scan_en` met three faults on the way:

- Hold at the flip-flops nearest its pin. The flow times only the functional mode, where `scan_en` was constant
  as well. A probe on the slice's repaired database read -25.9 ps at FF in shift (SE pins 10.7 ps from the pin,
  their clock 25 ps after the reference register's). The repair, route and ECO stages of every level now repair
  its hold with its case analysis lifted and its setup set aside, since the functional constraints give it the
  same minimum delay from the mean clock arrival as shift. The slice then read +39.9 ps at FF and +98.2 ps at SS
  on its final wires.
- Setup across the top, in the first top build: -361.7 ps at SS on 1,012 endpoints of slice 3. repair_design had
  made the top's `scan_en` net one chain of 89 BUFx6f, 3.35 ns from the pin to slice 3, and the slice's own net
  takes 1.7 ns more. The top's repair stage now groups the net's loads into a grid of 8 by 4 regions, each
  behind a BUFx12f at the middle of its loads (16 regions hold loads), before repair_design. The repaired top
  then reached the partition pins in about 600 ps at SS.
- The partitions' views had no timing arc for `scan_en`. The views stage and the liberty check now lift its case
  analysis, so each model carries setup and hold tables for it (slice at SS: hold 45.1 ps and setup 1,683 ps at
  8 ps of input slew).

The views' setup and hold tables also gained points: 8, 16, 32, 48, 80, 112, 160 and 256 ps of input slew, in
place of 8, 16, 32, 64, 128 and 256, because linear interpolation between 64 and 128 ps missed the netlists by up
to 0.96 ps at 96 ps on ``layout-9``.

Hold after the top's ECO
------------------------

The first top build came out of its ECO with -13.7 ps of hold at FF at `noc_wr_data_reg[215]/SI`. The ECO's
repair_design had put a BUFx2 beside `cpl_data_reg[10]` and taken its QN net from 19.8 to 5.0 fF, but the net kept
its name and with it the parasitics extracted before the ECO, so the ECO read 27.8 ps too much delay. The ECO was
changed to time the rerouted top again. On the second build that check read 3.19 ps at FF, while flat timing
failed by -3.9 ps on four AXI4-Lite inputs into the control domain (`axil_wvalid` to `u_regs/w_held_reg/D`):
with every corner loaded, the divided control clock takes the slow corner's latency up to its gate at FF too,
and that session read +7.4 ps where one corner alone gave -3.9 ps. The check now runs one corner a session
(flow/stages/top_eco_hold.tcl). Each endpoint under 2 ps with 35 ps of setup takes a hold buffer, and the top
is routed once more. On the third build the FF session named 9 endpoints, all in the control domain's AXI4-Lite
inputs, and SS and TT none.

Figures
-------

============================ ========================== ========================== ==========================
figure (flat timing)         top build 1                top build 2                top build 3, ``layout-10``
============================ ========================== ========================== ==========================
func hold at FF              -13.7 ps, 1 endpoint       -3.9 ps, 4 endpoints       +2.5 ps
shift scan_en setup at SS    -361.7 ps, 1,012 endpoints +2,106.5 ps                +2,125.6 ps
shift scan_en hold at FF     +7.6 ps                    +20.4 ps                   +20.4 ps
============================ ========================== ========================== ==========================

On ``layout-10`` flat timing passes in both modes at SS and FF (runs/volery_cce/flat_timing_layout10.txt), and
the run with the earlier shift constraints finds no scan_en path (runs/volery_cce/flat_timing_before_scan_en.txt).
The top's hold buffers are 7.07% of its standard-cell area, 5.04% over every level (make figures).

Open on ``layout-10``
---------------------

- signoff run on the top (without --record, before its hand-off views were gathered) failed on clocks: 23 of
  4,688 clock pins over the 60 ps slew limit at TT, the worst 71.9 ps at `cpl_data_reg[28]/CLK`, at the far end
  of the wire from the leaf buffer behind `clock_gate_1` (the completion data's load gate, an ICGx1 whose own
  output reads 62.3 ps at TT), and on crossings (the reset pins in shift, since given an entry of their own in
  the configuration) and on rebuilt and record, which wait for the hand-off views. Not fixed: a change to the
  gated branch rebuilds the top from its clock tree. The top is therefore not signed off on ``layout-10``.
- make clock-table adds a miss at SS: the control domain's port registers spread +27.7 ps against 20 ps
  (u_regs/ar_index_reg[2]), beside the core port registers' spread (-36.0 ps at SS, -29.5 ps at FF at the top,
  -25.3 ps in the slices).
- make budgets failed as on ``layout-9``; its report was not read on this layout. make check-liberty was not run
  on the new views.
