Clock trees of the partitions
=============================

Each partition's tree runs from its ``clk`` port through the entry gate ``u_gate`` and is built by
``make cts-<level>`` from the placed database. The stage uses OpenROAD's tree builder for the buffers and our own
script for the structure around them. Insertion counts from the clock port, with the port's own arrival (the
SDC's driving cell) taken off, to every flip-flop and SRAM clock pin. Figures are from estimated wires with
clock nets on M5, at SS and FF with the SRAM's typical view.

The stock tree
--------------

Built from the port as the tool does by default, the slice's first tree missed the plan in three ways:

- The port's net carried the 77 ungated registers and the entry gate together, so the tool put two root
  buffers (70 ps at SS) ahead of the entry gate.
- Its latency balancing then added three delay buffers (76 ps) on the direct branch behind the entry gate, to
  match the trees that it had stacked under every clock gate.
- The SRAMs went on a macro tree of their own.

::

    54.2   54.2 ^ clk (in)
    44.7   99.0 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
    25.8  124.8 ^ clkbuf_1_0__f_clk/Y (BUFx12_ASAP7_75t_L)
    29.6  154.4 ^ u_gate/u_cell/GCLK (ICGx2_ASAP7_75t_R)
    28.3  182.6 ^ delaybuf_9_clk_core/Y (BUFx12_ASAP7_75t_L)
    23.9  206.5 ^ delaybuf_10_clk_core/Y (BUFx12_ASAP7_75t_L)
    23.8  230.3 ^ clkbuf_regs_1_clk_core/Y (BUFx12_ASAP7_75t_L)

Insertion at SS was 326 to 363 ps (mean 342 ps) against the budget of 230 ps.

The planned tree
----------------

The stage now builds the tree as the clock plan draws it:

- The SRAM clock pins and the clock gates leave the clock before the tree is built. Three groups of sinks
  get trees of their own: the ungated registers from the port, the registers that the entry gate drives
  directly, and the clock gates. A buffer stands in as each group's root while the trees are built and is
  removed afterwards, because the tool finds no driver on the entry gate's output (a pin of clock use) and
  would otherwise put buffers ahead of the gate.
- Each clock gate drives its registers without a tree, so it stands at the leaf level. It is sized for its
  registers (x1 to x5) and takes SLVT. A gate with more than 44 registers is split into clones that share its
  enable, each driving one patch of them. This served the sequencer, whose largest gates drive 160 and 256
  registers.
- Each SRAM takes a twin of the nearest leaf buffer of the direct branch, on the same input net.
- Delay buffers at the roots bring the three groups to the same mean, and each branch (a clock gate or a leaf
  buffer with its sinks) then takes a small delay buffer or a larger drive to move toward a common target.

The trials on the slice, in order:

===================================================== ================== ========== =========================
tree                                                  SS min/mean/max    SS skew    note
===================================================== ================== ========== =========================
stock, from the port                                  326 / 342 / 363    37 ps      3,604 flip-flops
gates hung on the leaf buffers' input nets            284 / 371 / 422    139 ps     82 loads and 215 ps slew
three groups, LVT buffers                             304 / 338 / 372    67 ps      balance crept upward
SLVT buffers, roots beside the entry gate             257 / 293 / 324    67 ps      balance crept upward
clusters of 30 within 60 um, fixed balance target     181 / 225 / 251    70 ps      4,116 flip-flops
branch balance                                        203 / 230 / 250    47 ps
SLVT clock gates (first layout)                       195 / 224 / 243    48 ps
leaves and gates of at most 12 sinks (second layout)  195 / 208 / 227    32 ps      220 gate clones
===================================================== ================== ========== =========================

The netlist changed between the fourth and fifth trials (3,604 to 4,116 flip-flops), so the rows before and
after that change are not directly comparable. Hanging the gates on the leaf buffers' input nets overloaded
those nets, which is why the gates have a tree of their own. Sign-off of the first layout found the clock
pins' slew at 243 ps at TT against 60 ps, under gates of up to 41 registers and leaves of 30 sinks within
60 um, so the second layout keeps every leaf and gate to 12 sinks.

On the sequencer, trees under its largest gates kept that group 90 ps behind the direct branch (gates at 200
to 317 ps at SS). Cloning the gates took the kept run to 215 to 274 ps.

Results
-------

Figures are from the clock tree stage, with estimated wires.

================================ ======== ============================ ========== ============================
level                            corner   insertion min/mean/max (ps)  skew (ps)  SRAM pins against the mean
================================ ======== ============================ ========== ============================
``cce_slice``, first layout      SS       195.2 / 223.7 / 243.4        48.2       +2.4 to +31.6 ps
``cce_slice``, first layout      FF       120.2 / 143.0 / 161.4        41.2       -0.2 to +27.7 ps
``cce_slice``, second layout     SS       194.9 / 208.0 / 226.9        32.0       -5.5 to +17.5 ps
``cce_slice``, second layout     FF       119.5 / 130.1 / 151.3        31.8       -2.0 to +20.3 ps
``cce_seq``                      SS       215.1 / 233.9 / 273.6        58.5       +5.6 to +7.3 ps
``cce_seq``                      FF       134.2 / 151.1 / 202.3        68.1       +6.6 to +7.5 ps
================================ ======== ============================ ========== ============================

The budgets are 230 ps of insertion and 35 ps of skew inside a partition. The slice's second tree meets both
in this estimate, and sign-off of its first layout read 222 ps of mean latency but 80 ps of skew after
extraction, so the estimate is not yet the answer. The sequencer's tree is its first, with leaves of 30 and
gates of up to 44 registers:

- Its maximum insertion is 44 ps over the budget and its skew 59 ps at SS.
- Most of the slice's first skew lay inside branches, between the near and far registers of one clock gate,
  which the branch balance does not reach. Smaller leaves brought it to 32 ps.
- The SRAM pins arrive after the flip-flops' mean, up to 20 ps in the slice's second tree
  (``u_store/u_low``). The twin buffer shares its input net with a leaf but drives a long wire to the macro's
  pins, and the largest drive did not bring it back.

Candidates for the next pass are a tree under the largest clock gates balanced by the tool, a twin fed one
level higher with a delay sized to land it at the mean, and a second pass of the branch balance at FF, where
the spread is widest in the sequencer.
