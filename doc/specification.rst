Volery-CCE specification
========================

Volery-CCE is the allreduce requester of one scale-up plane in the accelerator's scale-up endpoint. Software posts
a descriptor for each share of an allreduce. The block reduce-stores the share's local contribution to the
scale-up switch over four link ports, multicast-loads each reduced chunk once the switch reports that chunk's
group complete, writes the result back over the local NoC, and returns a completion. The chip carries four
copies, one per plane.

We build it in ASAP7 for a core clock of 1.125 GHz (889 ps) at the slow corner (SS, 0.63 V, 100 C). It holds
about 118,000 placed cells and 18 SRAM macros in five hardened partitions under the top level `volery_cce`.

The ports, formats, registers and reset behaviour seen at the pins are given in *Volery-CCE interface*, and the
partition ports, credits and windows in *Partitions and their boundaries*. Neither is repeated here.

Function
--------

A share is 1 to 256 chunks of 256 B, so at most 64 KiB. A chunk is four 64 B lines, which are its beats. Link
port i carries the 16 B quarter i of every line, so each port slice sends four store beats and four single-beat
load requests for each chunk. Every link header carries the group handle, the chunk's address within the group's
multicast object, the beat, the record index and the generation. The switch echoes the record index and the
generation in its group-complete and load-return headers.

The work runs in two phases, which overlap across the chunks of one share and across consecutive shares.

Phase one, the reduce-store:

#. The sequencer issues one NoC line read a cycle while it holds a read token. A chunk's first read also takes a
   free record and four outbound slots in every slice. It writes the record and sends the chunk's store header to
   all four slices.
#. The top splits each 512-bit read return into four 128-bit quarters and writes quarter i into the outbound
   staging of slice i.
#. Each slice's packetizer drains its outbound staging in order, one beat a cycle while it holds a store credit,
   with the header at the head of its store command queue.

Phase two, the multicast-load and write-back:

#. A group-complete from port i sets bit i of the record's mask. The record is ready when all four bits are set.
#. In each cycle the sequencer picks the oldest ready record, provided a free inbound chunk slot and a load
   command credit in every slice are held. It reads the record and sends a load command, naming the record and
   the slot, to all four slices.
#. Each slice issues the chunk's four load requests, beats 0 to 3, each with a tag of its own and a load credit.
   A return writes its quarter line into inbound staging at {slot, beat}.
#. Once all four slices hold a beat and a NoC write credit is held, the top reads the four quarters in the same
   cycle and writes the 64 B line to the NoC. The chunk slot is freed when its fourth write is issued.
#. A record is written when its four writes are acknowledged. Records retire in ring order, and a descriptor
   completes when its last record retires.

Because phase one of a later share runs ahead of phase two of an earlier one, shares are ordered in local memory
only by completion (*Volery-CCE interface*, section Local memory).

No request waits on a ready. The NoC and the link controllers grant credits, and every transfer between
partitions is sized by a credit or a window, so the block never issues a request that cannot be taken and needs
no skid buffer behind a ready.

A credit counter is charged only by a request that reaches its port register, and the counts of NoC reads and
writes owed rise with that same request. A request further back in a pipeline is counted apart, as a token, a
window or a pending stage, and a core reset drops it with that count. The credit counters survive a core reset, so charging them any earlier would lose a credit at every reset
that falls while a request is in flight.

A core reset advances the 2-bit generation. Load returns and group-completes of an older generation are discarded
and counted, so traffic from before the reset never reaches a record of the same index after it. Each slice also
counts the messages that it is owed in each generation. A generation that comes back after four core resets takes
no new traffic until every message of its earlier use has arrived, and those messages are discarded as stale.

Units
-----

The block is one top level and five hardened partitions. Cell counts are the plan's estimates, with scan flops,
and are set again from the first synthesis.

============================ ==================== ================== ========
unit                         instances            cells, estimated   SRAMs
============================ ==================== ================== ========
top `volery_cce`, own logic  one                  10,000             0
sequencer `cce_seq`          `u_seq`              20,000             2
port slice `cce_slice`       `u_slice0` to 3      22,000 each        4 each
block                                             118,000            18
============================ ==================== ================== ========

Every SRAM is a `fakeregfile_128x64` (128 words of 64 bits, one read and one write port, 218 ps access) behind the
wrapper `cce_ram_128x64`.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - function
     - what it holds
   * - descriptor intake
     - the 16 descriptor credits toward the sequencer, counted one cycle ahead so that no skid buffer is needed
   * - completion queue
     - 16 completions of 64 bits
   * - control registers
     - the AXI4-Lite register block on `clk_ctrl`
   * - clock root
     - the divider gate, the top's own gates and the `clk_en` registers of the partitions
   * - resets
     - two `cce_sync` synchronizers, the retiming register of the control reset and the distribution registers
   * - generation
     - the 2-bit generation sent to every slice
   * - NoC requests
     - read queue of 8 lines, write queue of 32 commands, read and write credit counters, and the counts of reads
       and writes still owed by the NoC
   * - read-return split
     - one 128-bit lane register set under each slice
   * - write merge
     - four 128-bit lanes and the queued address into one 512-bit write
   * - channel registers
     - one stage on every signal between the sequencer and a slice, each way

Sequencer
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - function
     - what it holds
   * - record memory
     - 256 records of 64 bits in two `cce_ram_128x64`, split by the record index's low bit. A record holds the
       destination line (42 bits), the chunk address (16) and the descriptor index (4).
   * - descriptor table
     - 16 descriptors in flip-flops, with each one's error flag and cycle count
   * - phase scoreboard
     - 256 entries in flip-flops, each with its phase and its 4-bit group-complete mask, and the registered ready
       bits and head mask that the pick reads
   * - inbound slot map
     - a free map of 32 inbound chunk slots
   * - return masks
     - a 4-bit mask for each of the 128 inbound {slot, beat}, one bit per slice
   * - write tracking
     - the records of the 32 writes in flight, in order, and a count of acknowledged writes for each record
   * - address generation
     - NoC read and write lines for the head descriptor and for each picked record
   * - retirement
     - the ring's head pointer and the completion of each descriptor

Port slice
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - function
     - what it holds
   * - store command queue
     - 32 store headers, one per chunk
   * - outbound staging
     - 128 slots of 128 bits in two `cce_ram_128x64`, one for each half of a slot
   * - store packetizer
     - the store beat's header and data register
   * - link credits
     - store and load-request credit counters, before the entry gate
   * - load command queue
     - 8 load commands
   * - tag table
     - `LOAD_TAGS` + 4 entries, each with record, inbound slot and beat, and their free list
   * - load-return unpacker
     - the return's lookup and the inbound write
   * - inbound staging
     - 128 slots of 128 bits in two `cce_ram_128x64`, addressed by {chunk slot, beat}
   * - group-complete receiver
     - the generation check, the event register and the credit return, before the entry gate
   * - owed messages
     - for each generation, the group-completes (9 bits) and load returns (7 bits) owed to the port, and the flag
       of an earlier use of the current generation, before the entry gate

On the ungated side of the slice we also keep the generation check of load returns and the `stale` and `error`
pulses. A stale return can reach a slice whose clock is stopped, up to a switch round trip after a core reset,
and it must still be discarded and counted.

Table sizes
-----------

Each table is sized so that full rate holds for a stated latency outside the block. At full rate a chunk starts
every 4 cycles, and each slice moves one beat a cycle in each direction.

Records
   A record is held from its chunk's first NoC read to its retirement. 256 records at one chunk every 4 cycles
   cover a lifetime of 1,024 cycles. About 75 cycles of that are the block's and the NoC's own (read latency,
   staging, the group-complete path, the write-back, the write acknowledgement and in-order retirement). The rest
   is the switch round trip, so 256 records hold full rate for a switch round trip of up to about 950 cycles.

Outbound slots
   A slot is reserved at its line's NoC read and freed when its store beat leaves the port. The loop takes the
   NoC's read latency plus 11 cycles of the block's own (read queue, port registers, lane register, staging write
   and read, packetizer, the free pulse and its channel register). At one slot a cycle, 128 slots would hold full
   rate for a NoC read latency of up to 117 cycles. Because four slots are reserved at each chunk's first read,
   up to three reserved slots wait for reads not yet issued, and full rate holds up to 114 cycles.

   A chunk holds its store header from its first read until its beat 3 is sent. Every chunk in the store command
   queue except the one at its head still holds all four of its slots, and the head holds at least one. The 128
   slots therefore allow the head and at most 31 chunks behind it, 32 headers, which is the queue's depth.
   Reserving one slot a read would not do, because a chunk stalled after beat 0 and 31 full chunks behind it
   would leave one slot free for a 33rd header.

Load tags
   A tag is held for the round trip at the port plus the slice's own allocation, port and lookup cycles, so the
   table has `LOAD_TAGS` + 4 entries. Full rate holds for a round trip of up to `LOAD_TAGS` cycles at the port. A
   port can have `LOAD_TAGS` + 4 loads outstanding (`PARAMS[15:8]`), so beyond that round trip the rate falls to
   at most (`LOAD_TAGS` + 4) over it. The plan set 64 and accepted 32 to 96 after trial synthesis, because it is
   the parameter that moves the slice's size most. The first synthesis put the slice at about 9,000 cells against
   its estimate of 22,000, and no accepted value comes near the estimate (about 44 cells a tag), so `LOAD_TAGS` is
   set to 96, the value nearest it. Full rate then holds for round trips up to 96 cycles at the port. The 7-bit
   tag covers the 100 entries. Beyond 96 cycles the rate comes in below that bound, because a chunk's inbound slot
   is taken at the pick and waits in the slice's load command queue while tags are short, so the 32 slots bind as
   well. The bench's load_rate run measures 0.812 of full rate at a round trip of 120 cycles, against 0.833 for
   the 100 entries, and 0.625 at 144 cycles, against 0.694, over a window of 384 cycles that starts 64 cycles
   after the share's first load request and so takes in the share's start.

Inbound chunk slots
   A chunk slot is held from its pick to its fourth NoC write. That is the load round trip at the port plus about
   23 cycles of the block's own: 7 from the pick to the first load request at the port, 3 more for beats 1 to 3,
   and 13 from the last return to the write and the slot's release. At one chunk every 4 cycles, a round trip of
   R cycles needs (R + 23) / 4 slots, which is 22 slots at `LOAD_TAGS` = 64 and 30 at 96. The 32 slots
   cover the whole range with 2 to spare for NoC write credits that return late. Slots come from a free map and
   not from the record index, because group-completes arrive out of order and records r and r + 32 would
   otherwise share a slot.

Descriptors
   The sequencer holds 16 descriptors. A descriptor's credit is held for about 75 cycles of the block's own, the
   switch's two delays and 4 cycles for each of its chunks, while 16 descriptors of n chunks carry 64n cycles of
   stores. They therefore hold full rate for switch delays of up to about 60n − 75 cycles in all, so shares of 8
   chunks cover about 400 cycles and shares of 17 chunks the records' 950.

Queues and windows
   The read queue's 8 tokens cover its loop of about 4 cycles. The 8 load commands a slice cover the load command
   credit loop of about 12 cycles, counted from the pick, and absorb picks while a slice waits for tags or load credits. The 32 writes in
   flight cover a NoC write acknowledgement latency of up to about 21 cycles at full rate, since about 11 cycles
   of that window are the block's own. The testbench's NoC acknowledges after 8.

Throughput and latency
----------------------

Full rate is 64 B a cycle in each direction, 72 GB/s each way at 1.125 GHz, with both phases overlapped, for
shares long enough to cover the switch's delays (Descriptors, under Table sizes). In every cycle it needs:

- one NoC read and one NoC write of 64 B,
- one store beat, one load request and one load return of 16 B at each slice,
- one record started every 4 cycles and one picked every 4 cycles.

Share time
~~~~~~~~~~

A 64 KiB share is 256 chunks, that is 1,024 lines, so its stores take 1,024 cycles. It must complete within 1,100
cycles plus the switch round trip. The round trip left out is the switch model's two delays alone (last store to
group-complete, and load request to return). Every other cycle counts, the testbench NoC's read latency of 16
cycles and its write acknowledgement after 8 included. That leaves 76 cycles for the latency along the last
chunk's path, which we allot as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step on the last chunk's path
     - cycles
   * - descriptor at the pins to the share's first NoC read at the pins
     - 3 to 7
   * - NoC read latency (testbench)
     - 16
   * - last read return at the pins to its store beat at the link pins
     - 4 to 8
   * - group-complete at the link pins to the first load request at the link pins
     - 13
   * - the chunk's other three load requests
     - 3
   * - last load return at the link pins to its NoC write at the pins
     - 13
   * - NoC write acknowledgement (testbench)
     - 8
   * - acknowledgement at the pins to the completion at the pins
     - 2 to 8
   * - total beside the 1,024 store cycles
     - 62 to 76

At the top of the range no cycle is left. The group-complete path and the write merge are therefore kept as short
as timing allows, and no stage is added to either without taking one out elsewhere on this path.

Group-complete to load request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From a group-complete at a slice's link port to that chunk's first load request leaving a slice takes at most 16
cycles without contention. The path crosses slice, top and sequencer in 13 register stages, which leaves 3 spare.

===== ============================================== ===========
stage register                                       unit
===== ============================================== ===========
1     slice port register (`lnk_gc_*`)               slice
2     slice event register (`gce_*`)                 slice
3     top channel register                           top
4     sequencer input register                       sequencer
5     mask update                                    sequencer
6     pick                                           sequencer
7     record read                                    sequencer
8     command register                               sequencer
9     sequencer output register (`lc_*`)             sequencer
10    top channel register                           top
11    slice input register                           slice
12    tag allocation and header                      slice
13    slice port register (`lnk_ld_*`)               slice
===== ============================================== ===========

The pick is a masked find-first over the 256 registered ready bits and a registered head mask, combined with the
free-slot and credit conditions, in one cycle. It has about 150 ps of slack at SS only because all of its inputs
come straight from registers. The pick clears the chosen record's ready bit at the same edge, so the next cycle's
pick cannot choose it again.

Protocol models
---------------

The ownership rules of records, inbound slots and tags, the generation, and the credit loops are model-checked
before the RTL is written. There are two models:

- The message model follows descriptors, link messages, NoC traffic, credits and the three resets. A message that
  a state does not expect is an error.
- The pipeline model follows the sequencer's phase-two pipeline cycle by cycle, with the scoreboard, the slot map
  and the return masks, and only the stalls and bypasses that this specification states.

Both check that each record, slot and tag has one owner at a time, that every line is written back with its own
chunk's data, that completions leave in descriptor order, and that no credit loop can deadlock. Each
counterexample becomes a testbench run.

Clocks and modes
----------------

=========== ======= =================================== ========== ===========================================
clock       mode    source                              period     note
=========== ======= =================================== ========== ===========================================
`clk_core`  func    port `clk`                          889 ps
`clk_ctrl`  func    divider gate at the clock root      1,778 ps   high for half a core cycle every second cycle
`clk_scan`  shift   port `clk`                          10 ns      at every level
=========== ======= =================================== ========== ===========================================

Setup is checked at SS with 5% on-chip variation, and hold at SS and FF. Clock uncertainty is 27 ps for setup and
8 ps for hold.

The control clock is the core clock through a clock gate (`cce_icg`) at the root that passes every second rising
edge. The gate's enable toggles every core cycle and is the `ctrl_phase` output, which is high in the core cycle
that ends with a rising edge of `clk_ctrl`. While a full reset is held, the divider is cleared and the gate passes
every core edge, so the control registers and the retiming register of their reset take the reset even when all
reset pins rise together. The first divided edge comes two core cycles after the release. The two clocks are
synchronous, so paths between them are timed as ordinary paths with no exception. The reset pins are the only
asynchronous inputs. They reach only the synchronizers, and their paths keep a maximum-delay bound rather than being
cut.

Case analysis fixes the test inputs in each mode:

============= ====== =======
port          func   shift
============= ====== =======
`scan_mode`   0      1
`scan_en`     0      1
============= ====== =======

In shift, `scan_mode` holds the divider gate's enable high, so the control domain sees every edge of `clk` and one
clock covers every register. `scan_en` drives the test enable of every clock gate, the entry gates included, so
every chain shifts on a running clock. Each partition has 4 chains and the top 4 of its own, 24 at the pins.
`scan_en` fans out to every scan flop and is timed in shift alone. ASAP7's scan flops have no asynchronous reset,
so resets are synchronous throughout, and only the synchronizers see the reset pins.

Clock plan
----------

Structure
~~~~~~~~~

- `clk` enters at the middle of the west edge. The root, the divider gate and the top's own gates sit beside it in
  the west strip.
- A trunk runs east along the south band to the die's centre and branches to each partition's clock port, which
  sits at the middle of the partition's south edge.
- Each partition's entry gate `cce_icg` is the first cell behind its clock port, so every partition pays one gate
  delay. The top's own gates are the same cell, so the top's gated branches pay the same.
- The registers of a slice that take `clk` before its entry gate hang on a branch delayed to match the gated
  leaves.
- Each partition's abstract gives its internal insertion, and the top's tree is built to match it.
- The top's registers in the west strip take their taps from the first trunk buffer on the band, so their clock
  crosses trunk wire as the partitions' clock does.
- The top's registers in a channel take a tap of their own at the channel's mouth. A net of the top cannot cross
  a partition, so one tap for two channels would reach the far one through the band.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Insertion counts from the `clk` pin to any flop or SRAM clock pin, across both levels.

=================================================================== ===========
core insertion                                                      ps
=================================================================== ===========
root to partition clock port, in the top                            330
partition clock port to any sink, entry gate included               230
margin                                                              35
limit                                                               595
=================================================================== ===========

=================================================================== ===========
core skew                                                           ps
=================================================================== ===========
inside a partition                                                  35
top level, between the partitions' ports and the top's own sinks    30
margin                                                              35
limit                                                               100
=================================================================== ===========

At the top level, each partition port is counted with its partition's insertion from the abstract. The control
clock's insertion is at most 714 ps. Its leaves are balanced to the core leaves, so that the paths between core
and control registers gain no hold fixes from skew.

Registers on port paths stay within 20 ps of their mean arrival at SS and at FF, at every level. The west strip's
port registers therefore hang on a tap of the band trunk, with its mix of wire and cells, and not on a local
chain of cells. A chain of cells speeds up at FF more than a trunk of mostly wire does, and a local chain drifts
too far from the mean there.

Boundary registers
~~~~~~~~~~~~~~~~~~

About 1,500 bits cross partition boundaries every cycle. A boundary path runs from a register straight to a
register, so its hold margin is only a clock-to-output delay and a short wire, and a capture edge that comes later
than the launch edge needs a hold buffer on every bit. We balance the boundary instead of repairing it:

- The top's lane registers under each slice are clocked from a branch delayed to that slice's internal insertion,
  so `ob_data` and `ird_data` see the same edge on both sides.
- The top's channel registers and the other sinks in the band are balanced to the partitions' leaves in the same
  way.

SRAM clock pins
~~~~~~~~~~~~~~~

Each SRAM clock pin sits at its partition's leaf level and never later than the mean arrival of the flops around
it. The read path has ample slack at that level:

========================================================================== =========
slow-corner read path, from the SRAM clock at leaf level                   ps
========================================================================== =========
period                                                                     889
setup uncertainty                                                          -27
access, 218 ps with the 10% derate of a macro that has a typical view only -240
staging mux, wire and the capture register's setup, about                  -150
slack, about                                                               475
========================================================================== =========

An earlier SRAM clock would buy read slack that is not needed and spend skew. A later one would add hold buffers
at the macro's write and address pins, whose Liberty view asks 50 ps of hold.

Arrival table
~~~~~~~~~~~~~

The flat routed timing writes the clock arrival at every partition clock port and every SRAM clock pin, with the
flops' mean in each partition, at SS and FF. This table is part of the hand-off and is checked against the budgets
above.

Floorplan
---------

Sizes
~~~~~

The outlines come from cell estimates. We take 0.13 um2 a cell with scan flops and 280.9 um2 for each SRAM, from
its LEF outline of 8.36 x 33.6 um, and a starting utilization of 53% in each partition counting the macros. These
sizes are set again from the first synthesis.

============ ============= ============== =========== ================= ================ ==============
partition    cells         cell area      SRAM area   area at 53%       outline          utilization
============ ============= ============== =========== ================= ================ ==============
`cce_slice`  22,000        2,860 um2      1,124 um2   7,516 um2         57 x 133 um      52.5%
`cce_seq`    20,000        2,600 um2      562 um2     5,966 um2         45 x 133 um      52.8%
============ ============= ============== =========== ================= ================ ==============

The five partitions stand in one row under the north edge, in the order slice 0, slice 1, sequencer, slice 2,
slice 3, with plain channels of 10 um between them. The top owns a band 20 um high along the south edge and a
strip 15 um wide along the west edge.

- Width is 15 + 4 x 57 + 45 + 4 x 10 = 328 um, about 330 um.
- Height is 133 + 10 (the channel above the band) + 20 = 163 um, about 165 um.

The die is therefore about 330 x 165 um, close to the 2:1 outline asked for.

The first synthesis moved the partitions' sizes (runs/synthesis.rst and runs/placement.rst). The slice came to
about 9,800 placed cells and the sequencer to about 39,400, so at 53% the slice is 45.74 x 132.84 um and the
sequencer 97.25 x 132.84 um. The row is then 4 x 45.74 + 97.25 plus four channels of 10 um and the west strip,
and the die was 338.31 x 157.41 um, about 2.15:1. The outlines at RTL freeze are given below. The band holds a lane block under
each slice and the NoC address and merge control under the sequencer, and carries the clock trunk. The strip holds
the intake, the completion queue, the AXI4-Lite block and the clock root. The top's 10,000 cells fill only about
15% of band and strip. Their size is set by the pin rows, the trunk and the wide boundary buses, not by cell area.

A strip of rows 4.5 um high runs between the partitions' north edges and the die's north edge. Every link port
meets a slice pin, so each one needs a port buffer, and the link nets need room for their hold buffers. Its height
comes from the link pins of one slice:

- A slice has 430 link pins over a width of about 50 um.
- Each pin takes a `BUFx2` (0.27 um) and up to two `HB1xp67` hold buffers (0.216 um each), so one slice needs
  430 x 0.70 = 302 um of row, about six rows of its own width.
- At half fill, which leaves free sites for legalization and tracks for the pins' wires, that is 12 rows of
  0.27 um, or 3.24 um.
- The partitions' keep-out of 1 um comes on top, and the sum is rounded up to 4.5 um.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 6ee3400, which merged the top's shortened input paths, after the first pass of
every level through layout and sign-off. The outline that this pass settled is the one the flow now builds:

============ ======================= =============================================================
block        outline                 basis
============ ======================= =============================================================
`cce_slice`  50.60 x 132.84 um       53% utilization of 10,421 synthesized cells and four SRAMs
`cce_seq`    97.15 x 132.84 um       53% utilization of 38,746 synthesized cells and two SRAMs
`volery_cce` 358.72 x 162.00 um      the partition row, four 10 um channels, the 15 um west strip,
                                     the 20 um band and the 4.5 um north strip
============ ======================= =============================================================

The slice grew from 45.74 um to 50.60 um wide with the owed counts of the generation hold-off, which widened
the die from 338.31 um, and the north strip raised it from 157.41 um. The die is about
2.2:1. After the freeze an RTL change needs a reason from a report, a review or a failing test, written in its
commit.

Pins
~~~~

=================== ======== ========= ================================================================
where               edge     pins      what
=================== ======== ========= ================================================================
die                 north    4 x 430   `lnk0_` to `lnk3_`, each group above its slice, in slice order
die                 south    1,126     `noc_`. Data bits of slice i under slice i, address and control
                                       under the sequencer
die                 west     362       `desc_`, `cpl_`, `axil_`, `clk`, resets, `ctrl_phase`, `scan_`
slice               north    430       link channels, stores above the outbound stack and returns above
                                       the inbound stack
slice               south    384       lanes, commands, events, clock and controls
sequencer           south    489       every port
=================== ======== ========= ================================================================

The tightest row is the sequencer's south edge, at 92 nm a pin on average. Pins on the north and south edges go
on vertical layers and those on the west edge on horizontal ones.

Macros
~~~~~~

The fakeregfile's signal pins all lie on its west edge, on M4. Its orientation decides which way they face.

- In each slice the four SRAMs stand in two stacks of two, centred on the partition's height. Outbound staging
  stands against the west edge, mirrored (MY) so that its pins face east, and inbound staging against the east
  edge, unmirrored (R0), with its pins facing west. The logic between the stacks is 40 um wide.
- In the sequencer the two record SRAMs stand against the south edge, beside the clock port and the command
  outputs, with their pins toward the middle of the partition.
- Each macro has a keep-out ring, and room in front of its pins for the hold buffers that its inputs need.
- Every slice is placed unmirrored, so all four copies share one abstract and one orientation of their pins.

Routing layers
~~~~~~~~~~~~~~

============= ================================================== ===============================================
level         signals                                            supply
============= ================================================== ===============================================
partitions    M2 to M6                                           straps up to M6, power pins on M6
top           M2 to M7, with M7 only for vertical runs over      grid on M8 and M9, joined to each partition's M6
              partitions                                         straps through M7
============= ================================================== ===============================================

Partition port budgets
----------------------

Every partition port is registered inside the partition, and no path runs from a partition input to a partition
output. The outside, meaning the other partition or the top with its channel register and wires, gets 60% of the
cycle, and the partition keeps 40% for its own pin-to-register or register-to-pin path.

============= ======= ======================== ========== ========== ================================
partition     mode    ports                    input      output     clock
============= ======= ======================== ========== ========== ================================
`cce_slice`   func    every port but `clk`     533 ps     533 ps     `clk_core`, 889 ps
`cce_seq`     func    every port but `clk`     533 ps     533 ps     `clk_core`, 889 ps
both          shift   every port but `clk`     5 ns       5 ns       `clk_scan`, 10 ns
============= ======= ======================== ========== ========== ================================

The delays count from the mean clock arrival at the partition's port registers, with a minimum of zero, a
`BUFx2_ASAP7_75t_R` driver and a 4 fF load as at the top. The partition's own path then has 889 - 533 - 27 =
329 ps. `clk_en` is the one input captured at the clock port itself, by the entry gate, about one internal
insertion (up to 230 ps) earlier than the port registers. Its own part is then only about 100 ps, which is why the
gate stands right behind the pin. The flat extracted timing across both levels checks the real wires.

Power
-----

IR drop
~~~~~~~

The static drop limit is 3% per rail, shared between the levels because a partition's cells see the top grid's
drop at their power pins plus the partition's own.

=============================== ======================= ===========================
level                           share of the supply     at the typical 0.70 V
=============================== ======================= ===========================
top grid, to each partition     1.5%                    10.5 mV
each partition, from its pins   1.5%                    10.5 mV
a partition cell, in all        3%                      21 mV
=============================== ======================= ===========================

SRAM power
~~~~~~~~~~

Each SRAM must draw at least 3 mW in the IR-drop check. Its Liberty view charges 1.345 pJ on each edge of each of
its two clock pins, 5.38 pJ a cycle, which is about 6 mW at 1.125 GHz. Nothing is added unless clock gating takes a
macro below 3 mW in the workload. The 18 macros draw about 109 mW at full rate, which is an estimate since their
view is typical only.

Cells
~~~~~

- Flops, clock buffers and most logic are LVT. SLVT goes only where slack needs it, on at most 32% of cells, and
  RVT where slack allows, to save leakage.
- Hold buffers stay under 10% of standard-cell area. The balanced boundaries, SRAM clocks that are never late and
  port registers on the trunk keep most of them away. The largest planned share is at the SRAM inputs. Each
  macro has 80 timed inputs (write data, both addresses and both enables, with the write mask tied), 1,440 in all,
  and each may need a delay cell for its 50 ps of hold.

Idle power
~~~~~~~~~~

Standard-cell power at idle is at most 15% of that at full load. Idle means no descriptors, the clock running and
AXI4-Lite polling a status register.

- With no work, the top holds every partition's `clk_en` low, and its own gates near the root stop its NoC
  datapath while nothing is owed.
- What still toggles is the root and the trunk up to the gates, the divider, the register block, the reset
  distribution and the registers that must see every cycle. Those are each slice's ungated side, the top's credit
  and owed counters, and the channel registers that carry a late group-complete to the sequencer.
- Leakage is drawn in both runs and counts on both sides of the ratio, so RVT where slack allows helps it.

We measure it from two testbench runs, `idle` and the sustained `workload`, both on the routed netlists with
extracted parasitics at the typical corner. The ratio takes standard-cell power alone, total less macro power, from
each run's activity.

Clock enables
~~~~~~~~~~~~~

The top raises a partition's `present` one cycle before a transfer reaches the partition. The partition's `clk_en`
register then rises at the next edge, so the entry gate passes the edge that captures the transfer. The clock stays
on for 8 cycles after the last `present` and until `busy` has been low for 4 cycles.

============ ======================================================================================================
partition    `present` is high while
============ ======================================================================================================
slices       a NoC read is owed, the sequencer sends a store header or load command, or a NoC write is issued
sequencer    a descriptor is accepted, a NoC read or write is issued, a NoC write is owed, or a slice sends it
             anything
============ ======================================================================================================

A read return or write acknowledgement arrives only while one is owed, and the owed counts take it one cycle late,
so they still hold it in the cycle after its arrival. The enables therefore follow the counts and not
`noc_rdata_valid` and `noc_wr_done`. The clocks then also run through the NoC's latency, which costs nothing at
idle, where nothing is owed.

The descriptor and completion budgets leave 889 - 400 - 27 = 462 ps for the wire from the west edge and the logic
behind the port, and no later stage can take cells out of that path. We keep every input within four cells of its
first register:

- `desc_valid` meets the sequencer's enable and hold counters only in their last gates. The rest of their logic
  is computed from registers.
- The completion queue computes its next pointers, count and `cpl_valid` for both values of `cpl_ready` from
  registers, and `cpl_ready` picks one set in the last multiplexer.

Synthesis takes every input as arriving at the clock edge and would fold these signals back into the logic. The
nets that hold the precomputed values are therefore marked keep in the RTL, and synthesis maps the logic behind
them in a pass of its own. The synthesis timing report lists every input's deepest path with its cell count.

Resets in the partitions
------------------------

The rules at the pins are in *Volery-CCE interface*, section Resets. The partitions see them as follows.

- Each of the three reset pins passes a `cce_sync` on the free-running core clock in the top's west strip. The
  synchronized full reset is ANDed into the other two, so a full reset is also a core and a control reset. The
  control reset is then retimed onto `clk_ctrl`.
- Registered distribution trees carry `rst_n` (core reset, also low in a full reset) and `rst_full_n` (full reset)
  to every partition with the same depth, so a reset starts and ends in the same cycle in all five.
- The control reset never leaves the top. It acts on the register block alone.
- The top holds every `clk_en` high during any reset, because a synchronous reset needs a running clock.
- In a slice, `rst_full_n` alone clears the credit counters, the group-complete receiver and the counts of owed
  messages, and `rst_n` clears the rest, the ungated return registers included. The sequencer holds no state that
  outlives a core reset.
- In the top, only a full reset clears the divider, `ctrl_phase`, the generation, the NoC credit counters and the
  counts of reads and writes still owed. The generation advances in the first cycle of a core reset and reaches
  the slices on `gen[1:0]`.
