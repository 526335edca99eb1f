Placement of the three levels
=============================

The partitions are placed first from their own netlists, and the top then stands on placement-stage views of
them (abstract LEF and one Liberty model a corner). Each level goes through ``make floorplan-<level>``, the scan
swap and ``make place-<level>``, and ``make check-floorplan`` holds every placed database to the floorplan and
scan targets. The pictures and the worst paths of the latest run of each level are kept beside this record.

Timing is read after detailed placement with estimated wires and ideal clocks, at SS with 5% derates and 27 ps
of uncertainty for setup and at FF for hold. Figures that involve a partition at the top rest on its
placement-stage model and are estimates. The SRAM has only a typical view, derated by 10%.

Results
-------

=============== =============== ======== ============ ============== ============= ===========
level           die (um)        cells    utilization  setup WNS (SS) setup TNS     hold WNS (FF)
=============== =============== ======== ============ ============== ============= ===========
``cce_slice``   45.74 x 132.84  9,844    52.8%        +97.3 ps       0             -12.2 ps
``cce_seq``     97.25 x 132.84  39,392   52.5%        +75.1 ps       0             -9.3 ps
``volery_cce``  338.31 x 157.41 17,664   77.3%        +3.5 ps        0             -9.3 ps
=============== =============== ======== ============ ============== ============= ===========

The top's utilization counts the partitions as macros. Its worst path ends on a scan lockup latch, whose
transparent phase lends the next stage's time. Hold is not repaired before the clock tree, so the FF figures
only show where hold buffers will go: the slice's RAM data inputs and the input registers of each level.

Run times on 8 threads were 32, 30, 114 and 35 s for the slice's floorplan, scan, placement and views, 36, 34,
464 and 51 s for the sequencer's, and 36, 31 and 149 s for the top's floorplan, scan and placement.

The sequencer is twice the planned size (39,000 cells and 97 um wide against 20,000 and 45 um), and the slice
is smaller (9,800 cells and 46 um wide against 22,000 and 57 um). The die came out at 338 x 157 um against the
planned 330 x 165 um.

Sequencer reset fan-out
-----------------------

An earlier sequencer netlist missed by 190 ps, and all 2,076 failing endpoints started at the ``rst_n``
port::

    533.0  533.0 ^ input external delay
    101.9  634.9 ^ rst_n (in)
     74.3  709.2 ^ _40617_/Y (BUFx2_ASAP7_75t_SL)
    109.3  818.4 ^ _65157_/Y (BUFx2_ASAP7_75t_L)
     99.3  917.7 ^ _65158_/Y (BUFx2_ASAP7_75t_L)
     80.4  998.1 ^ _65401_/Y (AND3x1_ASAP7_75t_L)
     25.7 1023.8 ^ _65402_/Y (OA21x2_ASAP7_75t_L)
                 u_board/record[196].ready_bit_reg/D       slack -190.0

The scoreboard's registers took the reset straight from the port through a buffer tree and two gates, so the
533 ps that the port budget gives the outside left 300 ps for a net of several thousand loads. The RTL now
registers ``rst_n`` once at the partition's entry, as the partition description requires of every input, and
the sequencer meets setup with +75.1 ps. Its worst path is now between registers of the write tracker
(16 cells).

Scan ports at the top
---------------------

The first top placement missed by 187 ps, on the partitions' scan connections alone::

    -187.5 ps    4 cells  u_slice3/clk -> scan_out[15]
    -150.7 ps    4 cells  u_slice2/clk -> scan_out[11]
     -55.0 ps    5 cells  scan_in[15] -> u_slice3/scan_in[3]

In functional mode the scan ports keep the 400 ps budget of every other port, and the SI inputs of the scan
flops are timed although ``scan_en`` is held low. Two changes brought these paths within the period:

- The top's scan pins moved to the band's height on the west edge, where the partitions' chains leave their
  south edges, and the top's own chains were folded so that both ends of each lie at the pin edge.
- Each partition's chains became strips that reach back from its south edge, so a chain's last flop stands
  next to its scan output. The slice's clock-to-``scan_out`` arc fell from 290 ps to 98 to 113 ps at light
  load.

========================================== ========= =========
figure                                     first run latest
========================================== ========= =========
slack of ``u_slice3/clk -> scan_out[15]``  -187.5 ps +94.3 ps
top setup WNS                              -187.5 ps +3.5 ps
slice setup WNS                            +52.2 ps  +97.3 ps
========================================== ========= =========

The latest column also comes from newer netlists of every level, so it is not the effect of these two changes
alone.

Partition views
---------------

Before the clock tree every clock gate drives its registers over one unbuffered net, and
``write_timing_model`` wrote that net's wire into the partitions' clock tree paths (4,465 to 7,050 ps for the
sequencer). The top then saw setup and hold misses of over 4 ns at every partition pin. The view step now
writes zero insertion into those two groups, since the top is timed with ideal clocks at this stage; views
written after the clock tree must keep the measured values.

Not done
--------

- The lane blocks under each slice were first tried as placement regions. Global placement stopped at once
  (GPL-0302 followed by GPL-0304, a target density of zero in each region), so the lane registers are placed
  by their connections alone, between the slice's lane pins and the NoC pins below it.
- No timing repair runs before the clock tree, and no routing or parasitic extraction was done.
