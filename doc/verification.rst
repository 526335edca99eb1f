Verification
============

Volery-CCE is verified at the top level by one self-checking testbench, `volery_cce_tb` in `tb/`. It is written
from the interface specification and the partition boundaries alone, and it sees the design only at its ports:
the design stands once as `dut` with its default parameters, and the bench neither reaches inside it nor writes
files. Around the block the bench models the local NoC, the switch behind the four link ports, the software that
posts descriptors and takes completions, and an AXI4-Lite master on the control clock. Every transfer that the
block makes is checked as it happens, and every run ends with a check of the registers and of what is still owed.

The bench is built with Verilator (`--binary --timing`) together with every RTL file and the SRAM model
`macros/fakeregfile_128x64.v`. For runs of our own, the kit's clock-gate cell is modelled by
`tb/cells/ICGx2_ASAP7_75t_R.v`:

.. code-block:: sh

   verilator --binary --timing -j 3 -Wno-fatal --top-module volery_cce_tb -o volery_cce_tb \
       tb/volery_cce_tb.sv tb/cells/ICGx2_ASAP7_75t_R.v macros/fakeregfile_128x64.v rtl/common/*.v \
       rtl/slice/*.v rtl/seq/*.v rtl/top/*.v rtl/volery_cce.v
   obj_dir/volery_cce_tb +test=workload +period_ns=0.889

A run passes when its last line is `BENCH PASS`. The first failed check prints its cycle and cause, then
`BENCH FAIL`, and ends the run. Each run has a watchdog on its cycle count. The run list needs only `+test` and
`+period_ns`, and the other plusargs serve our own runs.

=================== ======== ==========================================================================
plusarg             default  effect
=================== ======== ==========================================================================
`+test=NAME`        workload the run, from the table below
`+period_ns=P`      0.889    core clock period
`+gc_delay=N`       40       switch delay from a chunk's last store beat to its group-completes
`+ld_delay=N`       40       switch delay from a load request to its return
`+seed=N`           1        seed of the bench's own random choices
`+max_errors=N`     1        failed checks printed before the run ends
=================== ======== ==========================================================================

The bench draws its random choices from its own generator, so a run takes the same course on RTL and on a
netlist. Runs that need other switch delays set them themselves.

Clock, reset and timing
-----------------------

The core clock period comes from `+period_ns`. The bench samples the block's outputs on the rising edge of
`clk`, so a value sampled at an edge is the one held in the cycle that the edge ends. It works out its inputs
for the next cycle at the same edge and applies them at the falling edge that follows, so that no input can
change while the edge is still spreading through a gated or buffered clock tree in a netlist.

Every run starts with the three reset pins low for 20 cycles and releases them together, and no output is
judged before a reset has had 8 cycles to act. A full reset in mid-run is `rst_full_n` alone. The NoC and link
credits are granted 16 cycles after a full reset ends, at one pulse a cycle.

We allow 8 core cycles from either edge of a reset pin to its effect inside the block. The interface
specification gives this figure for the release of the control reset, and the bench uses it for the assertion
of every reset as well. From 8 cycles after a pin falls until it rises, the valids and readies that the
specification names for that reset must be low. Traffic between the pin's fall and the end of those 8 cycles
is still checked against the traffic from before the reset.

A load return or group-complete that reaches the block from 8 cycles after `rst_core_n` falls until the pin
rises is counted as stale, whatever its generation. In the first 8 cycles the block may still take a message of
the current generation as a good one, so the runs hold the switch's own traffic over that window and
`STALE_COUNT` is checked exactly in every run.

The AXI4-Lite master samples and drives only on core edges that end a cycle in which `ctrl_phase` was high.
Outside a full reset, `ctrl_phase` must alternate in every core cycle, so a reset alone that stops or
re-phases the control clock fails at once.

Models
------

NoC model
~~~~~~~~~

Local memory holds a hash of the line address, so the bench knows every source line without storing it. A line
that the block has written holds the written data from its acknowledgement on, the latest point that the
interface allows, and a read returns the line as it stands at the request. Stores and writes are checked against
the data that the model returned for their line, so the bench asserts no order where the interface leaves it
free. The model answers each read 16 cycles after its request and acknowledges each write 8 cycles after it, in order and
at most one a cycle, and runs may slow either. It returns a read credit when it answers a read and a write
credit when it acknowledges a write. Some runs return credits in bursts: the model then lets returns pile up and
releases all of them at once after a gap of 10 to 80 cycles.

Every read address must be the next line of the share that the bench expects, in descriptor order and beat
order. Every write address must be a destination line of a share in flight that has not been written yet, and
its data must equal the reduced data that the bench computes on its own from the descriptor. Each destination
line is checked exactly once, and a completion must find all its lines acknowledged.

Three windows of the partition boundaries are also held at the ports. Lines read and not yet stored on a port may
never exceed the 128 outbound slots of that port's slice, and chunks with a NoC read issued and a store beat still
to leave a port may never exceed the 32 store headers of that slice. NoC writes not yet acknowledged may never
exceed the sequencer's 32 writes in flight.

Switch model
~~~~~~~~~~~~

The switch model sits behind all four link ports. It grants 64 store and 64 load credits a port and returns each
4 cycles after the beat or request that used it. Each port's link controller starts with 8 group-complete
credits.

- Every store beat is checked in full: the expected chunk and beat in the order of the chunks' first NoC reads,
  group, chunk address, generation, opcode, zero tag and zero reserved bits, the record (the same on all four
  ports and never reused while another chunk still holds it), and the data.
- The model reduces each (group, chunk address, beat) of each port over the block's quarter and three simulated
  peers, adding 32-bit lanes modulo 2^32. A peer's quarter is a hash of group, chunk, beat, port and peer. A
  second store to a (group, chunk, beat) that is still in flight is a collision and fails the run.
- A chunk's group-complete is sent on each port `gc_delay` cycles after the chunk's last store beat on all four
  ports. Runs may add a random delay per chunk on every port (reordering chunks) or on one port only (a slow
  peer). The header echoes record and generation.
- Every load request is checked for group, chunk address, beat order within the chunk, record and generation as
  stored, opcode, zero reserved bits, and a tag that is not outstanding on that port. No more loads may be
  outstanding on a port than the tag table has entries. A load may only follow all four group-completes of its
  chunk, and a ready chunk may not be loaded while an older chunk that became ready no later is still waiting.
- Load requests are answered `ld_delay` cycles later with the reduced quarter, in order or shuffled, at most
  one a cycle per port. Some runs delay one port's return of each beat further, and the lagging port changes
  from beat to beat and every eight chunks, so that each beat waits for a different slice.
- Every group-complete must get exactly one `gc_credit` back within 4 cycles, and a link controller may never
  hold more than its 8 credits.

The block may never send a store, load request, NoC read or NoC write without a credit of that kind.

Intake, completion and control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Descriptors are offered back to back and held until taken. A descriptor may only be taken while `CTRL.ENABLE`
is set (allowing 5 cycles after the write response that clears it) and, after a core reset, only once the NoC
owes nothing from before the reset and the switch holds no group-complete or load return of an earlier use of
the current generation. Such a message, when it arrives, must be counted as stale.

Every completion is checked for tag, group, length, error bit, zero reserved bits and descriptor order, and
`cpl_data` must hold while `cpl_ready` is low. Its `cycles` field must not exceed the cycles from the
descriptor's acceptance to the first cycle of `cpl_valid`. When `cpl_ready` has been high throughout, it must
also be no more than 8 below them.

The completion queue must also store a completion that arrives while `cpl_ready` is high and older ones still
wait in the port register and the ring. The same_group run makes this happen in five rounds of twelve waiting
completions and four released behind them at a random `cpl_ready`. A completion has left the sequencer at most
8 cycles after its acceptance plus its `cycles` field, so two older completions taken after that time were
waiting when it was stored. At least 16 of the 20 released completions must have been stored that way.

The AXI4-Lite master runs one access at a time, with the write address and data together or in either order.
It checks that no response comes without a request, and that a response holds until it is taken. In the idle
and same_group runs it holds `bready` and `rready` low at random. While traffic runs, `STATUS` must show `BUSY`
when a share is in flight, and at least as many records as there are chunks between their first NoC read and
their last write acknowledgement. At the end of every run the master reads `STATUS`, `GENERATION` and the four
counters and compares them with the bench's own counts. `PARAMS` must read `0x6460`.

`STATUS[29:25]` shows which partition clocks run. They must all run during a core reset and within the workload
run's store window, and all be off in the idle run's polling window and at the end of every run.

Figures
-------

The workload run prints four figures, defined as follows.

======================== ==================================================================================
figure                   definition
======================== ==================================================================================
`store_bytes_per_cycle`  Store beats on all four ports times 16 B, over a window of 2,048 cycles that starts
                         512 cycles after the first store beat of the sustained part.
`load_bytes_per_cycle`   Load-return beats on all four ports times 16 B, over the same window.
`share_cycles`           For the lone 64 KiB share, the cycles from its descriptor's acceptance
                         (`desc_valid && desc_ready`) to its completion (`cpl_valid && cpl_ready`), less
                         `gc_delay` and `ld_delay`. Every cycle inside the block and the NoC model counts.
`gc_to_load_cycles`      The largest, over the lone share's 256 chunks, of the cycles from the cycle in
                         which the last of the chunk's four `gc_valid` is presented to the cycle in which its
                         first `ld_valid` appears on any port.
======================== ==================================================================================

The specification's goals for them are at least 64, at least 64, at most 1,100 and at most 16. The bench prints
the figures and does not judge them. The workload run also prints `workload_from_ns` and `workload_to_ns`, the
times of the store window, and the idle run prints `idle_from_ns` and `idle_to_ns` for its polling window, so
that power can be taken over those windows.

Runs
----

============== ==================================================================================================
run            what it covers
============== ==================================================================================================
workload       One 64 KiB share (256 chunks) alone, then eleven shares of 32 to 128 chunks back to back on four
               groups with both phases overlapped and `STATUS` polled, with every partition clock running in the
               store window. Prints the figures. Power workload.
idle           Register map: `ID` and `PARAMS`, `CTRL` read-back and the `wstrb[0]` rule, writes to read-only and
               unlisted addresses, address bits 1:0, and `desc_ready` within 4 cycles of `CTRL.ENABLE` being set
               and cleared. Then 3,000 cycles with intake enabled, no descriptors and `STATUS` polled, in which
               nothing may leave on a link or NoC request port and every partition clock must be off.
reset_core     Core reset alone in mid-traffic with the NoC slowed (reads 80 cycles, writes 60, 64 credits of
               each) so that at least 32 reads and many writes are owed across the reset. `STATUS` (with every
               partition clock running) and `GENERATION` are read during the reset and a descriptor is offered in
               the first cycle after it. Stale messages of the generation that follows arrive on every port in
               every cycle from just before the reset until 10 cycles into it. The switch's own group-completes
               and load returns are held over the start of the reset, delivered on ports 0 and 1 during it and on
               ports 2 and 3 after it. Checks that dropped shares never complete, that intake waits until
               nothing is owed, that later shares are correct, and that `STALE_COUNT` is exact.
reset_ctrl     A core reset, then a control reset alone while four shares are in flight. Every share in flight
               completes with correct data. An AXI4-Lite read is made on the first control edge allowed after the
               reset, `CTRL.ENABLE` and the counters read zero, `GENERATION` is kept, and a descriptor offered in
               the first cycle after the reset waits until the bench sets `CTRL.ENABLE` again.
reset_full     A core reset of the idle block, during which every partition clock must run, with a descriptor
               offered in the first cycle after it, which must complete. Then a full reset in mid-traffic. The
               models are reset with the block, the registers and `GENERATION` read zero on the first control edge
               allowed after the reset, and a descriptor offered at once is taken within 5 cycles of
               `CTRL.ENABLE` being written. The link then grants no store or load credits for over 100 cycles
               while the share waits, then 5 store credits and later 3 load credits a port, and exactly that many
               beats and requests must leave each port before the rest are granted.
reset_credit   The block spends all its store credits and 32 load credits while the switch withholds returns and
               holds the group-completes of eight stored chunks. A core reset follows. Four of those chunks'
               group-completes arrive during the reset and four into the idle block after it, and then the withheld
               credits return. A new share must stop at exactly 64 store beats a port while returns are withheld
               again. Every `gc_credit` must come home, and `STALE_COUNT` is exact. Then twenty more core
               resets fall in mid-traffic of two 32-chunk shares, at offsets from 3 to 232 cycles after the first
               share is taken and some with NoC or link credits returned in bursts. At least four of them must
               find NoC reads owed, writes owed, store credits out and loads outstanding. Afterwards, with returns
               withheld, the block must spend every store and NoC write credit, then every load credit, then
               every NoC read credit, and a 64 KiB share must complete within 1,100 cycles beside the switch
               delays.
full_tables    With group-completes held, a 256-chunk share, a 64-chunk share and a one-chunk share fill all 256
               records (checked at the ports and in `STATUS`), with store credits withheld for 150 cycles on the
               way. Then a load round trip of 200 to 240 cycles, with returns out of order, fills every tag and
               frees tags out of order, and withheld NoC write credits fill all 32 inbound slots.
same_group     Seven back-to-back shares of 1 to 30 chunks on one group with distinct chunk ranges and a 200-cycle
               group-complete delay, and a share whose chunk address wraps at 16 bits and whose lines wrap at
               42 bits, with `cpl_ready` random and `STATUS` polled. Then 24 one-chunk shares with `cpl_ready` held
               low until 16 completions are owed, which fills the completion queue and the descriptor credits.
               Then five rounds of twelve one-chunk shares whose completions wait at a low `cpl_ready`, and four
               more held at their group-completes and released together at a random `cpl_ready`, so that they
               are stored while older completions wait. Last, share B reads the destination of share A while A
               is in flight, with a 300-cycle group-complete delay, and is checked against whatever the NoC
               returned. Share C reads the same lines after A's completion and must read A's result. An in-place
               share and a share whose destination starts one line below its source must read only the old
               contents and leave their sums in memory.
load_rate      A 128-chunk share stored with its group-completes held, then released at once, at a load round trip
               of `LOAD_TAGS` cycles (requests must reach at least 0.995 a cycle a port), of 120 cycles (the rate
               must lie between `LOAD_TAGS` and the tag entries over the round trip, with 0.01 to spare) and of
               1.5 times `LOAD_TAGS` (the same, with 0.05 to spare).
noc_credit     64 read and 64 write credits, returned in bursts after long gaps, under four 48-chunk shares. Then
               writes acknowledged after 48 cycles, with one port's returns lagging, fill the 32 writes in flight.
               Then, under two 256-chunk shares, store credits stop on each port in turn and then on all ports
               until the outbound slots of that port are full while lines are still to be read. Last, under two
               more, store credits stop on one port in the middle of a chunk, after beat 0 on ports 1 and 3,
               beat 2 on port 0 and beat 1 on port 2, in turn. The NoC reads must stop with that port's staging
               full, holding exactly 127, 125 or 126 lines in 32 chunks.
gc_order       A slow peer on port 2 (up to 160 extra cycles), chunks reordered by up to 40 cycles, shuffled load
               returns with one port lagging 60 cycles, and NoC write credits withheld for 150 of every 250 cycles.
               The run must see chunks become ready out of age order and two chunks whose records differ by 32 in
               inbound staging together. Then two 256-chunk shares start at record 255 and wrap to record 0, with
               record 255 held back so that the ring head stays there. In the first, each chunk is loaded as it
               becomes ready. In the second, at least 200 chunks become ready behind stopped load credits and must
               be loaded oldest first once the credits return.
errors         Nonzero status on one group-complete and on one load return, a load return with a wrong record
               field, and a duplicate group-complete from a port that has already delivered its own. Then, into the
               idle block, an unexpected group-complete, a return with an unknown tag, and a stale message of each
               kind. `ERROR_COUNT` must read 6, `STALE_COUNT` 2, and the error bits of the three shares must be set,
               set and clear. Then a burst of 8 unexpected group-completes on every port in 8 cycles, and the
               same burst of stale ones, each of which must be counted. Then a 256-chunk share in which every
               record gets a duplicate group-complete while another port is still late. Then two rounds of
               sixteen two-chunk shares fill all 32 inbound slots behind spent NoC write credits, with one failed
               return in each share, on the even chunks in the first round and the odd ones in the second and on
               every port. Last, failed group-completes on each port and a wrong record field alone, each in a
               share of its own, beside clean shares.
gen_wrap       After a core reset of the idle block, a 4-chunk share is stored in generation 1 on every port
               while the switch holds its group-completes. Four more core resets bring the generation back to 1,
               and `STATUS` must then show `DRAINING` without `DESC_READY`. A descriptor offered after them must
               wait until the held group-completes arrive, and those must be counted as stale. The new share then
               completes with correct data.
reset_overlap  With at least 16 NoC reads owed (reads after 80 cycles) and at least 16 store credits a port still
               with the link controllers (returned after 60 cycles), a core reset of 30 cycles and a control reset
               of 30 cycles that starts 10 cycles into it. `ctrl_phase` must keep alternating, `GENERATION` must
               have advanced by one and `CTRL` read zero, the owed reads must be discarded, and a share posted
               after both resets must complete on the credits kept.
reset_edge     Ten one-chunk shares each wait at the completion port with `cpl_ready` low while a core reset
               falls, and `cpl_ready` rises at a different edge each time, from the last rising edge before
               `rst_core_n` falls to the ninth after it. Ten more descriptors are offered to the idle, enabled
               block at the same edges of ten more core resets. After each reset `CPL_COUNT` and `DESC_COUNT`
               must equal the completions taken and the descriptors accepted at the pins, so no transfer made at
               the start of a reset is lost to the counters.
============== ==================================================================================================

The design file holds the twelve runs that sign-off allows there. `gen_wrap`, `reset_overlap` and `reset_edge`
stand in each level's sign-off configuration as an extra bench of the same testbench. Sign-off's bench check runs
only the twelve, but the coverage and mutant checks run all fifteen, and each fails if any run fails with no
mutant on.

Every run checks every completion and every NoC write.

Scan shift
----------

Beside the testbench, `make check-scan` shifts a random pattern through every scan chain of the routed
netlists, and the run record "Scan shift and four-state simulations" gives its method and figures.

- The slice and the sequencer are checked on their final netlists.
- The top is checked on its final netlist with the routed netlist of each partition in place. Each of its 24
  chains runs from `scan_in[k]` through the top's buffers, flops and lockup latches or through a partition's
  flops and clock tree, to `scan_out[k]`.

Each chain's length and inversion come from a trace of the routed database, and `scan_out[k]` must repeat the
bit sent that many cycles earlier, inverted when the chain inverts. The simulation has no delays. It proves the
order, length and inversion of each chain and leaves shift timing to the flat timing in the shift mode.
`make check-own-cases` runs its bad inputs, among them a cut chain and a scan flop without its enable inside
the slice, both checked from the top.

Design-review findings
----------------------

The findings of the plan's design review that need a bench test are covered as follows. The others are covered
by synthesis, the floorplan checks, timing and the power checks.

======= ====================================================================== ====================================
finding failing case                                                           run
======= ====================================================================== ====================================
1       A control reset alone cleared the generation after a core reset.       reset_ctrl
2       NoC returns and `wr_done` pulses owed across a core reset reached new  reset_core
        shares.
3       A core reset refilled a store credit counter, and group-completes in   reset_credit, reset_full
        or after a reset lost their credits.
4       A reset alone stopped or re-phased the control clock.                  reset_core, reset_ctrl, reset_full
5       Records 32 apart shared an inbound slot when group-completes came out  gc_order
        of order.
6       The store header had no source in the slice.                           every run (header checks)
7       Two shares on one group collided at the switch.                        same_group
8       64 tags fell short of full rate at a 64-cycle round trip.              load_rate
9       A ready drop on the NoC request channels lost beats.                   noc_credit
14      A store stall after beat 0 of a chunk let a 33rd store header in.      noc_credit, and every run
15      Core resets in mid-traffic lost NoC and link credits.                  reset_credit
16      A share that read an earlier share's destination had no specified      same_group
        outcome.
17      Group-completes of a share dropped four core resets earlier filled a   gen_wrap
        new record of the same index and generation.
18      Overlapping core and control resets acted as a full reset while the    reset_overlap
        NoC and the link controllers kept running.
======= ====================================================================== ====================================

Readings where the specification is open
----------------------------------------

The bench takes the following readings where the specification does not decide.

- A group-complete or load return with nonzero status is used like a good one: the chunk becomes ready, is loaded
  and written back with the data returned, and the share completes with its error bit set.
- A stale message counts only in `STALE_COUNT`, never in `ERROR_COUNT`.
- As many loads may be outstanding beyond a port as the tag table has entries (`LOAD_TAGS` + 4), since a port
  never has more loads outstanding than it has tags.
- `BUSY` is taken to stay set at least until a share's completion is offered.
- A partition clock runs during every reset and while its partition holds work, and is off once the block has
  been idle for 40 cycles. The workload run's store window, with every port busy, is taken as work for all five.
- Beyond `LOAD_TAGS` cycles the inbound chunk slots can set the load rate before the tags do, because a slot is
  taken at the pick and a command can wait in the slice's load command queue while tags are short. At 1.5 times
  `LOAD_TAGS` we measure 0.625 requests a cycle against 0.667 from the tags, so that point keeps its wider band.
