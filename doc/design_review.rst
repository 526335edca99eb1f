Design review
=============

The plan of Volery-CCE was reviewed before any design work, with only the requirements and the plan as input.
Concrete cases were worked through it step by step: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own hazards under resets and
reordering. The budgets were computed again from the requirements. Only faults that could be shown with a failing
case were reported.

Thirteen faults were found, and every one is fixed in the specification as it now stands. Each is covered by a
testbench run, a protocol model or a flow run, named in the last column together with the sign-off check or make
target that runs it.

- The design file holds twelve runs of the testbench: `workload`, `idle`, `reset_core`, `reset_ctrl`,
  `reset_full`, `reset_credit`, `full_tables`, `same_group`, `load_rate`, `noc_credit`, `gc_order` and `errors`.
  Sign-off's bench check runs them on the RTL, and its gatesim check on the synthesized and final netlists, at
  every level.
- `gen_wrap`, `reset_overlap` and `reset_edge` stand in each level's sign-off configuration as an extra bench. The
  coverage and mutant checks run them, the bench and gatesim checks do not, and a release run of sign-off does not count them.
- The protocol and pipeline models run under `make model`, which is outside CI and outside `make signoff`.

The committed sign-off excerpt of the top's layout-9 (built at commit 0ccef2e and signed off at a3f953c with the
slice's layout-9 and the sequencer's layout-4, rebuilt at 0ccef2e, in place) shows the bench, gatesim, coverage and mutant checks
passing. The mutant check also needs every one of its runs to pass with no mutant on, so that
excerpt covers the two extra runs as well. Nothing else in the last column is claimed to pass unless a committed
run record shows it.

A second pass over the plan worked further cases through it. The five that held for the plan follow the first
thirteen in the table as findings 14 to 18, and the one that did not is the last note.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - After one core reset the generation is 1. A control reset alone then cleared it to 0, so every
       group-complete and load return of the shares in flight was discarded as stale, and those shares never
       completed.
     - serious
     - Only a full reset clears the generation. A core reset alone advances it and a control reset alone keeps
       it (*Volery-CCE interface*, section Resets).
     - `reset_ctrl`, a control reset in mid-traffic after an earlier core reset, with every share in flight
       completing with correct data. Protocol model. The run is in sign-off's bench check and the model in
       `make model`.
   * - 2
     - A core reset in mid-traffic, then a new descriptor at once. NoC read returns owed from before the reset,
       which carry no tag, went into the new share's outbound slots and were stored to the switch. Stale
       `noc_wr_done` pulses retired new records before their writes.
     - serious
     - The top counts the reads and writes still owed on the free-running clock, cleared only by a full reset,
       and discards that many returns and acknowledgements after a core reset. `desc_ready` stays low until none
       are owed (*Volery-CCE interface*, section Resets).
     - `reset_core`, with reads and writes owed at the reset and a descriptor offered in the first cycle after
       it, data and completions checked. Protocol model. The run is in sign-off's bench check and the model in
       `make model`.
   * - 3
     - A core reset set a store credit counter back to full while the link controller still held those stores,
       and the returning credits overflowed it. Group-completes dropped during the reset, or reaching a gated idle
       slice up to a round trip later, returned no `gc_credit`, and the group-complete channel starved.
     - serious
     - Link credit counters start at zero after a full reset and count the credits granted. They and the
       group-complete receiver sit before the slice's entry gate and only a full reset clears them. Every
       group-complete returns exactly one credit (specification, sections Port slice and Resets in the
       partitions).
     - `reset_credit`, with credits at zero at the reset and late group-completes into an idle slice. The bench
       has no assertions. Its own checks in every cycle fail a store beat or load request sent without a credit
       and a `gc_credit` missing after 4 cycles or beyond the link controller's depth, and the run requires
       exactly 64 store beats on 64 credits. `errors`, for stale and unexpected group-completes. Protocol model.
       Both runs are in sign-off's bench check and the model in `make model`.
   * - 4
     - With the divider reset by `rst_ctrl_n`, `clk_ctrl` stopped and its own reset synchronizer could never
       release. Reset by `rst_core_n` instead, it restarted in the other phase half the time, 889 ps off the
       AXI4-Lite master.
     - serious
     - Only a full reset clears the divider and `ctrl_phase`. Both synchronizers run on the free-running core
       clock and the control reset is then retimed onto `clk_ctrl` (specification, section Resets in the
       partitions).
     - `reset_core`, `reset_ctrl` and `reset_full`, in which an AXI4-Lite access is made in the first cycle
       allowed after the reset. Every run checks in every cycle that `ctrl_phase` alternates, and drives the
       AXI4-Lite port on the edges that it marks. The runs are in sign-off's bench check. The four-state reset
       simulation is `make check-four-state`, part of `make signoff`. It asserts and releases all three reset
       pins together, so it covers the full reset and not each reset alone.
   * - 5
     - Inbound slots were addressed as {record[4:0], beat}, so records r and r + 32 shared them. With
       group-completes out of order, record 40 was picked while record 72 still held those slots, and each chunk
       was written back with the other's data.
     - serious
     - The sequencer keeps a free map of 32 inbound chunk slots. A pick takes a free slot, which travels in the
       load command and the tag entry and is freed when its fourth NoC write is issued (specification, section
       Table sizes).
     - `gc_order`, with group-completes in other than ascending order from a slow peer and NoC write credits
       withheld, data checked. `full_tables`, with every slot in use. Protocol and pipeline models. Both runs
       are in sign-off's bench check and the models in `make model`.
   * - 6
     - The store header (group handle, chunk address, record, generation) had no source in the slice, which sees
       only 128 bits of NoC data.
     - moderate
     - The sequencer sends each chunk's store header to the four slices with the chunk's first NoC read, and each
       slice queues 32 of them beside its outbound staging (specification, section Function).
     - Every run checks every header field of every store beat and load request, `workload` at full rate.
       Sign-off's bench check runs them all.
   * - 7
     - Two shares of one tensor on one multicast group both sent their chunk 0 as (group, 0), so the switch added
       the second share's contribution into the first share's sum.
     - serious
     - The descriptor carries the share's first chunk address within the group's multicast object, and both
       headers, now 64 bits, carry the chunk's address (*Volery-CCE interface*, section Ports).
     - `same_group`, back-to-back shares on one group with a round trip longer than a share's stores. The switch
       model reduces by group and chunk address and flags any collision. The run is in sign-off's bench check.
   * - 8
     - A tag is held for the round trip plus the slice's own 3 cycles, so 64 tags gave 95 to 97% of full rate at
       a 64-cycle round trip. The outbound slots likewise cover 117 cycles of NoC read latency, not 128.
     - moderate
     - `LOAD_TAGS` counts the loads outstanding beyond the port, and the tag table has `LOAD_TAGS` + 4 entries.
       The outbound figure is quoted as 117 cycles (specification, section Table sizes).
     - `load_rate`, full rate at a round trip of exactly `LOAD_TAGS` cycles at the port and the expected drop at
       a longer one. `workload`. Both are in sign-off's bench check.
   * - 9
     - With a ready on the NoC request channels, a one-cycle drop of the write ready found five 512-bit lines
       already in the registered pipeline, and the merge overwrote them.
     - moderate
     - NoC read and write requests use credits (`noc_rd_credit`, `noc_wr_credit`), so the block never issues a
       request that cannot be taken (*Volery-CCE interface*, section Local NoC).
     - `noc_credit`, with NoC credits returned slowly and in bursts, and no line lost or repeated. The run is
       in sign-off's bench check.
   * - 10
     - At about 0.13 um2 a cell with scan flops, the planned 52 x 125 um slice started at 61% utilization and
       the sequencer at 60%, against 53%.
     - serious
     - Partitions are sized from 0.13 um2 a cell plus the SRAMs' LEF area. Slices are about 57 x 133 um, the
       sequencer about 45 x 133 um and the die about 330 x 165 um, all set again from the first synthesis
       (specification, section Floorplan).
     - First synthesis cell counts. The floorplan check of utilization in each partition. The counts come from
       `make synth` and sign-off's size check, and utilization is held by `make check-floorplan` (in CI for the
       slice alone) and by `make figures`, which `make signoff` runs.
   * - 11
     - The plan allowed 35 + 30 ps between port registers, but sign-off holds the registers on port paths within
       5% of the period (44 ps) of their mean. West-strip port registers on a local delay chain landed 46 ps off at FF.
     - serious
     - Port registers stay within 20 ps of their mean at SS and FF at every level, and the west strip's port
       registers hang on a tap of the band trunk (specification, section Clock plan).
     - Routed timing and the clock arrival table at SS and FF, for the spread of the port registers. Sign-off's
       clocks check. The 20 ps is held by `make clock-table`, part of `make signoff`, and sign-off's clocks check
       holds only 5% of the period (44.45 ps), which passes on the top's layout-9. On that layout (clock table
       at 0ccef2e) the 20 ps still misses: the top's 2,915 port registers spread -31.8 ps at SS and -36.3 ps at
       FF, each slice's 766 -25.2 ps at SS, and sign-off's pending list carries the miss.
   * - 12
     - The SRAM's Liberty view already charges each macro about 6 mW at full rate, and a fixed 3 mW a macro would
       have been added on top, so the IR split was sized for the wrong current.
     - moderate
     - No fixed macro power is added. Each SRAM must draw at least 3 mW in the check, and power is added only
       where gating takes one below that (specification, section Power).
     - Sign-off power and IR at each level, with each SRAM's power read from the instance report. Sign-off's
       power and ir checks run at every level, and `make sram-power` reads the SRAMs, both within
       `make signoff`.
   * - 13
     - Clocking the SRAMs one buffer early (30 to 60 ps) bought nothing, since the read path has about 475 ps of
       slack, and pushed the total skew to 95 to 125 ps.
     - moderate
     - SRAM clock pins sit at the flops' leaf level and never later than the flops' mean (specification, section
       Clock plan).
     - Routed timing and the clock arrival table, at every SRAM clock pin against its flops' mean. This is
       `make clock-table`, part of `make signoff`, whose committed excerpt on the top's layout-9 (at 0ccef2e)
       puts all 36 SRAM clock pins at or before their level's flop mean at SS and FF.
   * - 14
     - A slice's store credits ran out after beat 0 of a chunk, which still held three outbound slots and needed
       its header. With one slot reserved for each read, the next 31 chunks took 124 slots, and the last free
       slot let a 33rd chunk send its header into the 32-entry store command queue, so later beats carried the
       wrong chunk address.
     - serious
     - The sequencer reserves four slots in every slice at a chunk's first read and starts a chunk only while
       four are free, so at most 32 headers are held at once (specification, section Table sizes).
     - `noc_credit`, with a store stall after beat 0 on ports 1 and 3, after beat 2 on port 0 and after beat 1 on
       port 2, each until the staging is full. Every run holds each port to 32 chunks between their first NoC
       read and their last store beat. Sign-off's bench check runs them all.
   * - 15
     - A NoC read spent its credit at the sequencer and a core reset dropped it before it reached the port, so
       the NoC never returned that credit. Losing two at each reset, reads stopped for good after eight resets.
       Link stores and loads were exposed in the same way, and a slice with a lost credit never gated its clock.
     - serious
     - A credit counter is charged, and an owed count raised, only by the request in the port register.
       Requests further back are counted apart, and a core reset drops them with their count (specification,
       section Function).
     - `reset_credit`, with twenty more core resets at moving offsets in mid-traffic, then every credit of each
       kind spent, a 64 KiB share within 1,100 cycles and every partition clock off at idle. The run is in
       sign-off's bench check.
   * - 16
     - Share A of 16 chunks writes lines X and share B, posted at once, reads X. A's reads take 64 cycles and its
       first write waits a switch round trip of about 500, so B reduced the old contents of X, and the plan gave
       no order.
     - moderate
     - Shares are ordered in local memory only by completion. A share posted after another's completion reads
       its result, the order of a write and a read of one line by shares in flight together is free, and reads
       of a share that writes over its own source are defined (*Volery-CCE interface*, section Local memory).
       The reference model gives the outcome in completion order and lists the reads and writes left free.
     - `same_group`, in which B is checked against whatever the NoC returned and a share posted after A's
       completion must read A's result. The run is in sign-off's bench check.
   * - 17
     - A share's chunks were stored on all four ports in generation 0 while a peer was still slow. Four core resets
       brought the generation back to 0, and a new share took records 0 to 3. The old group-completes then arrived
       with record 0 and generation 0, filled the new record's mask, and its chunk was loaded before the switch had
       reduced it. The old traffic can take as long as the slowest peer, so no spacing of resets avoids this.
     - serious
     - Each slice counts the group-completes and load returns owed to it in each generation. A generation that
       comes back with messages owed takes them as stale and keeps `desc_ready` low until the last has arrived
       (*Volery-CCE interface*, section Resets).
     - `gen_wrap`, four core resets while a share's group-completes are held and a descriptor offered after the
       fourth, then one share in each other generation. Before the fix the new share's loads left ahead of its
       group-completes. An extra run, which sign-off's coverage and mutant checks run and its bench check does
       not.
   * - 18
     - A core reset in mid-traffic with 16 NoC reads owed and store credits still with the link controllers, and a
       control reset asserted before it ended. Both synchronized resets were low together, which the block took
       as a full reset. It cleared the generation, the owed counts and the credit counters, stopped the control
       clock, and raised `desc_ready` at once, so the old read returns were stored as the next share's data.
     - serious
     - A full reset has its own pin, `rst_full_n`, asserted only with the resets of the NoC and the link
       controllers. The core and control resets may overlap in any way and each keeps its own effect
       (*Volery-CCE interface*, section Resets).
     - `reset_overlap`, the case itself, with `ctrl_phase`, `GENERATION`, the drained reads and the credits
       checked. Before the fix `ctrl_phase` stopped, `GENERATION` read 0 and old read data was stored. An extra
       run, which sign-off's coverage and mutant checks run and its bench check does not.

Notes that were not faults
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 33 22

   * - case
     - why no fix
     - covered by
   * - The oldest-ready pick over 256 entries in one cycle has about 150 ps of slack at SS, but only if its ready
       bits and head mask come straight from registers.
     - Both are registered, as the specification now states (section Throughput and latency).
     - Pipeline model. Routed timing of the sequencer. The model is in `make model`, and sign-off's slack check
       passed on the sequencer's layout-4 (built at 1a7b1bc, signed off at 716d22d).
   * - The share figure leaves out only the switch model's own delays, so the block's own latency, counted at 55
       to 75 cycles, stands against the 76 allowed.
     - It fits, with one cycle left at the top of the range. The group-complete path and the write merge are kept
       as short as timing allows.
     - `workload`, which measures the share time. `load_rate`. Both are in sign-off's bench check, and its goals
       check holds the share time to 1,100 cycles.
   * - In a full reset the divider is held, so the control clock might stop and the control registers and the
       retiming register of their reset would never see the reset if both pins rose together.
     - The control clock gate passes every core pulse while the full reset is held, so the control registers take
       the reset, and the divider restarts only after it (*Volery-CCE interface*, section Resets).
     - `reset_full` and every run's start release the reset pins together, and `reset_full` sets `CTRL.ENABLE`
       before its full reset and reads it back as zero. Neither starts the retiming register at a value that
       would miss the reset. The four-state reset simulation starts the control registers and that register
       unknown with the divider held, and fails when the gate's `!full_n` term is removed. `reset_full` is in
       sign-off's bench check and the simulation is `make check-four-state`, part of `make signoff`. The case
       without the gate's term is run by `make check-own-cases`, which `make signoff` does not run.

A later change to the architecture is reviewed in the same way, and its findings are added to these tables.
