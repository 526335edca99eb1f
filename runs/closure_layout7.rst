Third closure pass
==================

The top's seventh layout (``layout-7``) was built at 45f7599 on the slice's ``layout-9`` and the sequencer's
``layout-4``, whose layouts are unchanged: only their views stage ran again. This record gives the three
causes that the changes address, with the figures that found them, and the figures before and after.

Changes
-------

The partitions' clock pin is driven as the top drives it
  The partitions' views and arrival reports took the clock pin's slew from the SDC's driving cell, a BUFx2:
  32 ps at SS and 15 ps at FF, against 12 ps and 8.5 ps from the top's BUFx12 port tap. Behind that slower
  edge the slice's flops sat 13.7 ps later at SS (186.5 against 172.8 ps) and 6.3 ps later at FF (121.3
  against 115.0 ps) than flat timing placed them on the top's ``layout-6``. The top balanced its branches
  against the later figure, so its own registers came out 15.2 ps later than the partitions' flops at SS
  (509.7 against 494.5 ps), and 3.9 ps earlier at FF. Sign-off at the top counts the port budgets from the
  top's own registers, flat timing from every register of the block, so the top read its outputs' setup 12.9 ps
  better than flat timing did: ``cpl_data[51]`` at +8.3 ps alone, -3.5 ps flat. The views stage now drives the
  clock pin from the tap buffer named in the top's clock settings, and writes the flops' mean insertion
  (views/insertion_SS.txt and _FF.txt), which the top's balance reads. The slice's FF view then has 8.3 ps of
  clock slew and 115.2 ps of mean insertion.

The views carry the block's derates in their setup and hold values
  write_timing_model sets the derates aside, and a timing check takes no derate where the model is used, so
  the views' setup and hold values lacked the block's own 5% on the data path behind each input and on the
  clock path to its register. Each view now adds the difference between the figure with the block's derates
  and without them (slice FF: +0.67 to +12.64 ps; sequencer FF: +1.21 to +12.26 ps). make check-liberty now
  times setup and hold with the level's derates: on ``layout-9``'s old FF view it fails setup and hold on all
  792 arcs (worst -12.64 ps) and clock-to-output on 4; on the new view it passes.

The views measure their clock-to-output tables
  write_timing_model keeps each output wire's delay at its unloaded value, which left the arcs up to 5.7 ps
  optimistic at 4 fF. Each output's delay and transition are now measured at every table load.

Scan shift paths take their hold repair after the balance stage
  On ``layout-6``, 1,857 of the top's 4,686 shift paths held a hold buffer, 1,357 of them from the repair
  stage, which runs before the balance stage sets the branches' skew again on global routes. On the final
  wires 689 of them would have kept 5 ps of hold without their buffer (median 2.6 ps). The repair stage now
  leaves the shift paths from register to register to the route stage.

The top's ECO mends hold in rounds, to the margin
  The ECO's hold repair leaves endpoints under its margin (RSZ-0064), and one buffer at each pin below zero was
  the last step. Three builds of the seventh layout share every stage up to the ECO:

  - with one round of buffers at the endpoints below zero, the slices' valid inputs ended at -17.0 ps
    (lnk3_gc_valid), -15.5, -7.6 and -6.6 ps at FF, with 71 to 83 ps of setup at SS;
  - with up to four rounds, each where 40 ps of setup can pay for the buffer, those were mended (26, 4 and 2
    buffers), but the detailed route that follows took up to 1.7 ps from endpoints that the repair had left
    just above zero, and four slice 3 link data inputs ended at -0.6 ps;
  - the mend now works to the ECO's margin of 5 ps, with a setup floor of 35 ps.

The last three builds share every stage up to the ECO, and the fourth one its ECO too: the final stage's
threshold swap (flow/stages/top_finish.tcl) named nine cells on the one path under 5 ps,
``u_slice3/clk`` to ``axil_rdata_reg[3]/D``, at -0.1 ps after the ECO, and gave them SLVT.

Figures before and after
------------------------

Each figure comes from the make target named, on the slice's ``layout-9``, the sequencer's ``layout-4`` and
the top's ``layout-6`` (built at 6d33016) or ``layout-7`` (built at 87d8420).

====================================================== ============================ ============================
figure                                                 layout-6                     layout-7
====================================================== ============================ ============================
top's hold buffers, share of its standard-cell area    10.40%                       8.71%
hold buffers over every level (make figures)           5.64%                        5.33%
top's hold buffers after its repair stage              7.55%                        3.78%
top's flow final at SS and FF (final.summary.txt)      setup 0.0 ps, hold +1.0 ps   setup +10.2 ps, hold +3.0 ps
flat func, setup at SS (make flat-timing)              -3.5 ps, ``cpl_data[51]``    -0.1 ps, ``core_n_reg`` to ``u_seq/rst_q_reg/D``
flat func, hold at FF                                  -5.7 ps, 7 link inputs       -0.0 ps, ``u_seq/rd_line_reg[27]`` to ``u_noc_read/entry[7].line_reg[27]/D``
flat shift, hold at FF                                 -2.5 ps, 4 link inputs       passes
core insertion at SS (make clock-table)                535.6 ps                     526.6 ps
core skew across both levels at SS                     77.2 ps                      66.5 ps
core skew across both levels at FF                     56.1 ps                      71.9 ps
top's port registers about their mean at SS            -42.0 ps                     -35.1 ps
top's port registers about their mean at FF            -28.6 ps                     -38.7 ps
slices' port registers about their mean at SS          -25.2 ps                     -25.2 ps
idle power against full load (make idle-power)         11.63%                       11.67%
====================================================== ============================ ============================

What is left
------------

Flat timing misses by 0.1 ps of setup and by less than 0.05 ps of hold, both on paths between the top and
the sequencer; neither path was read in detail on this layout. One likely cause of the hold miss, not yet
shown on this path: a view has one clock-to-output table, the late one, which serves early paths too, and on
the slice's FF view it is 13.4 ps later than the netlist's earliest arrival (make check-liberty's
``clock_to_output_early``, which the check reports but does not judge), so the top can read a hold path from
a partition output better than flat timing does.

The port registers' spread is limited as before by the ratio of cell delay to wire delay between the gated
branches and the partition ports; the slices' own spread is unchanged, since their layouts are.
