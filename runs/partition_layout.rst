First layout of the partitions
==============================

The slice and the sequencer were taken from their placed databases to GDS with ``make views-<level>``, which
runs the clock tree, timing repair, routing, finishing and the hand-off views as stages of their own. The
clock tree is described in the record of the partitions' clock trees. Sign-off ran in full on the slice's
first layout.

Flow
----

- **Repair** reads the constraints again once the tree is built, so that port budgets count from the
  registers' mean arrival. It splits the tie cells, buffers the scan enable and the ports that reach logic
  directly, repairs setup at SS, and then hold at SS and FF with a margin of 6 ps, with the hold buffers freed
  for that step alone. ASAP7 has one set of wire RC, so setup at SS and hold at FF share it.
- **Routing** runs global routing on M2 to M6 (clock nets from M4), repairs slew, setup and hold again on the
  global routes, and routes in detail. The technology LEF has no antenna rules, so no diode is placed.
- **Finishing** fills every row with filler cells of each flavour, writes the database, DEF and netlist,
  extracts parasitics with the platform's rules, and streams the GDS with KLayout and the platform's layer map.
  The SRAM has no layout and stays an empty cell.
- **Views** writes the abstract LEF and one Liberty model a corner (SS, TT, FF), each in a session with that
  corner alone, from the SDC without the clock port's driving cell and with the measured insertion kept.

Slice, first layout
-------------------

============================= ========== ============ ==================================================
stage                         time       setup WNS    note
============================= ========== ============ ==================================================
clock tree                    149 s                   195 to 243 ps at SS, skew 48 ps (estimated)
repair                        105 s      -30.5 ps     2,202 hold buffers, 9.0% of cell area
global route                             -39.3 ps     no overflow, 354 more hold buffers
detailed route                767 s                   0 violations after 4,297 in the first pass
finishing and GDS             42 s
views                         66 s
sign-off                      714 s      +10.5 ps     hold -4.3 ps at FF
============================= ========== ============ ==================================================

Global routing used at most 57% of M3, the busiest layer. The repair stage's worst path ends at a return port
(``ret_slot_reg[3]/CLK -> ret_slot[3]``), whose register is on the ungated branch. It met setup before the
hold step and missed by 30.5 ps after it.

Sign-off said ``SIGNOFF FAIL`` with 23 checks passed. These failed:

=========== ===================================================================================================
check       finding
=========== ===================================================================================================
structure   41 constant outputs (``lnk_ld_hdr[40]`` and others) not listed under ``[[allow]]``
slack       hold at FF in both modes, -4.3 ps, ``lnk_ld_hdr_reg[12]/QN -> lookup_tag_reg[1]/SI``, 15 of 8,695
            endpoints, 30 ps in all
clocks      clock pin slew at TT 243 ps against 60 ps, ``u_store/headers[19]_reg[14]/CLK``, 2,637 of 4,116 pins
electrical  ``clk_en``, ``ir_valid`` and ``ob_valid`` meet logic with no buffer
record      ``runs/signoff.csv`` has no row for the slice
=========== ===================================================================================================

Setup passed with +10.5 ps, routing with no marker, DRC with none beyond the 14,256 stock markers, IR drop
with 0.64%, and the bench, equivalence, crossings and power checks passed. Sign-off read a clock latency of
222 ps, a skew of 80 ps, a port skew of 31 ps and 30.5 mW.

The three layout findings have these causes:

- The clock gates at the leaf level drove up to 41 registers each, and the leaf buffers 30 sinks within
  60 um. The worst pin hangs on a gate of 36 registers.
- The failing hold paths end on the ungated branch: a scan path from a register behind the entry gate, and
  the group-complete inputs (``lnk_gc_hdr``) into their port registers. That branch is balanced to the gated
  one at SS with a chain of five delay buffers, and at FF it arrives later than the registers' mean.
- The three ports were left without buffers by placement.

Slice, second layout
--------------------

The second layout takes leaves of at most 12 sinks within 25 um, splits every clock gate of more than 12
registers (220 clones), and buffers every port whose net reaches logic other than a register or a buffer
(396 ports). Its figures are the flow's own, on extracted parasitics read for each corner. Sign-off was not
run on it in this pass, and the first layout's column comes from sign-off's timer, so the two compare only
roughly.

=============================== ================= ================= ====================================
figure                          first layout      second layout     note
=============================== ================= ================= ====================================
setup WNS at SS                 +10.5 ps          +18.7 ps          first from sign-off
hold WNS at FF                  -4.3 ps           -7.9 ps           first from sign-off, TNS -9.1 ps now
clock insertion at SS           222 ps (mean)     189 / 208 / 223   min, mean and max over the flip-flops
clock skew at SS                80 ps             34.4 ps           43.2 ps with the SRAM pins
SRAM pins against the mean      +2.4 to +31.6 ps  -10.1 to +23.8 ps SS, estimated for the first
hold buffers                    9.0%              7.2%              of cell area, first at repair
router violations               0                 0
global route overflow           0                 0                 M3 at 59%
detailed route                  767 s             1001 s            on a shared machine
=============================== ================= ================= ====================================

The worst hold path still misses by 7.9 ps at FF, so the 6 ps margin taken before routing does not survive
routing, and a hold repair on extracted parasitics is needed after it.

Sequencer
---------

The sequencer's first layout was built the same way, with leaves of 30 and clock gates of up to 44 registers.
The clock tree took 263 s and repair 448 s (2,684 hold buffers, 4.3% of cell area, setup -30.3 ps). Global
routing found no overflow and used at most 57% of M3, and 597 more hold buffers went in on the global routes.
Detailed routing took 2,751 s and ended with no violation, and finishing 176 s. The flow's own timing on
extracted parasitics reads:

================================ ==================================================================
figure                           value
================================ ==================================================================
setup WNS at SS                  -16.0 ps (TNS -64.9 ps), ``clk_en -> u_gate/u_cell/ENA``
next setup paths                 -5.4 ps, 13 cells, scoreboard ``start_bit`` to ``picked``
hold WNS at FF                   0.0 ps
clock insertion at SS            196 / 226 / 259 ps, skew 63 ps
clock insertion at FF            124 / 146 / 191 ps, skew 67 ps
SRAM pins against the mean       +6.3 to +10.2 ps
hold buffers                     3,281, 5.2% of 6,434 um2 of cells
================================ ==================================================================

Its leaves are as large as those of the slice's first layout, whose clock pins broke the slew limit, and its
repair ran before the port buffers were added, so ``clk_en`` still drives the entry gate directly.

Not done
--------

- Sign-off ran on the slice's first layout only. The slice's second layout and the sequencer were not run
  through it.
- The constant outputs are the RTL's, and the missing row in ``runs/signoff.csv`` needs a recorded run.
- No repair runs after detailed routing, so hold is not closed on extracted parasitics.
