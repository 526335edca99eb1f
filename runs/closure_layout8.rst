Fourth closure pass
===================

The top's eighth layout (``layout-8``) was built at b50aea6 on the slice's ``layout-9`` and the sequencer's
``layout-4``, whose layouts are unchanged: only their views stage ran again. The top was rebuilt from its
placement on, since its stages read the partitions' views (its placement reran only because a comment in its
functional scan constraints changed; every stage up to the clock tree read the same inputs otherwise). This
record gives the two causes that the change addresses, with the figures that found them, and the figures
before and after.

Causes
------

The two flat timing misses of ``layout-7`` were read against the top's timing on the partitions' views, in one
OpenSTA session a corner with the top's netlist, parasitics and functional constraints.

A view's setup and hold values held only at one input transition
  write_timing_model writes each setup and hold value as a scalar, taken at the transition that the
  partition's own constraints give the input (its BUFx2 driving cell: 13 to 30 ps). The top drives some
  inputs far slower. On ``layout-7`` the sequencer's ``rst_n`` came from a top BUFx2 with a fanout of 12 at
  160 ps, and passes two HB4xp67 hold cells inside the sequencer whose delay grows with that transition. Its
  setup value, measured in the sequencer's own session at SS with the block's derates, is 39.0 ps at 10 ps of
  transition, 50.1 ps at 40 ps, 66.3 ps at 80 ps and 98.0 ps at 160 ps; the view held 46.2 ps. The top's timing
  read +52.3 ps on the path where flat timing read -0.1 ps. At SS, 1,182 of the partitions' input pins were
  driven more than 5 ps slower than their view's transition, 521 of them more than 40 ps. The views now table
  every setup and hold value by the input's transition, at 8, 16, 32, 64, 128 and 256 ps, each measured with
  the block's derates.

A view's one clock-to-output table served early paths too
  The sequencer's ``rd_line[27]`` leaves its register 174.0 ps after the clock pin at FF on the earliest path
  and 183.1 ps on the latest, since the cells' input capacitance has a range. The view held the latest, so the
  top read its hold to ``u_noc_read/entry[7].line_reg[27]`` at +8.6 ps where flat timing read under 0.05 ps.
  A Liberty arc has one table, so the FF view, with which hold is timed, now takes the earliest arrival and the
  SS and TT views the latest.

Checks of the views
-------------------

make check-liberty now compares setup and hold again with every data input at 96 ps, between two table points,
and judges the FF view's clock-to-output against the netlist's earliest arrival. Run by hand on the
sequencer's views before the top was rebuilt (scripts/liberty_check.tcl, LIBERTY_MODEL set to each view):

- the old FF view fails: setup at 96 ps off by up to 30.5 ps on all 456 arcs, hold by up to 27.8 ps, and the
  early clock-to-output by up to 13.5 ps on all 516 arcs;
- the new views pass setup, hold and clock-to-output at the written transitions within 0.3 ps at every
  corner, and miss the 0.5 ps bar at 96 ps by linear interpolation between 64 and 128 ps: up to 0.91 ps on
  the sequencer's FF view and 0.96 ps on the slice's (385 and 764 arcs over), 0.83 and 0.82 ps at TT. The
  SS views miss on one arc of the slice (0.76 ps) and on none of the sequencer. Closer table points would
  close this, and were not tried: the top was built on these views.

Figures before and after
------------------------

Each figure comes from the make target named, on the slice's ``layout-9``, the sequencer's ``layout-4`` and
the top's ``layout-7`` (built at 87d8420) or ``layout-8`` (built at b50aea6).

====================================================== ============================ ============================
figure                                                 layout-7                     layout-8
====================================================== ============================ ============================
flat func, setup at SS (make flat-timing)              -0.1 ps, ``core_n_reg`` to   0.0 ps, a lockup latch that
                                                       ``u_seq/rst_q_reg/D``        borrows 12.9 ps; passes
flat func, hold at SS and FF                           FF -0.0 ps, ``u_seq/``       SS +4.2 ps, FF +3.4 ps;
                                                       ``rd_line_reg[27]``          passes
flat shift, SS and FF                                  passes                       passes
top's flow final at SS and FF (final.summary.txt)      setup +10.2 ps, hold +3.0 ps setup 0.0 ps (a lockup latch
                                                                                    borrowing), hold +3.4 ps
top's sign-off (signoff run --record)                  PASS, 30 checks; setup +9.8  PASS, 30 checks; setup 0.0
                                                       ps at SS, hold +2.5 ps at FF ps at SS (a lockup latch),
                                                                                    hold +3.4 ps at FF
static IR drop at the top (sign-off ir)                1.18%                        1.19%
top's hold buffers, share of its standard-cell area    8.71%                        10.35%
hold buffers over every level (make figures)           5.33%                        5.63%
top's hold buffers by class (make hold-classes)        scan shifts 4.51%, NoC       scan shifts 4.77%, NoC
                                                       inputs 2.81%, partition      inputs 3.28%, partition
                                                       outputs 0.58%                outputs 1.49%
cells on the false scan-input paths (make scan-paths)  76, none from setup repair   78, none from setup repair
core insertion at SS (make clock-table)                526.6 ps                     520.4 ps
core skew across both levels at SS and FF              66.5 ps, 71.9 ps             58.0 ps, 69.5 ps
top's port registers about their mean, SS and FF       -35.1 ps, -38.7 ps           -32.1 ps, -36.3 ps
slices' port registers about their mean at SS          -25.2 ps                     -25.2 ps
idle power against full load (make idle-power)         11.67%                       11.70%
least SRAM power (make sram-power)                     5.969 mW                     5.969 mW
port budget flags at SS and FF (make budgets)          19, 9                        17, 9
scan shift through every chain (make check-scan)       passes                       passes
====================================================== ============================ ============================

The top's hold buffers grew by 1.64 points of its standard-cell area, and miss the requirement of under 10%.
Most of the growth is on the partitions' outputs into the top's registers (202 buffers on ``layout-7``, 530 on
``layout-8``, most of them into ``noc_wr_data_reg`` and ``u_noc_read``), which the top now times on the
earliest clock-to-output: paths that it read within 9 ps of its hold margin were repaired. The NoC inputs
(979 to 1,163 buffers on the same 516 paths) and the scan shifts (1,573 to 1,690) grew with the new clock tree
and placement. Not tried: a pass after the ECO's detailed route that removes hold buffers that the final
wires no longer need, and a smaller hold margin in the route stage, whose repair on global routes placed 2,000
buffers.
