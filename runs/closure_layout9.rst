Fifth closure pass
==================

The top's ninth layout (``layout-9``) was built at 0ccef2e on the slice's ``layout-9`` and the sequencer's
``layout-4``. Every level was built from an empty build folder in one checkout, stage by stage
(``make views-cce_slice views-cce_seq``, then ``make final-volery_cce views-volery_cce``). The partitions'
flow is unchanged since b50aea6, and their hand-off views (LEF, Liberty at SS, TT and FF, constraints) came out
byte for byte the committed ones (``make handoff-record`` changed only the top's three Liberty files and the
manifest). The top's stages up to routing read the same inputs as ``layout-8``; only its ECO stage changed.
This record gives the cause that the change addresses and the figures before and after.

Cause
-----

The top's hold buffers come from three stages: the repair stage (hold on estimated wires, shift paths left
out), the route stage (hold on global routes, 2,000 buffers on ``layout-8``) and the ECO (hold on extracted
wires, then one buffer at each endpoint still under the margin). Each repair inserts whole cells, almost all
HB4xp67 (0.102 um2, about 36 ps at FF), so a path repaired on estimated wires ends with whatever the last
cell gives beyond its margin, and the extracted wires then add more.

A probe on the slice's ``layout-9`` routed database, before its ECO, read the worst hold slack through each
hold buffer's output on the extracted wires: of 1,071 hold buffers, 779 had 35 ps or more, against a
margin of 6 ps. Taking each down to the smallest HB cell that keeps 8 ps on every path through it took 763
of them to a smaller cell, from 109.3 to 78.2 um2, and left every corner's worst hold slack as it was. The
slices and the sequencer were not changed by this: their share is under 5%, and a new ECO would change
signed-off layouts.

Change
------

The top's ECO stage (flow/stages/top_eco.tcl, ``trim_hold_buffers``) now trims hold buffers twice, on the
extracted wires before its repair and again after its repair and endpoint mend, to a floor of 8 ps, the
ECO's hold margin of 5 ps and 3 ps for its detailed route (which took up to 1.7 ps on ``layout-7``). A buffer
is taken to the smallest of HB1xp67, HB2xp67 and HB3xp67 below its own size that keeps every path through its
output at 8 ps or more in every scene (SS, TT and FF), and keeps every other load of its driving net at 8 ps
or at its slack before, where that was lower: a smaller cell loads the driver less and speeds its other
loads. The timer is read after each change, so buffers in one chain are judged in turn. The stage then
compares each scene's worst hold slack before and after each trim and stops with an error if a trim lowered
it; the comparison was seen to fail on the slice's database with every HB4xp67 forced to HB1xp67 (-25.7 ps at
FF). The margins of the repair, route and ECO stages are unchanged.

On ``layout-9`` (build/volery_cce/eco.log):

- first trim: 3,335 hold buffers, 2,838 to a smaller cell, 340.4 to 232.0 um2; worst hold at FF, TT and SS
  unchanged (-27.5, -16.5 and -26.8 ps before the ECO's repair);
- the ECO's hold repair and mend then added 402 buffers (73 of them single-endpoint buffers), as on
  ``layout-8`` (330 and 73);
- second trim: 331 to a smaller cell, 269.9 to 255.7 um2; worst hold 5.0, 7.3 and 5.4 ps, unchanged.

The final netlist holds 3,741 hold buffers: 2,277 HB1xp67 and 73 HB1xp67 (LVT, the endpoint buffers), 679
HB2xp67, 213 HB3xp67, 495 HB4xp67 and 4 that setup repair resized to BUFx4.

Counting corrected
------------------

make figures, make hold-classes and make crossings counted as hold buffers only cells named ``hold<n>``,
which the resizer's hold repair names. The ECO's single-endpoint buffers, named ``eco_hold_<n>``, were left
out: 73 cells at the top on ``layout-8`` (none in the partitions, whose ECO placed none). All three now count
both (scripts/figures.tcl, scripts/flat_design.tcl, scripts/hold_classes.tcl), and a figures case adds 2,000
``eco_hold_<n>`` cells to the slice and sees the check fail. ``layout-8``'s 10.35% therefore left out about
7.4 um2 (73 HB4xp67 cells at 0.102 um2, worked out from the count, since ``layout-8``'s database was not
rebuilt), which would have made it about 10.55%.

Figures before and after
------------------------

Each figure comes from the make target named, on the slice's ``layout-9``, the sequencer's ``layout-4`` and
the top's ``layout-8`` (built at b50aea6, records in runs/closure_layout8.rst) or ``layout-9`` (built at
0ccef2e, checks run at 0ccef2e to a3f953c).

====================================================== ============================ ============================
figure                                                 layout-8                     layout-9
====================================================== ============================ ============================
top's hold buffers, share of its standard-cell area    10.35% (without the 73       7.33%, 3,741 cells,
(make figures)                                         endpoint buffers)            256.1 um2 of 3,495.7 um2
hold buffers over every level                          5.63%                        5.09%
top's hold buffers by class (make hold-classes)        scan shifts 4.77%, NoC       scan shifts 3.07%, NoC
                                                       inputs 3.28%, partition      inputs 2.63%, partition
                                                       outputs 1.49%                outputs 0.92%
top's flow final (final.summary.txt)                   setup 0.0 ps (a lockup       setup 0.0 ps (the same
                                                       latch borrowing), hold +3.4  latch), hold +3.2 ps at FF,
                                                       ps at FF                     +4.6 ps at SS
flat func, setup at SS; hold at SS and FF              0.0 ps; +4.2, +3.4 ps        0.0 ps; +4.6, +3.2 ps
flat shift, hold at SS and FF                          passes                       +30.0, +6.2 ps
core insertion at SS (make clock-table)                520.4 ps                     520.4 ps
core skew across both levels at SS and FF              58.0 ps, 69.5 ps             58.2 ps, 68.8 ps
top's port registers about their mean, SS and FF       -32.1 ps, -36.3 ps           -31.8 ps, -36.3 ps
idle power against full load (make idle-power)         11.70%                       11.62%
least SRAM power (make sram-power)                     5.969 mW                     5.969 mW
crossing endpoints missing setup at SS, hold at FF     0, 0 (flat timing; make      0 of 6,457, 0 of 6,477
                                                       crossings ran on layout-7)
====================================================== ============================ ============================

The trim takes hold buffers down only where the extracted wires leave room, so the classes keep their
counts of buffers and lose area: the scan shifts 172.5 to 107.4 um2, the NoC inputs 118.7 to 91.8 um2 and the
partitions' outputs 54.1 to 32.2 um2. The NoC inputs keep the most per path (1,163 buffers on 516 paths into
``ob_data_reg``), since their capture registers take the clock 5 ps before the port reference on the median
and the inputs' minimum delay is 0.
