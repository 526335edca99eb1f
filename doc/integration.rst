Integration notes
=================

Volery-CCE is delivered as one hardened block, and the chip places four identical instances of it, one for each
scale-up plane. Every instance faces its plane's four link controllers at the die edge with its north side, meets
the local NoC on its south side, and takes its clock, resets, control, descriptor, completion and test pins on
its west side. The behaviour at every pin is given in *Volery-CCE interface*. These notes give what the chip
needs to place, clock, reset, time, test and power each instance.

Every figure below names the make target that produced it. Unless a row says otherwise, the figures come from the
slice's layout-10 and the sequencer's layout-5, both built at commit 80d88d0, and the seventh build of the top's
layout-11, built at commit a0bcf4a on the partitions' views. These are the layouts of this hand-off. The slice and
the sequencer have SIGNOFF PASS on them, and so has the top, with both partitions in place. The commit at which each check read
those layouts, where its record gives one, is listed under Sources of the figures at the end. A rebuild at a later
commit will replace them, and the tables are arranged so that each figure can be replaced in place.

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

The outline of the top's layout-11 is the frozen one. The flow holds the slice at its frozen outline, and the
slice's layout-10 is 50.60 x 132.84 um.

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
earliest sink, model's minimum path (rise)      433.0 ps   350.6 ps   292.9 ps            `make handoff`
latest sink, model's maximum path (rise)        531.8 ps   414.7 ps   358.2 ps            `make handoff`
latest core sink, flat routed timing            531.2 ps              355.3 ps   595 ps   `make clock-table`
latest control sink, flat routed timing         506.2 ps              328.4 ps   714 ps   `make clock-table`
core skew across both levels                    81.7 ps               50.0 ps    100 ps   `make clock-table`
mean of the top's 2,915 core port registers     492.0 ps              333.0 ps            `make clock-table`
mean of the top's 51 control port registers     476.4 ps              304.3 ps            `make clock-table`
`clk` pin capacitance                           2.76 fF    2.95 fF    3.25 fF             `make handoff`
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

Pins that miss their budget in the flat timing on the top's layout-11 (`make flat-timing`,
runs/volery_cce/flat_timing_layout11.txt): none. Flat timing passes in both modes at SS and FF (func: setup 0.0 ps
at SS, a lockup latch that borrows, then +1.7 ps into the sequencer's `clock_gate_10`; hold +5.0 ps at SS and
+2.2 ps at FF). The pins with the least margin are the output `scan_out[17]`, with +3.1 ps of setup at SS, and the
input `lnk0_rsp_valid`, with +2.2 ps of hold at FF.

Clock and hold risks
--------------------

The plan names four risks of the clock plan. Each has a make target whose two reports, at SS and FF, are kept in
the repository. All four were run at a0bcf4a on the slice's layout-10, the sequencer's layout-5 and the seventh
build of the top's layout-11.

- Paths across partition boundaries (`make crossings`). Of the 6,457 setup endpoints at SS that start outside
  their own partition, none misses. The worst is the sequencer's path to the output `scan_out[17]`, at 3.1 ps,
  whose launch register takes the clock 79 ps after the edge from which the output's constraint counts. The link
  inputs of slice 3 follow from 29.0 ps, and their capture registers take the clock 72 ps before the launch edge
  from which the input's constraint counts. Hold at FF passes on all 6,477 endpoints; the worst, 2.2 ps, is the
  link input `lnk0_rsp_valid` into slice 0, whose capture register takes the clock 32 ps after that launch edge.
  The worst hold path of each crossing endpoint carries 2,775 hold buffers at FF (263.8 um2): 497 in the top
  and 2,278 inside the slices and the sequencer.
- Slice SRAM read paths (`make sram-read`). The 16 slice SRAM clock pins arrive 13.9 to 19.0 ps before their
  slice's flop mean at SS and 6.4 to 14.7 ps before it at FF, and the read path's least setup slack is
  545.6 ps at SS, so the 218 ps access and the staging mux have ample room.
- Clock gates near the root (`make clock-gates`). The top's three gates sit one cell below the root and add
  13.5 to 13.6 ps at SS (8.0 to 8.1 ps at FF); each partition's entry gate sits behind its clock port buffer and
  adds 16.5 ps (slices) or 18.1 ps (sequencer) at SS. The other branches match them with delay cells on the
  trunk ahead of each partition's clock port (11 ahead of slice 0, none ahead of slice 3). The core leaves
  behind a gate have a mean of 490.0 ps at SS and those behind none 476.0 ps, 14.0 ps apart.
- Hold buffers by path class (`make hold-classes`): slice 4.55%, sequencer 4.73% and top 6.40% of
  standard-cell area, and 4.92% over the block (10,773 buffers), all under the requirement of 10%. At the top,
  scan shifts from register to register take 2.64%, NoC inputs 2.41%, almost all of them into the outbound
  data registers, and the partitions' outputs into the top's registers 0.81%. The top's ECO takes each hold
  buffer down to the smallest delay cell that keeps 8 ps of hold on the extracted wires. In the partitions the
  internal scan shifts take most (2.23% of the slices' cells, 4.19% of the sequencer's).

The arrival table at every partition clock port and SRAM clock pin (`make clock-table`) is also written as
runs/volery_cce/clock_arrivals.csv, with the minimum, mean and maximum at SS and FF and the block's clock-port
insertion that the chip's tree must balance.

Scan
----

`scan_mode` and `scan_en` must be held low in functional operation. In shift both are high, every chain shifts on
`clk` at 100 MHz, and the budgets of the shift row above apply. Capture, with `scan_en` low and `scan_mode` high,
has no constraints of its own in either mode.

The block has 24 chains at its pins, with 30,093 flops on them. The scan flops have only an inverted output, so a
chain delivers its pattern inverted once for each flop. The lengths below were traced by `make check-scan` on the
slice's layout-10, the sequencer's layout-5 and the top's layout-11, whose shift simulation passes on every chain.
The chains are stitched at placement, so they hold for every later layout built on the same placement.

============= =============================== ============================= ==================================
chains        through                         flops a chain                 inverting
============= =============================== ============================= ==================================
0 to 15       slice i, chains `4i` to `4i+3`  1,046                         none
16 to 19      the sequencer                   2,167, 2,168, 2,168, 2,168    chain 16
20 to 23      the top's own flops             1,171, 1,172, 1,171, 1,172    chains 20 and 22
============= =============================== ============================= ==================================

Where one of the top's chains passes between the core and control domains, a `DLLx1` lockup latch joins them.
The flat timing on the top's layout-11 (`make flat-timing`) names two, `scan_lockup_23_0` and `scan_lockup_23_1`,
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

================================= ============ ================ ==================================================
level                             share        at 0.70 V (TT)   measured
================================= ============ ================ ==================================================
top grid, to each partition       1.5%         10.5 mV          1.30% on the top's layout-11 (a0bcf4a)
each slice, from its pins         1.5%         10.5 mV          1.03% on the slice's layout-10 (80d88d0)
the sequencer, from its pins      1.5%         10.5 mV          0.59% on the sequencer's layout-5 (80d88d0)
a partition cell, in all          3%           21 mV
================================= ============ ================ ==================================================

The measured shares come from sign-off's ir check of each level on these layouts.

The IR drop check rests on the SRAMs drawing what they really draw. Each of the 18 SRAMs must draw at least 3 mW
in the check, and nothing is added unless clock gating takes one below that. Its timing model charges about 6 mW
at full rate.

======================================== ============ ============ ============ ===========================
run (typical corner, bench activity)     total        SRAMs        standard     make target
                                                                   cells
======================================== ============ ============ ============ ===========================
`workload`, 2,048-cycle window           170.4 mW     111.3 mW     59.1 mW      `make idle-power`
`idle`, 3,000-cycle window               9.1 mW       2.3 mW       6.8 mW       `make idle-power`
======================================== ============ ============ ============ ===========================

========================================== ============ ============ =============================================
figure                                     value        limit        make target
========================================== ============ ============ =============================================
idle against full load, standard cells     11.53%       at most 15%  `make idle-power`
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

The slice and the sequencer have SIGNOFF PASS on 28 checks each (layout-10 and layout-5). The top's sign-off on
layout-11, with both partitions in place, has SIGNOFF PASS on 30 checks (setup 0.0 ps at SS on a lockup latch
that borrows, hold +5.0 ps at SS and +3.2 ps at FF, IR 1.30%). What stays open is listed in sign-off's pending
list, with its figure, and the table below repeats the open figures of the project's own checks.

======================================= =========================================================== ===============
item                                    figure on layouts 10, 5 and 11                              make target
======================================= =========================================================== ===============
port registers about their mean         top core 42.5 ps at SS and 22.6 ps at FF, control 26.0 ps   `make
                                        and 22.4 ps, each slice 25.3 ps and 21.4 ps, against 20 ps  clock-table`
partition port budgets                  16 groups flagged at SS and 7 at FF, no budget changed;     `make budgets`
                                        read port by port (runs/budgets_layout11_reading.txt),
                                        all 70 rows meet timing over the whole path, least slack
                                        +2.2 ps (hold at FF, `u_slice0/lnk_rsp_valid`)
timing models against their netlists    the partitions' within 1% or 0.5 ps at every corner, at     `make
                                        the written transitions and at 96 ps; the top's as well     check-liberty`
======================================= =========================================================== ===============

Timing models
~~~~~~~~~~~~~

Each level's timing models (`make handoff`) are written one corner a session, without a driving cell on any
pin, and carry the following.

- Setup and hold at each input are tables by the input's transition, from 8 to 256 ps, each value with the
  level's own derates. A single value holds only at the transition it was taken at, and with the constraints'
  driving cells the top's inputs see transitions from 3.5 ps at FF to 148.0 ps at SS (the input slews that
  `make views-volery_cce` writes beside the models).
- Clock-to-output tables are measured at every load. A Liberty arc has one table, which serves early and late
  paths alike, while a corner's earliest and latest arrivals differ by the cells' capacitance ranges. The FF
  model, with which the chip times hold, holds the earliest arrival; the SS and TT models, with which it times
  setup, hold the latest. Setup read through the FF model is therefore optimistic by up to about 15.8 ps at the
  top and 13.4 ps in the partitions, and hold read through the SS model by up to about 29.1 and 25.0 ps (the
  check's unjudged rows); the chip should time setup at SS and hold at FF.

The check of each model against its netlist (`make check-liberty`, 1% or 0.5 ps) judges setup and hold at the
transitions the models were written at and again at 96 ps, between two table points, and the corner's
clock-to-output arrival. On the partitions' layouts (runs/liberty_layout11.txt) the slice's and the sequencer's
models agree within the bar at every corner, at the written transitions, at 96 ps and on their clock-to-output.
The top's three models on layout-11 (runs/liberty_layout11.txt) agree within the bar at every corner as well,
at the written transitions, at 96 ps, on the clock port's insertion and on their clock-to-output.

Sources of the figures
----------------------

====================================== ======================================================= =================
make target                            layouts read                                            commit of the run
====================================== ======================================================= =================
sign-off and its ir check, partitions  slice layout-10 and sequencer layout-5, built at        80d88d0
                                       80d88d0
sign-off and its ir check, top         top layout-11, seventh build, built at a0bcf4a, with    314e9e5
                                       the partitions above in place
`make handoff`                         as above                                                421a019
`make clock-table`, `make flat-timing` as above                                                a0bcf4a
`make figures`                         as above                                                a0bcf4a
`make hold-classes`                    as above                                                a0bcf4a
`make budgets`, `make scan-paths`      as above                                                a0bcf4a
`make check-scan`                      as above                                                a0bcf4a
`make crossings`, `make sram-read`,    as above                                                a0bcf4a
`make clock-gates`
`make idle-power`, `make sram-power`   as above                                                a0bcf4a
`make check-liberty`                   every level's hand-off views, netlist and parasitics    314e9e5
====================================== ======================================================= =================

A commit named here means that commit's flow, with documents, run records, the committed hand-off views and the
pending list changed in the working tree; none of those is an input of a build. Release 1.0 (4bee718) rebuilt
the layouts before these, with the top's layout-7, from an empty build folder
(runs/release/make_signoff_4bee718.txt). The layouts above were not rebuilt from an empty build folder by
`make signoff`.
