Seventh closure pass
====================

This pass rebuilds the top from its clock tree as ``layout-11`` for the clock-pin slew that failed the top's
sign-off on ``layout-10``. The partitions are unchanged: the slice's ``layout-10`` and the sequencer's
``layout-5`` (built at 80d88d0) and their views. The top was built seven times as ``layout-11``, each build
after the first changing only the ECO stage: the first build (1e251fe) met the slew limit but failed flat timing
on hold, builds 2 to 5 ended with a routing, hold or slew miss or were stopped, the sixth ended its ECO clean in a
build folder of its own, and the seventh (a0bcf4a), a replay of the sixth in the main build folder, is the build
of record.

Clock-pin slew
--------------

Sign-off on ``layout-10`` found 23 of 4,688 clock pins over the 60 ps slew limit at TT, the worst 71.9 ps at
`cpl_data_reg[28]/CLK`. Two causes were read on that layout's final database (a probe with the typical corner and
the final extraction):

- The completion data's gate, `clock_gate_1`, drove 61 registers through one buffer and one tree. The registers
  lay in the band (40) and in channel 2 (21), so the tree's sink region, 89.7 to 133.3 um by 14.7 to 76.3 um,
  covered part of slice 1. The tree builder moved the band registers' leaf buffer out of the slice to
  x = 126.7 um, 30 um east of its ten registers at x = 89 to 97 um; the pins at the far end read 66 to 72 ps.
- The tree builder moves the buffer that drives a tree to the tree's root. Every gate buffer of the top stood
  5 to 51 um from its gate (the NoC write entries' gates 40 to 51 um), and the gates' outputs read up to 76.5 ps
  at TT (`clock_gate_1/GCLK` 62.3 ps).

The trunk stage now gives each gate a buffer for each region that its registers lie in, as the trunk's taps
already were (77 gate buffers, from 61), and puts every gate buffer back beside its gate after the tree builder
(within 1.6 um on ``layout-11``). On the first build's final wires the worst clock pin read 49.3 ps at TT
(`u_noc_read/stale_reg[6]/CLK`), and no clock gate output was over 50 ps. The trunk's own inputs still read up to
102.6 ps at TT (`clock_delay_1324/A`, the input of a delay chain at the end of a trunk stretch); sign-off's limit
applies to the registers' clock pins, and these pins are not among them.

Hold after the ECO
------------------

The first build passed its ECO's hold check, but flat timing failed in two places:

- func at FF, -1.7 ps at `dsc_data_reg[4]/D` to `[6]/D` from `desc_valid`. The ECO's check had found these at
  -8.6 ps, and the mend's HB1xp67 (10.6 ps on that path) gained 6.9 ps once routed. Nothing checked after the mend.
- shift at SS, -4.6 ps at `ob_data_reg[3]/SE` and -2.5 ps at `ob_data_reg[0]/SE` from `scan_en`. The ECO checked
  func alone. A check in shift at SS on the top's views (on the extraction before the mend's route) found no
  endpoint under +6.97 ps: flat timing's constraints pick the port budgets' reference register among the
  partitions' flip-flops as well, so a port's paths read differently flat and on the views.

The ECO now checks func and shift at each corner on the views, and both modes at SS and FF flat with the
partitions' routed netlists (flow/stages/top_eco_flat.tcl), and lists every top endpoint under 2 ps. The mend
picks the HB cell by the shortfall, crediting 60% of its FF delay, and the checks and the mend repeat until a
check is clean, three rounds at the most.

Builds
------

The stages up to routing are the same in every build; only the ECO stage changed. The table gives the first
three builds; the sections below give the later ones.

=============================== ============================ ============================ ============================
                                build 1 (1e251fe)            build 2 (87f0027)            build 3 (1d513ce)
=============================== ============================ ============================ ============================
ECO hold check                  func, views, one corner a    func and shift, views, one   as build 2, with slew and
                                session                      corner and mode a session;   capacitance at SS; ends on
                                                             flat at SS and FF            a check
ECO mends (hold buffers)        8 (HB1 each)                 14, 1 and 8 in three rounds  14, 1 and 8, as build 2;
                                                                                          the stage then failed
flat func hold at FF            -1.7 ps (3 endpoints)        +3.2 ps                      not run
flat shift hold at SS           -4.6 ps (scan_en, 2)         +5.3 ps                      not run
worst clock pin slew at TT      49.3 ps (probe)              49.9 ps (sign-off)           not run
sign-off                        not run                      failed routing, drc, lvs,    not run
                                                             electrical, rebuilt, record
=============================== ============================ ============================ ============================

Build 2's sign-off run (without --record, before its hand-off views were built,
runs/volery_cce/signoff_layout11_build2.txt) passed clocks, slack, crossings, constrained, sdc, corners,
mutants, coverage and the other checks but six. Its clocks check read 49.9 ps at TT at
`u_noc_read/stale_reg[6]/CLK` (0 of 4,688 pins over 60 ps), and its slack check setup 0.0 ps at SS on the lockup
latch and hold +5.3 ps at SS and +3.2 ps at FF in both modes. rebuilt and record wait for the hand-off views. routing, drc and
lvs failed on the detailed router's patches: the ECO's mend wrote the database after extract_parasitics, which
drops them, so minimum-area, corner-spacing and via-enclosure faults appeared on M2 to M6 and four shapes were
missing from the GDS. electrical failed on one pin: the mend's last reroute left `wire2379/A` (a net from
`place1509`, a BUFx3 driving 40.5 fF, on the path from `cpl_count_reg[7]` to `axil_rdata_reg[7]`) at 334 ps at SS,
against the 320 ps of the Liberty. Build 3 writes the database before each extraction, counts slew and
capacitance violations in its check at SS, runs repair_design in the mend when there are any, and ends on a
check (up to four mends).

Build 3 repeated build 2's ECO round for round: the same 14, 1 and 8 hold buffers, and the same worst hold in
each check. Its checks at SS counted 1, 3 and 1 slew violations after the first ECO route and the first two
mends' routes, and the mend's repair_design, run without margins, found them and changed no cell in each round
(0 resized, 0 buffers), whereas the ECO's own repair_design with -slew_margin 20 -cap_margin 10 had resized 5
cells and inserted 18 buffers on 36 nets earlier in the same stage. The mend now takes those margins (b75efb1),
which no build has run yet. The stage then failed in its third mend, after writing the database and the
extraction, with "invalid command name round" at line 156 of top_eco_hold.tcl: that script was rewritten for
b75efb1 while the mend's session was reading it, and the session read part of the new text. Its fourth-round
check, the final stage, the views and sign-off were therefore not run, and the build folder's final database
is still build 2's. A script must not be edited while a stage that reads it is running.

Builds 4 and 5: slew after the ECO's reroutes
---------------------------------------------

Build 4 (019187f, the mend's repair_design with the ECO's margins) repeated the ECO's first pass and its first
mend as builds 2 and 3 did. Its check at SS found `wire2379/A` over its limit after the first and the second
mend. Read on a copy of its database after the second mend: `place1509`, a BUFx3, drives 74 um of wire (39.6 fF)
to `wire2379/A`, 336.7 ps at SS against 320 ps; repair_design, with its margins, reported 22 slew violations and
buffered 21 nets in each mend, but not this one. The stage was stopped in its third round.

Build 5 (d5c9eee) lists each pin over its limit in the check at SS and gives the driver of its net the cell of the
same function and threshold voltage with twice the drive before repair_design. Its rounds:

===== =================================================== ==================================================
round check (worst hold; slew and capacitance at SS)        mend
===== =================================================== ==================================================
1     as build 2: hold -12.0 ps flat at FF; wire2379/A     14 hold buffers (HB1 to HB4); place1509 to BUFx6f;
      at 336.7 ps                                          repair_design buffered 26 nets
2     hold clean on the views; flat +0.31 ps at FF shift    1 hold buffer
      (ob_data_reg[135]/D); no slew violation
3     21 scan-enable pins over 320 ps (up to 329.3 ps),   4 hold buffers; the scan-enable driver, a BUFx24,
      all on one net; flat +1.48 ps at FF                  had no stronger cell, so the net was left
4     no slew violation; flat +1.88 ps at FF               1 hold buffer
      (ob_data_reg[227]/D)
5     `wire2806/A` at 324.4 ps; hold +5.89 ps at SS,       none (the last round only checks)
      +2.33 ps at FF, flat and on the views
===== =================================================== ==================================================

The scan-enable net of round 3 is driven by a BUFx24 and carries 81 SE pins over 5.5 kohm of wire: the wire, not
the driver, sets its slew. Every mend reroutes each signal net, and each reroute moves the slews of nets that
no mend touched: `wire2806/A`, behind a BUFx3, read 300.5 ps at SS after the first mend, 319.2 ps after the
second and 324.4 ps after the fourth (probes on copies of the databases). A mend that mends only the pins over
the limit leaves the next route to push others over it.

Build 5's sign-off run, without --record and before its hand-off views (runs/volery_cce/signoff_layout11_build5.txt),
passes 28 checks, routing, drc and lvs among them, so writing the database before each extraction kept the
router's patches. It fails electrical on `wire2806/A` alone (324.4 ps at SS in both modes, as the ECO's last check
read it), and rebuilt and record, which wait for the hand-off views. Its clocks check reads 49.0 ps at TT
(`u_noc_read/stale_reg[6]/CLK`, 0 of 4,688 pins over 60 ps) and port skew within its limits; its slack check
setup 0.0 ps at SS (the lockup latch that borrows), output setup +12.3 ps at SS (`u_seq/scan_out[1]` to
`scan_out[17]`), hold +5.9 ps at SS and +2.3 ps at FF in both modes.

Figures of build 5
------------------

Flat timing (runs/volery_cce/flat_timing_layout11.txt) fails func setup at SS by 0.9 ps on one path, from
`u_seq/u_issue/read_line_reg[5]` through six top buffers to the output `scan_out[17]`, whose budget flat timing
measures from `noc_wr_data_reg[222]`, a top register clocked 1,409.9 ps after the edge; sign-off's slack check on
the views reads the same port at +12.3 ps. The ECO checks hold and slew after each reroute, not setup. The rest
passes: func hold +5.9 ps at SS and +2.3 ps at FF, shift hold +3.4 and +2.3 ps, `scan_en` setup +2,059.5 ps at SS
and hold +17.1 ps at SS and +10.0 ps at FF.

make clock-table (runs/volery_cce/clock_table_layout11.txt): insertion at most 530.6 ps at SS, core skew 82.1 ps
at SS and 49.3 ps at FF, SRAM clock pins all before their level's flop mean; the port registers still miss 20 ps:
the top's core ports -43.0 ps at SS and -22.1 ps at FF, the control ports +25.9 and +22.2 ps, each slice -25.3
and -21.4 ps. make figures (runs/volery_cce/figures_layout11.txt): the top's hold buffers are 6.39% of its
standard-cell area, 4.92% over every level; 117,577 cells over every level. make scan-inputs passes. Not run on
build 5: the power checks, check-scan, check-four-state, the analyses, budgets and pictures.

Build 6: the slew guard
-----------------------

The ECO as of ab59d7e hands the mend every pin over 272 ps at SS (85% of the limit), and the mend treats each net
once: a stronger driver where there is one, else a BUFx6f for the listed pins. On copies of build 5's databases
the split cleared the scan-enable net, and a mend of the 19 nets over the guard after the fourth mend left no pin
over 320 ps and 17 over 272 (from 71). Build 6 started from the same routed database. Its first mend took the
same 14 hold buffers, sized up 18 drivers and gave the late pins of three scan-enable nets a buffer of their own,
and its second mend one hold buffer, two drivers and one such buffer; the checks after the first and second mends read no slew or
capacitance violation at SS, hold on the views +5.46 and +5.76 ps at SS and +3.45 and +3.53 ps at FF, and flat
hold at FF +0.88 and +1.01 ps (under the ECO's 2 ps floor, so mended). The third mend took 9 hold buffers; the
fourth check read no slew or capacitance violation and flat hold at FF under 2 ps at 4 endpoints, which the
fourth mend buffered, splitting one more scan-enable net. The fifth check, the last, read no endpoint under 2 ps
at any corner or mode, views or flat (worst hold +4.98 ps at SS and +2.22 ps at FF flat), and no slew or
capacitance violation at SS, so the ECO ended clean for the first time on this layout. Build 6 was run in a build
folder of its own with the scripts of ab59d7e; its final stage ended (132 s), and its views, flat timing and
sign-off were not run in this pass. A make handoff in the main build folder after ab59d7e started the ECO again
there, since its scripts had changed, and was stopped: that folder's ECO database is no longer build 5's, while
its final database, GDS, netlist and SPEF still are.

Build 7: the build of record
----------------------------

Build 7 ran the ECO of a0bcf4a, whose scripts differ from build 6's only in comments, in the main build folder
from the same routed database. Its ECO (6,725 s) repeated build 6's round for round and ended clean in the same
way, and its final netlist and DEF are byte for byte build 6's. While it ran, flat timing and a sign-off run
without --record were made on build 6's own folder: flat timing gave the figures below, and sign-off passed 28
checks, electrical among them, and failed only rebuilt and record, which wait for hand-off views. After make
handoff and make handoff-record (314e9e5), sign-off with --record passed 30 checks at 314e9e5
(runs/volery_cce/signoff_layout11.txt): **SIGNOFF PASS**. Its slack check reads setup 0.0 ps at SS (the lockup
latch that borrows) and hold +5.0 ps at SS and +3.2 ps at FF in both modes, its clocks check 49.3 ps of clock-pin
slew at TT (`u_noc_read/stale_reg[6]/CLK`, 0 of 4,688 pins over 60 ps), its ir check 1.30% on VSS and 1.17% on
VDD, and electrical, routing, drc and lvs pass.

Figures of build 7
------------------

Flat timing passes in both modes at SS and FF (runs/volery_cce/flat_timing_layout11.txt): func setup 0.0 ps at
SS (the lockup latch that borrows; next +1.7 ps at `u_seq/clock_gate_10/ENA`, and `scan_out[17]`, build 5's
miss, +3.1 ps), func hold +5.0 ps at SS and +2.2 ps at FF, shift hold +5.0 and +2.4 ps, `scan_en` setup
+2,183.4 ps at SS and hold +23.3 ps at SS and +9.9 ps at FF. The ECO still checks no setup after a reroute, so
that margin was not checked before the flat run.

make clock-table (runs/volery_cce/clock_table_layout11.txt): insertion at most 531.2 ps at SS (control 506.2 ps),
core skew 81.7 ps at SS and 50.0 ps at FF, SRAM clock pins all before their level's flop mean. The port registers
still miss 20 ps: the top's core ports -42.5 ps at SS and -22.6 ps at FF, the control ports +26.0 and +22.4 ps,
each slice -25.3 and -21.4 ps. make figures (runs/volery_cce/figures_layout11.txt): the top's hold buffers are
6.41% of its standard-cell area, 4.92% over every level; 117,584 cells over every level. make budgets flags 16
groups at SS and 7 at FF (runs/budgets_layout11.txt); read port by port (runs/budgets_layout11_reading.txt) every
one of the 70 group and check rows meets timing, the least slack +2.2 ps (hold at FF, `u_slice0/lnk_rsp_valid`).
idle-power (11.53%), sram-power (5.969 mW the least), check-scan (24 top chains, 30,093 flops), check-four-state
and scan-inputs pass, and the analyses (crossings, sram-read, clock-gates, hold-classes, scan-paths) were rerun
into runs/volery_cce. make check-liberty on the hand-off folder passes every level's model at SS, TT and FF
(runs/liberty_layout11.txt).

Figures of build 2
------------------

Flat timing passes in both modes at SS and FF (runs/volery_cce/flat_timing_layout11.txt): func setup 0.0 ps at
SS (the lockup latch that borrows; next +1.7 ps), func hold +3.3 ps at SS and +3.2 ps at FF, shift hold +5.3 ps at
SS and +3.2 ps at FF, scan_en setup +2,168.8 ps at SS and hold +21.9 ps at SS and +12.0 ps at FF.

make clock-table (runs/volery_cce/clock_table_layout11.txt): insertion at most 529.5 ps at SS (limit 595), core
skew 81.5 ps at SS and 49.1 ps at FF (limit 100), SRAM clock pins all before their level's flop mean. The port
registers still miss 20 ps: the top's core ports -43.4 ps at SS and -22.3 ps at FF (u_slice3/lookup_tag_reg[6],
cpl_taken_reg), the control ports +25.9 and +22.2 ps, each slice -25.3 and -21.4 ps inside.

make figures (runs/volery_cce/figures_layout11.txt): the top's hold buffers are 6.41% of its standard-cell area
(7.07% on layout-10), 4.92% over every level; 117,568 cells over every level.

Port-register spread
--------------------

A rerun of layout-11's clock-tree stage, in a folder of its own and with a line added to print the partition
ports' mean arrival after each balance round, shows why the ports do not meet. Before any delay, the ports lay at
275.0 (slice 0) to 471.4 ps (slice 3) at SS and 184.7 to 334.6 ps at FF along the trunk; slice 3's port, the
latest, is the target. Slice 0 needs 196.4 ps more at SS and 149.9 ps more at FF, 1.31 times as much at SS, but
the delay cells slow by 1.62 (BUFx4, SLVT, 21 and 13 ps) and 1.86 (BUFx2, RVT, 26 and 14 ps) times from FF to
SS, so any chain that meets the target at one corner misses it at the other. After the eight rounds the ports
stood at 463.5 to 488.2 ps at SS and 318.1 to 331.5 ps at FF, slice 0's chain of 11 cells +16.3 ps over the
target at SS and 16.5 ps under it at FF. The balance also keeps moving about 150 delay cells a round from the
fourth round on without a better result. A delay with the trunk's own ratio, wire, or a trunk that reaches every
port at the same distance would meet both corners; neither was tried in this pass.

Stage times
-----------

Build 1 at 8 threads, in seconds: cts 87, repair 68, balance 91, route 913, ECO 1,558, final 157. Build 2's ECO
took 4,719 s (three rounds of checks and mends, each with a detailed route of every signal net) and its final
stage 144 s; build 3's ECO failed after 4,690 s. The views stage of build 1 and of build 2 was stopped before it
ended, since each was superseded. Build 5's ECO took 7,087 s and build 6's 6,860 s, five rounds each. Build 7's
ECO took 6,725 s, its final stage 130 s and its views 4,722 s; its sign-off run with --record took 759 s.
