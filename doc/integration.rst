Integration notes
=================

Volery-CCE is delivered as one hardened block, and the chip places four identical instances of it, one for each
scale-up plane. Every instance faces its plane's four link controllers at the die edge with its north side, meets
the local NoC on its south side, and takes its clock, resets, control, descriptor, completion and test pins on
its west side. The behaviour at every pin is given in *Volery-CCE interface*. These notes give what the chip
needs to place, clock, reset, time, test and power each instance.

Every figure below names the make target that produced it. Unless a row says otherwise, the figures come from the
slice's layout-9 and the sequencer's layout-4, built at commit 1a7b1bc and rebuilt unchanged at 0ccef2e, and the
top's layout-9, built at commit 0ccef2e on the partitions' views, which the hand-off folder holds. Every level has SIGNOFF PASS on these layouts. Later layouts (the slice's layout-10, the sequencer's layout-5 and the top's layout-11, whose sign-off is open) have not been handed off, and the README gives their figures. The commit at which each check read those layouts, where
its record gives one, is listed under Sources of the figures at the end. A rebuild at a later commit will
replace them, and the tables are arranged so that each figure can be replaced in place.

Outline and pins
----------------

============================= ========================= ===================================================
item                          value                     source
============================= ========================= ===================================================
outline                       358.72 x 162.00 um        abstract ``volery_cce.lef``, `make handoff`
frozen outline                358.72 x 162.00 um        specification, section RTL freeze
signal pins                   3,209                     abstract, `make handoff`
supply pins                   `VDD`, `VSS`, on M9       abstract, `make handoff`
============================= ========================= ===================================================

The outline of the top's layout-9 is the frozen one. The flow holds the slice at its frozen outline, and the slice's
layout-9 is 50.60 x 132.84 um.

Pins stand on the outline and reach 0.192 um into it. Positions are measured along the edge from the south-west
corner.

======== ====== ======= ============================== =========================================================
edge     layer  pins    position (um)                  what
======== ====== ======= ============================== =========================================================
north    M5     430     16.14 to 66.68                 `lnk0_`, above slice 0
north    M5     430     77.20 to 127.74                `lnk1_`, above slice 1
north    M5     430     245.96 to 296.51               `lnk2_`, above slice 2
north    M5     430     307.02 to 357.56               `lnk3_`, above slice 3
south    M5     4 x 128 16.14 to 40.91, 77.20 to       `noc_rdata[128*i+127:128*i]`, under the west half of
                        101.96, 245.96 to 270.73,      slice i
                        307.02 to 331.79
south    M5     4 x 128 41.96 to 66.68, 103.02 to      `noc_wr_data[128*i+127:128*i]`, under the east half of
                        127.74, 271.79 to 296.51,      slice i
                        332.84 to 357.56
south    M5     102     138.25 to 235.36               the other `noc_` pins, under the sequencer
west     M4     50      6.20 to 20.12                  `scan_`
west     M4     196     22.19 to 79.98                 `desc_`, `cpl_`
west     M4     1       80.99                          `clk`
west     M4     4       82.04 to 84.06                 `rst_core_n`, `rst_ctrl_n`, `rst_full_n`, `ctrl_phase`
west     M4     112     84.73 to 158.99                `axil_`
east                    none
======== ====== ======= ============================== =========================================================

Placing four instances
~~~~~~~~~~~~~~~~~~~~~~

- The block was built and timed in orientation R0 only. Link pins face north, toward the link controllers,
  and the link budget assumes that those controllers sit at the die edge.
- The four instances share one abstract, one set of timing models and one GDS.
- The abstract obstructs every layer from M1 to M9, and the threshold-voltage layers, over x 0 to 357.64 um and
  y 0 to 162 um. That is the whole outline apart from a strip of 1.08 um along the east edge, which carries no
  obstruction in the abstract. The block routes its signals up to M7 and its grid on M8 and M9, so no layer over
  it is left to the chip. Chip wires between planes must go around the instances.
- The chip's drivers and loads of each pin stand outside the outline. The block's timing assumes a
  `BUFx2_ASAP7_75t_R` driving each input and a 4 fF load on each output.
- The west edge needs a routing channel for 363 pins on M4. The east edge has no pins, so the east side of one
  instance can face the west channel of the next.

Clocks
------

The block takes one clock pin, `clk`, at 1.125 GHz (889 ps). It makes the control clock inside and has no
asynchronous clock, because the link controllers own their crossings. The chip's tree balances each instance
against the NoC on the insertion below, counted from the `clk` pin to the block's flops and SRAM clock pins across
both levels. The timing models carry this insertion as their minimum and maximum clock tree paths. They were
written with no driving cell on `clk`, so the chip adds its own clock driver once.

=============================================== ========== ========== ========== ======== =====================
figure                                          SS         TT         FF         limit    make target
=============================================== ========== ========== ========== ======== =====================
earliest sink, model's minimum path (rise)      447.5 ps   347.0 ps   291.7 ps            `make handoff`
latest sink, model's maximum path (rise)        519.2 ps   421.7 ps   370.8 ps            `make handoff`
latest core sink, flat routed timing            520.4 ps              368.2 ps   595 ps   `make clock-table`
latest control sink, flat routed timing         487.6 ps              321.8 ps   714 ps   `make clock-table`
core skew across both levels                    58.2 ps               68.8 ps    100 ps   `make clock-table`
mean of the top's 2,915 core port registers     494.0 ps              335.7 ps            `make clock-table`
mean of the top's 51 control port registers     486.9 ps              319.1 ps            `make clock-table`
`clk` pin capacitance                           2.80 fF    3.00 fF    3.30 fF             `make handoff`
=============================================== ========== ========== ========== ======== =====================

The flat routed timing is read at SS and FF only, so the TT column comes from the typical timing model alone. The
port-register means are the reference from which every port budget below counts.

Control clock
~~~~~~~~~~~~~

The control clock `clk_ctrl` (1,778 ps) is `clk` through a clock gate at the root that passes every second rising
edge. `ctrl_phase` is a core-clock output that is high in the core cycle ending with a rising edge of `clk_ctrl`.
The AXI4-Lite master must clock its side on the core edges that end a cycle in which `ctrl_phase` is high, so that
the two sides of the port share one edge. Neither a core reset nor a control reset stops or re-phases the control
clock. During a full reset the divider is held and `ctrl_phase` is low, and the divided clock and `ctrl_phase`
start together in the first cycle after the full reset ends.

Scan clock
~~~~~~~~~~

In shift the tester drives `clk` at 100 MHz (`clk_scan`, 10 ns), with `scan_mode` and `scan_en` high. `scan_mode`
holds the divider's gate open, so the control domain sees every edge, and `scan_en` opens every clock gate, the
partitions' entry gates included, so every chain shifts on a running clock.

Resets
------

The three reset pins are active low and asynchronous at the pins. Each passes a synchronizer on the free-running
core clock inside the block, so `clk` must run while any of them is low, and each must be held low for at least 16
core cycles. Inside the block each pin's path is bounded to 889 ps from the pin to the synchronizer's first stage,
with no hold check.

=============== ==============================================================================================
pin             what it clears
=============== ==============================================================================================
`rst_full_n`    Everything, and it acts as a core and a control reset as well. It alone clears the state that
                outlives the other resets: the clock divider and `ctrl_phase`, the generation, the NoC and link
                credit counters, the group-complete receivers, and the counts of NoC reads and writes and of link
                messages still owed.
`rst_core_n`    The work in flight, without a completion for it. The generation advances, and the block takes and
                discards whatever the NoC and the link controllers still owe it. Credits, the divider,
                `ctrl_phase` and the registers are kept.
`rst_ctrl_n`    The registers, which return to their defaults. `CTRL.ENABLE` clears, so intake stops, and the four
                counters clear. Shares in flight finish and the generation is kept.
=============== ==============================================================================================

The order at power-up and after any full reset is as follows.

#. `clk` runs before any reset pin falls.
#. `rst_full_n` is asserted together with the resets of the local NoC and the four link controllers, because the
   block then takes their credits to start from zero. The other two pins may be low as well.
#. All pins are held low for at least 16 core cycles. They may rise in any order or together, and the testbench
   releases all three together at the start of every run.
#. The NoC and the link controllers may grant credits from the 16th cycle after `rst_full_n` rises.
#. The first AXI4-Lite transfer may start on the first control edge after the last of `rst_ctrl_n` and
   `rst_full_n` has risen, plus at most 8 core cycles.
#. Software sets `CTRL.ENABLE`, and `desc_ready` rises within 4 core cycles of the control edge at which
   `axil_bvalid` rises.

In operation, `rst_core_n` and `rst_ctrl_n` may be asserted alone or overlap in any way, and each keeps its own
effect. Outputs go quiet within 8 cycles after a pin falls.

Port timing
-----------

Each instance's pins are held to the budgets below, which are the top level's constraints for each mode. A
delay counts from the mean arrival of the clock at the block's port registers, given in the clock table above.

=================================== ============= ============ ============ ============= =============
ports                               clock         input max    input min    output max    output min
=================================== ============= ============ ============ ============= =============
`lnk0_` to `lnk3_`                  `clk_core`    444 ps       0            444 ps        0
`noc_`                              `clk_core`    356 ps       0            356 ps        0
`desc_`, `cpl_`                     `clk_core`    400 ps       0            400 ps        0
`ctrl_phase`                        `clk_core`                              400 ps        0
`axil_`                             `clk_ctrl`    800 ps       0            800 ps        0
`scan_mode`, `scan_in`,             `clk_core`    400 ps       0            400 ps        0
`scan_out`, in functional mode
every port but the resets, shift    `clk_scan`    5 ns         0            5 ns          0
=================================== ============= ============ ============ ============= =============

- For an input, the chip's path from its launching clock edge to the pin may take at most the input maximum,
  measured against the reference, and must not change the pin before the reference (a minimum of 0).
- For an output, the chip has the output maximum from the pin to its capturing register, its setup included,
  and its hold must be met with no delay outside the block.
- The `axil_` budgets count from the control clock's rising edge, that is from the core edges that `ctrl_phase`
  marks, against a period of 1,778 ps.
- `scan_en` is timed in shift alone, to every scan flip-flop and every clock gate's test enable. In the
  functional mode it is held at 0 and has no budget, so a scan input reaches no register, and the setup paths from
  `scan_in` are false. That exception has its own constraint file in the hand-off, with its proof run by
  `make scan-inputs`. Hold from `scan_in` is still checked.

The partitions inside have budgets of their own (533 ps of the cycle outside each partition port). They are kept in
the repository's budget table, to which `make check-budget-sdc` holds each partition's constraints, and they
concern the chip only as part of the block's own timing.

Pins that miss their budget in the flat timing on the top's layout-9 (`make flat-timing`): none. Flat timing
passes in both modes at SS and FF (func: setup 0.0 ps at SS, a lockup latch that borrows, then +0.4 ps
into the sequencer's `clock_gate_10`; hold +4.6 ps at SS and +3.2 ps at FF). The two misses of layout-7, the core
reset into the sequencer (setup -0.1 ps) and the sequencer's read data into the top (hold under 0.05 ps), are
closed by the partitions' timing models described below, which table setup and hold by input transition and
give the earliest clock-to-output at FF.

Clock and hold risks
--------------------

The plan names four risks of the clock plan. Each has a make target whose two reports, at SS and FF, are kept in
the repository. All four were run at 0ccef2e on the slice's layout-9, the sequencer's layout-4 and the top's
layout-9 (`make hold-classes` again at fd438c7, once it counted the ECO's endpoint buffers).

- Paths across partition boundaries (`make crossings`). Of the 6,457 setup endpoints at SS that start outside
  their own partition, none misses. The worst are the link inputs of slice 3, from 11.1 ps, whose capture
  registers take the clock 82 ps before the launch edge from which the input's constraint counts. Hold at FF
  passes on all 6,477 endpoints; the worst, 5.7 ps, is the top's outbound data into slice 3's store
  registers, whose clock arrives 65 ps after the top's launch registers. The worst hold path of each crossing
  endpoint carries 3,030 hold buffers at FF (280.8 um2): 707 in the top and 2,323 inside the slices and the sequencer.
- Slice SRAM read paths (`make sram-read`). The 16 slice SRAM clock pins arrive 12.4 to 17.3 ps before their
  slice's flop mean at SS and 5.1 to 13.2 ps before it at FF, and the read path's least setup slack is
  545.3 ps at SS, so the 218 ps access and the staging mux have ample room.
- Clock gates near the root (`make clock-gates`). The top's three gates sit one cell below the root and add
  13.6 ps at SS (8.0 ps at FF); each partition's entry gate sits behind its clock port buffer and adds 16.5 ps
  (slices) or 17.9 ps (sequencer) at SS. The other branches match them with delay cells on the trunk ahead of
  each partition's clock port (between 1 and 11 of them). The core leaves behind a gate have a mean of
  489.7 ps at SS and those behind none 479.7 ps, 10.0 ps apart.
- Hold buffers by path class (`make hold-classes`): slice 4.55%, sequencer 4.74% and top 7.33% of
  standard-cell area, and 5.09% over the block (11,404 buffers), all under the requirement of 10%. At the top,
  scan shifts from register to register take 3.07%, NoC inputs 2.63%, almost all of them into the outbound
  data registers, and the partitions' outputs into the top's registers 0.92%. The top's ECO takes each hold
  buffer down to the smallest delay cell that keeps 8 ps of hold on the extracted wires, which brought the top
  from 10.35% on layout-8 to 7.33%. In the partitions the internal scan shifts take most (2.23% of the slices'
  cells, 4.19% of the sequencer's).

The arrival table at every partition clock port and SRAM clock pin (`make clock-table`) is also written as
runs/volery_cce/clock_arrivals.csv, with the minimum, mean and maximum at SS and FF and the block's clock-port
insertion that the chip's tree must balance.

Scan
----

`scan_mode` and `scan_en` must be held low in functional operation. In shift both are high, every chain shifts on
`clk` at 100 MHz, and the budgets of the shift row above apply. Capture, with `scan_en` low and `scan_mode` high,
has no constraints of its own in either mode.

The block has 24 chains at its pins. The scan flops have only an inverted output, so a chain delivers its pattern
inverted once for each flop. The lengths below were traced by `make check-scan` on the slice's layout-9, the
sequencer's layout-4 and the top's layout-9, whose shift simulation passes on every chain. The chains are stitched
at placement, so they hold for every later layout built on the same placement.

============= =============================== ============================= ==================================
chains        through                         flops a chain                 inverting
============= =============================== ============================= ==================================
0 to 15       slice i, chains `4i` to `4i+3`  1,046                         none
16 to 19      the sequencer                   2,167, 2,168, 2,168, 2,168    chain 16
20 to 23      the top's own flops             1,171, 1,172, 1,171, 1,172    chains 20 and 22
============= =============================== ============================= ==================================

Where one of the top's chains passes between the core and control domains, a `DLLx1` lockup latch joins them.
The flat timing on the top's layout-9 (`make flat-timing`) names two, `scan_lockup_23_0` and `scan_lockup_23_1`,
which are named for chain 23. In shift, `make flat-timing` on these layouts passes at SS and FF, and the top's
sign-off passes setup and hold in shift at every corner.

Power
-----

The block has one supply domain. Its grid ends in straps on M8 (horizontal) and M9 (vertical), and its supply pins
are the M9 straps. The chip's grid lands on them from above.

========= ======== ========= ======= ======= ============ ============================== =====================
net       layer    straps    width   pitch   first strap  span                           make target
========= ======== ========= ======= ======= ============ ============================== =====================
`VSS`     M9       17        1.6 um  21.6 um x 4.28 um    y 2.151 to 159.849 um          `make handoff`
`VDD`     M9       17        1.6 um  21.6 um x 6.68 um    y 2.151 to 159.849 um          `make handoff`
grid      M8       both nets 1.6 um  21.6 um                                             `make floorplan`
========= ======== ========= ======= ======= ============ ============================== =====================

The static drop allowed inside the block is 3% of the supply on each rail, measured from feed points on its M9
straps. The drop in the chip's own grid up to those points is outside this share.

================================= ============ ================ ============================================
level                             share        at 0.70 V (TT)   measured
================================= ============ ================ ============================================
top grid, to each partition       1.5%         10.5 mV          1.19% on the top's layout-9 (0ccef2e)
each slice, from its pins         1.5%         10.5 mV          1.03% on the slice's layout-9 (1a7b1bc)
the sequencer, from its pins      1.5%         10.5 mV          0.59% on the sequencer's layout-4 (1a7b1bc)
a partition cell, in all          3%           21 mV
================================= ============ ================ ============================================

The measured shares come from sign-off's ir check of each level on the layouts now signed off.

The IR drop check rests on the SRAMs drawing what they really draw. Each of the 18 SRAMs must draw at least 3 mW
in the check, and nothing is added unless clock gating takes one below that. Its timing model charges about 6 mW
at full rate.

======================================== ============ ============ ============ ===========================
run (typical corner, bench activity)     total        SRAMs        standard     make target
                                                                   cells
======================================== ============ ============ ============ ===========================
`workload`, 2,048-cycle window           171.1 mW     111.3 mW     59.9 mW      `make idle-power`
`idle`, 3,000-cycle window               9.3 mW       2.3 mW       7.0 mW       `make idle-power`
======================================== ============ ============ ============ ===========================

========================================== ============ ============ =============================================
figure                                     value        limit        make target
========================================== ============ ============ =============================================
idle against full load, standard cells     11.63%       at most 15%  `make idle-power`
least SRAM in sign-off's power run         5.969 mW     at least     `make sram-power`
                                                        3 mW
========================================== ============ ============ =============================================

Hand-off
--------

================================ ======================================================= ===========================
item                             contents                                                where
================================ ======================================================= ===========================
GDS                              the top's layout with the partitions' layouts merged in `make handoff`, listed in
                                                                                         the manifest
LEF                              the block's abstract (outline, pins and obstructions),  `make handoff`, committed
                                 and each partition's abstract
Liberty                          timing models at SS, TT and FF, each written in a       `make handoff`, committed
                                 session of its own, with the `clk` pin's insertion as
                                 the minimum and maximum clock tree paths
netlist                          the netlist of each level                               `make handoff`, listed in
                                                                                         the manifest
SPEF                             parasitics of each level                                `make handoff`, listed in
                                                                                         the manifest
SDC                              the constraints of each level for `func` and `shift`,   `make handoff`, committed
                                 which carry the pin budgets above, and the top's
                                 functional scan exceptions
partition budgets                the budget table of the partition ports                 repository only
clock arrival table              arrivals at every partition clock port and SRAM clock   `make clock-table`, not
                                 pin, with each level's flops' mean, at SS and FF        gathered
manifest                         each file's size, hash, make target, layouts and the    `make handoff`, committed
                                 commit that gathered it
================================ ======================================================= ===========================

`make handoff` does not gather the partition budget table or the clock arrival table. `make clock-table` writes
the arrival table at each run, with the early, middle and late arrival of every partition clock port and SRAM
clock pin and the spread of each group of port registers, and its table from the layouts above is kept in the
repository.

Estimates and open items
------------------------

The SRAM `fakeregfile_128x64` has a typical timing view only, derated by 10% at SS and FF. Every figure that
passes through an SRAM is therefore an estimate: its read and write timing inside the partitions, its power, the
IR drop that it draws and the power totals above. The power figures rest on testbench activity at the typical
corner.

Every level has SIGNOFF PASS on these layouts: the slice and the sequencer on 28 checks each (layout-9 and layout-4), and the top on 30 with both partitions in place (layout-9, setup 0.0 ps at SS on a lockup latch that borrows, hold +3.2 ps at FF, IR 1.19%). What stays open is listed in sign-off's pending list, with its figure, and in the checks below that
are not on that list.

======================================= =========================================================== ===============
item                                    figure on layouts 9, 4 and 9                                make target
======================================= =========================================================== ===============
port registers about their mean         top 31.8 ps at SS and 36.3 ps at FF, each slice 25.2 ps,    `make
                                        against 20 ps                                               clock-table`
partition port budgets                  17 flags at SS and 9 at FF, no budget changed; read port    `make budgets`
                                        by port (runs/budgets_layout9_reading.txt), every group
                                        meets timing over the whole path, least slack +5.7 ps
timing models against their netlists    within 0.5 ps at the written transitions; at 96 ps the      `make
                                        partitions' miss by up to 0.96 ps from interpolation        check-liberty`
======================================= =========================================================== ===============

Timing models
~~~~~~~~~~~~~

Each level's timing models (`make handoff`) are written one corner a session, without a driving cell on any
pin, and carry the following.

- Setup and hold at each input are tables by the input's transition, at 8, 16, 32, 64, 128 and 256 ps, each
  value with the level's own derates. A single value holds only at the transition it was taken at, and the
  block's inputs see transitions from under 10 ps to over 200 ps: on the top's layout-7 the sequencer's
  `rst_n`, whose view was taken at 30 ps, was driven at 160 ps, and its setup value at SS grows from 39 ps at
  10 ps of transition to 98 ps at 160 ps, since the input passes two hold cells. The top's timing read 52 ps of
  slack on that path where flat timing read -0.1 ps.
- Clock-to-output tables are measured at every load. A Liberty arc has one table, which serves early and late
  paths alike, while a corner's earliest and latest arrivals differ by the cells' capacitance ranges (the
  sequencer's `rd_line[27]` at FF: 174.0 ps early, 183.1 ps late). The FF model, with which the chip times
  hold, holds the earliest arrival; the SS and TT models, with which it times setup, hold the latest. Setup
  read through the FF model is therefore optimistic by up to about 13.5 ps, and hold read through the SS model
  by up to about 25 ps (the check's unjudged rows below); the chip should time setup at SS and hold at FF.

The check of each model against its netlist (`make check-liberty`, 1% or 0.5 ps) judges setup and hold at the
transitions the models were written at and again at 96 ps, between two table points, and the corner's
clock-to-output arrival. On these layouts (runs/liberty_layout9.txt) every model agrees within the bar at the written transitions and on its clock-to-output, and the top's three models pass at 96 ps too; the partitions' tables miss the bar at 96 ps by up to 0.96 ps, from linear interpolation between 64 and 128 ps (most of their arcs at TT and FF, one slice arc at SS). The models before missed there by up to 30.5 ps.

Sources of the figures
----------------------

====================================== ======================================================= =================
make target                            layouts read                                            commit of the run
====================================== ======================================================= =================
sign-off and its ir check, partitions  slice layout-9 and sequencer layout-4, built at         0ccef2e
                                       1a7b1bc and rebuilt unchanged at 0ccef2e
sign-off and its ir check, top         top layout-9, built at 0ccef2e, with the partitions     a3f953c
                                       above in place
`make handoff`                         as above                                                fd438c7
`make clock-table`, `make flat-timing` as above                                                0ccef2e
`make figures`                         as above                                                0ccef2e
`make hold-classes`                    as above                                                fd438c7
`make idle-power`, `make sram-power`   as above                                                0ccef2e
`make budgets`, `make scan-paths`      as above                                                0ccef2e
`make check-scan`                      as above                                                0ccef2e
`make crossings`, `make sram-read`,    as above                                                0ccef2e
`make clock-gates`
`make check-liberty`                   the hand-off views of the same layouts, one session a   a3f953c
                                       level and corner
====================================== ======================================================= =================

A commit named here means that commit's flow, with documents, run records, the committed hand-off views and the
pending list changed in the working tree; none of those is an input of a build. Release 1.0 (4bee718) rebuilt
the layouts before these, with the top's layout-7, from an empty build folder
(runs/release/make_signoff_4bee718.txt). The layouts above were rebuilt from an empty build folder stage by stage,
not by `make signoff`.
