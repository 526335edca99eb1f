Second closure pass
===================

The slice (``layout-9``), the sequencer (``layout-4``) and the top (``layout-6``) were built from an empty build
folder. This record gives the changes since the first closure pass, the two attempts that were dropped, and
the figures before and after.

Changes
-------

- The slice's outline is held at its outline at RTL freeze, 50.60 x 132.84 um (``fixed_outline`` in
  flow/stages/outline.tcl). Sized from the synthesized area it reached 6,735.8 um2 on ``layout-7``, against
  the 6,730 um2 limit.
- The intake masks the descriptor data at its register's input with ``accept`` instead of at its output with
  ``dsc_valid``. The 128 AND gates at the output sat on the flat path from ``dsc_valid_reg`` into
  ``u_seq/dsc_data_q_reg``, which missed setup by 64.5 ps at SS on the top's ``layout-4``.
- The partitions' ECO runs ``repair_design`` on the extracted wires, as the top's does. The slice's
  ``layout-7`` had one net at 26.9 fF against 23.04 fF after routing.
- The ECO's hold mend names its pins before inserting any buffer. On the slice's ``layout-8`` it walked path
  ends that an insertion had made stale, and OpenROAD stopped on an assertion in the timer.
- Hold repair at the top keeps off the nets of late inputs (``late_input_nets``), and the top's leaf clock
  buffers are BUFx8 at the least.

Dropped attempts
----------------

Slice link inputs with a hold budget of -35 ps (slice ``layout-8``)
  make budgets on ``layout-4`` measured the link inputs' outside hold at -25.8 ps (SS) and -31.5 ps (FF),
  against a floor of 0. With -35 ps the slice's repair stage started from -90.6 ps of hold at FF, inserted
  1,168 hold buffers, and left setup at -158.4 ps at SS on the link header paths::

      -158.4 ps    5 cells  lnk_gc_hdr[9] -> u_gc/gc_hdr_q_reg[9]/D
      -155.2 ps    5 cells  lnk_rsp_hdr[13] -> u_return/rsp_hdr_q_reg[13]/D

  The budget went back to 0.

Completion port register without its clock gate (top ``layout-5``, stopped at routing)
  With cpl_data on a load multiplexer, cpl_ready selected 61 registers placed about 150 um from the west pins
  and clocked 73 ps before the port mean. The repair stage read::

      -134.0 ps    9 cells  cpl_ready -> cpl_data_reg[18]/D

  The path's first cell was a 138 ps hold buffer at the port, put there for cpl_taken_reg, whose clock
  arrives 43 ps after the port mean at FF. The gate came back, and hold repair now keeps off that net.

Why the flat hold misses on link inputs
---------------------------------------

The partitions' Liberty views carry no derate in their setup and hold arcs (write_timing_model leaves them
out, and make check-liberty compares the views with the netlists without derates). Flat timing derates the
partition's internal clock late and its data early. On the slice's ``layout-9`` at FF the hold slack from
lnk_rsp_data[114] into its register is 25.3 ps without derates and 10.7 ps with them, so the top reads a
partition's input hold about 15 ps better than flat timing does.

Why the Liberty check fails on clock-to-output
----------------------------------------------

Setup, hold and insertion in the partitions' views agree with their netlists within 0.01 ps. Every
clock-to-output arc is optimistic in the view, by 0.2 to 5.7 ps at 4 fF on the slice's ``layout-9`` (worst
ret_slot[3], rise, -5.08 ps at SS), and by up to 4.1 ps on the sequencer's scan_out[1] at FF. With no load
the two agree within 0.001 ps. write_timing_model keeps the port wire's delay at its unloaded value and adds
only the driver's table delay for the load, while the chip's load sits at the end of that wire. The worst
ports are driven by repair buffers about 2 kohm of wire from their pins (place873 for ret_slot[3]), so 4 fF
adds 7.2 ps of wire delay that the view does not show, and about 16 ps at 12 fF. Measuring each output's
table from the netlist at the table's loads made the slice's views pass at every corner (+0.74 ps worst at
SS) in a trial on copies of the databases; the views script was not changed, because the partitions' views
feed the top's build. The top's 48 missing arcs were the check's own: it read the functional SDC without the
scan-input exceptions, which make setup from scan_in[23:0] false in the views.

Results
-------

=========================================== ================== ================== ==============================
figure                                      first pass         this pass          run
=========================================== ================== ================== ==============================
slice sign-off                              FAIL (2 checks)    PASS               sign-off, layout-7 and layout-9
sequencer sign-off                          PASS               PASS               sign-off, layout-3 and layout-4
top sign-off                                FAIL (5 checks)    PASS                        sign-off, layout-4 and layout-6
slice die area                              6,735.8 um2        6,721.4 um2        sign-off goals (limit 6,730)
top setup, cpl_ready to clock_gate_1/ENA    -23.4 ps           +9.8 ps            flow's final report, SS
top clock pin slew at TT                    61.1 ps            under 60 ps        sign-off clocks
flat setup, func, SS                        -64.5 ps           -3.5 ps            make flat-timing
flat hold, func, FF                         -8.2 ps            -5.7 ps            make flat-timing
flat hold, shift, FF                        pass               -2.5 ps            make flat-timing
hold buffers, top                           10.37%             10.40%             make figures (under 10%)
hold buffers, every level                   5.76%              5.64%              make figures
top hold buffers at the repair stage        301.2 um2 (8.51%)  262.3 um2 (7.55%)  repair.log (layout-5, layout-6)
top port registers about their mean         34.6 ps            42.0 ps            make clock-table, SS
core insertion, worst                       563.0 ps           535.6 ps           make clock-table, SS
core skew across both levels                79.2 ps            77.2 ps            make clock-table, SS
idle power against full load                11.88%             11.63%             make idle-power
=========================================== ================== ================== ==============================

Not done or not checked
-----------------------

- The top's hold buffers came down at the repair stage but went back up in the routing stage's and the ECO's
  hold repair, which were not broken down by class here. make hold-classes gives the final classes: scan
  shifts 189.9 um2, NoC inputs into ob_data_reg 102.2 um2, partition outputs into the top's registers 62.6 um2.
- The views script was not changed to measure its clock-to-output tables, and the partitions' hold arcs still
  carry no derate, so the flat hold misses on link inputs stay.
- make budgets flags were read only for the link inputs' hold.
- The idle breakdown by class (make idle-breakdown) was not run on these layouts.
