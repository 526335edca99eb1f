Protocol and reference models
=============================

Volery-CCE keeps the ownership of records, inbound chunk slots and load tags, the generation, and four credit
loops consistent across two partitions, the link ports and three resets. We check these rules with two Murphi
models before the RTL relies on them, and we compute the expected traffic and the timing figures with a
reference model in Python.

- `model/protocol.m` follows the messages between the block, the switch and the local NoC.
- `model/pipeline.m` follows the sequencer's phase-two pipeline cycle by cycle.
- `model/reference.py` gives the expected NoC writes, store beats and completions of a case, the share figure,
  the group-complete bound and the table sizes needed for full rate.

`make model` runs all of them and fails on any result other than the expected one. It needs rumur (Debian package
`rumur`) and a C compiler, installs nothing, and takes about eight minutes, a third of it compiling the generated
verifiers. It is not part of CI.

Message model
-------------

The message model has one agent for the block (intake, sequencer and slices), one switch behind the link ports,
the local NoC and the software that posts descriptors and takes completions. Every rule is one message moving or
one step inside an agent, so the model explores every interleaving of them. The block's internal latencies are
left to the pipeline model.

It covers store beats with their credits, group-completes with their credits, load requests with tags and
credits, load returns in any order, NoC reads and writes with their credits, the generation with the messages
owed in each generation, one core reset and one control reset in mid-traffic, and the drain of NoC traffic owed
across a core reset. The two resets may overlap, and each keeps its own effect. The switch sends a
group-complete for a chunk on a port once it holds that port's stores of the chunk, in any order across chunks,
and answers each load with the sum that it holds.

The model runs at the smallest size at which every shared resource is contended.

===================================== ========= ===========================================================
quantity                              model     reason
===================================== ========= ===========================================================
link ports                            2         one port may deliver before the other, in either order
records                               3         more records than inbound slots, so slots are contended
inbound chunk slots                   2         records 0 and 2 share slot 0 under the record-bit rule
load tags a port                      1         two picked chunks contend for the tag
beats a chunk                         1         see What the models leave out
chunks, in shares of 1 or 2 chunks    3         the record ring wraps and two shares are in flight
link credits of each kind a port      1 each    a credit runs out at the first message
NoC read and write credits            1 each    a NoC return is owed at every core reset
descriptors held by the sequencer     2         a second share waits behind the first
===================================== ========= ===========================================================

Two ports stand for four because the block treats every port alike and only ever asks whether all ports have
delivered. Every order of arrival between one port and the others is already an order between two ports.

Each of these is an error of the model:

- a message that its receiver does not expect (a group-complete for a record that is not in flight or has one
  from that port already, a load return for a tag that is not outstanding or whose record differs, a second
  contribution to one chunk address at the switch, a load before the chunk's group-complete, a NoC return or
  acknowledgement with nothing waiting for it),
- a record, inbound slot or tag with two owners, and a credit counter past its depth,
- a line written back with data other than its own chunk's sum, or written twice,
- a completion out of descriptor order, or before every write of its share is acknowledged,
- a state in which nothing can move before every posted share has completed or been dropped by the reset.

Pipeline model
--------------

The pipeline model fires one rule per core cycle. It holds the sequencer's registers as the partition boundaries
describe them: the input registers for group-complete, return, write issue, write done and load command free
events, the group-complete masks and registered ready bits, the head pointer and the registered head for the
pick, the slot free map, the pick, record read, command and output registers, the slot table, the return masks,
the write pick and its command register, the per-slot write count, the write-done FIFO and in-order retirement.
A record is allocated whenever one is free, as phase one would at full rate.

Around the sequencer the model keeps the slices' load command queues, the switch, the top's write queue and the
NoC as an environment that chooses, in every cycle, which events reach the sequencer's inputs in the next one.
The only stalls are those of the specification: the pick waits for a free slot and a load command credit in every
slice, and the write pick waits for the write window. There are no bypasses. A slot freed by `wi_last` can be
picked in the next cycle, and the pick sees the head of the previous cycle.

=================================== ======= ===================================================================
quantity                            model   reason
=================================== ======= ===================================================================
ports                               2       the masks fill in either order
records                             3       more records than slots, and the ring wraps
inbound chunk slots                 2       slots are contended and one is reused while another is held
beats a chunk                       2       a slot is freed by its last write, not its first
chunks                              4       one record is used twice
load command credits a slice        1 and 2 fewer credits than slots as in the design, then back-to-back picks
writes in flight                    2       the write window fills
=================================== ======= ===================================================================

The model is run twice, with one and with two load command credits a slice. With one, the credits can stall the
pick while slots are free, as the design's 8 credits can against its 32 slots, but no two picks fall in
consecutive cycles. With two, consecutive picks happen, as they do in the design.

The model checks that a record is never picked twice, that a slot is never taken again before the top has issued
its last write, that no load return lands on inbound data that no write has read, that every write takes its own
chunk's data, that the pick never passes over an older ready record, that records retire in ring order after
every write is acknowledged, that no queue or FIFO overflows, and that the pipeline never stops while work is
left.

Both models also name situations that a run must reach, such as a younger record picked ahead of an older one,
a pick waiting for a slot, a ready record waiting for the slot freed in that cycle, a stale return whose tag is in
use again, and a share completing across a control reset after a core reset. A situation not reached fails the
run, so a model that is too small or blocked cannot pass quietly.

Decisions
---------

Writing the models forced these choices. Each one is a rule of the design.

#. A load return is checked for its generation before its tag. Tags are cleared by a core reset and reused at
   once, so a stale return can carry a tag that is in use again. The model reaches this case.
#. A group-complete or load return taken during a core reset is stale, is discarded and counted, and still returns
   its group-complete credit.
#. A completion queued in the top but not yet taken when a core reset starts is dropped with its share, since the
   completion queue is core logic. Software learns of it from `CPL_COUNT`.
#. The store and load credit counters and the group-complete credit return keep their state through a core reset.
   Setting a credit counter back to full lets returning credits pass its depth.
#. After a core reset the top discards exactly as many NoC returns and acknowledgements as were owed at the
   reset, and `desc_ready` stays low until none are owed.
#. Software must not post a share again under the chunk addresses of a share dropped by a core reset. The switch
   still holds this block's contribution to those chunks and would add the new one to it.
#. The generation has four values, so a message can be recognised as stale by its generation for at most three
   core resets. A group-complete can wait in the switch for as long as the slowest peer takes, so no spacing of
   resets is enough. Each slice therefore counts the messages owed in each generation, and a generation that comes
   back with messages owed takes them as stale and keeps intake closed until the last has arrived. The message
   model has one core reset, so its wrap run gives the generation a single value, and that reset brings the same
   generation back at once. In that run no stale return can meet a tag that is in use again, and the run
   requires that this situation is never reached.
#. The ready bit is registered from the next state. It is set in the edge at which the mask fills and cleared in
   the edge at which the record is picked. Registering it from the current mask and phase keeps it set for one
   cycle after the pick.
#. The load command credit is spent by the pick, in the same edge. Spending it when `lc_valid` leaves, three
   cycles later, lets up to four picks share one credit.
#. The write window is spent by the write pick, in the edge that loads `wr_valid`. Spending it when the sequencer
   sees its own `wr_valid` lets two picks share one credit.
#. An inbound slot is freed by `wi_last`, when the top issues the slot's last write, and never by the sequencer's
   last write command. The top may hold that command for as long as NoC write credits are short.
#. The pick takes the lowest free slot and the write pick the lowest writable {slot, beat}, one of each a cycle.
   A slot's write count is kept by the sequencer at the write pick, and the top's in-order queue makes the last
   command of a slot its last issue.

Results
-------

The runs below were made with two threads for passing runs and one thread for the runs that must fail, so that
their traces are the shortest. Times are wall-clock on the shared build machine and exclude compiling.

==================================== ============ ======= =====================================================
run                                  states       seconds outcome
==================================== ============ ======= =====================================================
message model                        1,932,963    30      no error, every situation reached
pipeline model, one credit           4,604,670    111     no error, every situation reached
pipeline model, two credits          4,610,626    103     no error, every situation reached
inbound slot from the record bits    555,320      15      inbound slot held by two records
control reset clears generation      2,695        0       group-complete for a record that is not in flight
core reset refills credit counters   231          0       store credit counter passes its depth
no drain after a core reset          125          0       NoC read return with no outbound slot waiting
share posted again after core reset  8,268        0       second contribution to one chunk address
message model, one generation value  1,314,527    78      no error, every situation reached but one (below)
generation reused with messages owed 1,316        0       group-complete for a record that is not in flight
ready bit from the current phase     1,657        0       record picked twice
command credit spent at `lc_valid`   4,911        0       load command queue of a slice overflows
write window spent at `wr_valid`     942,627      35      write queue of the top overflows
slot freed at the write command      93,826       4       inbound slot reused before its last write was issued
==================================== ============ ======= =====================================================

The four message-model faults are findings 5, 1, 3 and 2 of the design review, put back on purpose, and the
reused generation is finding 17. The one-value run must miss exactly one situation, a stale return meeting a tag
that is in use again, because intake stays closed until the earlier use has drained. The re-post
run breaks decision 6, and the four pipeline faults break decisions 8 to 11. Each is set by a constant at the top
of its model, and `make model` passes only if each stops on its own error.

What the models found
~~~~~~~~~~~~~~~~~~~~~

- The load command credits and the write window must be charged at the pick, where the stall is decided, and not
  at the output valid. Counted at `lc_valid`, a slice's command queue overflows when chunks become ready in
  consecutive cycles while that slice is short of link load credits.
- A ready bit recomputed from the registered mask and phase picks a record twice in consecutive cycles. The fault
  hides behind the credit stall at one credit a slice, which is why the pipeline model also runs at two.
- Re-posting a dropped share under the same chunk addresses corrupts the switch's sum. The interface
  specification has no rule against it yet.
- The reference model finds that 128 outbound slots cover a NoC read latency of 114 cycles, not 117. Four slots
  are reserved at a chunk's first read, so three of them are held before their own reads.

What the models leave out
-------------------------

- The message model has one beat a chunk. With two beats it took 28,121,200 states and 564 seconds, past the
  five-minute limit. Beat order within a chunk, and the slot freed by its last write, are left to the pipeline
  model.
- The message model has no full reset, no nonzero status, no `ERROR_COUNT` or `STALE_COUNT` values, and no
  register access beyond `CTRL.ENABLE`. Chunk addresses never repeat except in the re-post run.
- The pipeline model lets at most one group-complete event and one load return event reach the sequencer in a
  cycle. With one of each from every port and acknowledgements at any time, the state count passed 85 million
  within ten minutes. The masks are ORed, so two events in one cycle add no hazard of their own.
- In the pipeline model the NoC acknowledges each write one cycle after it is issued, both slices free their load
  commands together, and phase one, descriptors, completions and resets are left out. The deadlock check is an
  invariant (nothing can move and work is left) rather than a liveness property, which took up to 14 minutes on
  the same state space.
- Neither model checks timing or the 13-stage bound, which the reference model counts.

Counterexamples as testbench scenarios
--------------------------------------

=================================== ===========================================================================
run                                 scenario
=================================== ===========================================================================
inbound slot from the record bits   Group-completes of chunk n + 32 arrive before those of chunks n + 1 to n + 31
                                    while chunk n is still loading (a slow port and NoC write credits withheld).
                                    Every written line must carry its own chunk's sum.
control reset clears generation     A core reset while a chunk's group-completes are still in the switch, then a
                                    control reset before they arrive, then shares posted and completed. The
                                    late group-completes must raise `STALE_COUNT` only, and every later share
                                    must complete.
core reset refills credit counters  A core reset with every store credit of a port spent and the stores still
                                    held by the link controller. No credit counter may pass its depth later.
no drain after a core reset         A core reset with a NoC read owed, and a descriptor offered in the first
                                    cycle after it. `desc_ready` stays low until the read returns, and the new
                                    share's stores carry its own data.
share posted again after core reset A share dropped by a core reset is posted again under the same chunk
                                    addresses. The switch model flags the second contribution. This scenario
                                    checks the switch model and the software rule, not the block.
ready bit from the current phase    One chunk becomes ready alone with free slots and credits. Each port sees
                                    exactly four load requests for it.
command credit spent at `lc_valid`  Nine or more chunks become ready within three cycles while one port's link
                                    load credits are withheld. That slice's command queue must not overflow and
                                    every chunk is loaded once.
write window spent at `wr_valid`    NoC write credits are withheld until 32 writes wait and many beats are
                                    writable, then returned in a burst. No more than 32 writes are ever
                                    outstanding and none is lost.
slot freed at the write command     NoC write credits are withheld while every inbound slot is in use and more
                                    chunks are ready. Every written line must carry its own chunk's sum.
=================================== ===========================================================================

Reference model
---------------

`model/reference.py expect CASE` reads a JSON case with descriptors (as fields or as 128-bit words), local memory,
the peers' contributions and any failed chunks. It prints every NoC write with its address and data, the
completions in order, and with `--stores` every store beat of every port with its header. The sum is taken lane by lane over 32-bit lanes
and wraps, as the testbench's switch model does. Memory and peers may be given as `pattern`, which is the
testbench's own data, so that the two can be compared. One quarter line computed by the testbench's own functions
under Verilator agreed with the model.

Each share reads local memory as the earlier shares of the case left it, which is the one outcome when every
share is posted after the previous completion (*Volery-CCE interface*, section Local memory). A case may give
`waits`, one flag a share, that is false for a share posted while earlier shares are still in flight. The model
then lists, as `FREE READ` and `FREE WRITE`, the reads that may return either contents and the lines whose final
contents are either share's. Reads of a share that writes above its own source are listed in the same way.

`model/reference.py timing` counts the register stages of each path from the partition boundaries and prints
them against the allotment in the specification, section Share time. The figures below are for the testbench
NoC's latencies of 16 and 8 cycles.

=============================================== ====== =========
path                                            cycles allotted
=============================================== ====== =========
descriptor to first NoC read request            8      3 to 7
NoC read latency                                16     16
read data to its store beat at the port         6      4 to 8
store beats after the first                     1,023  1,023
last group-complete to first load request       13     13
load requests of the last chunk's other beats   3      3
last load return to NoC write request           13     13
NoC write latency                               8      8
write done to completion taken                  8      2 to 8
total                                           1,098  1,100
=============================================== ====== =========

The stage count gives 74 cycles beside the 1,024 store cycles, against 76 allowed. The descriptor path counts one
stage more than its allotment, because it passes a channel register. The testbench's share figure will tell which stages the RTL really has.

At a load round trip of 64 cycles and a group-complete delay of 40, the model gives these table sizes.

=============================== ====== ==== =====================================
resource                        needed held full rate up to
=============================== ====== ==== =====================================
load tags beyond the port       64     64   round trip of 64 cycles
tag table entries               68     68
inbound chunk slots             22     32   round trip of 106 cycles
outbound slots a slice          30     128  NoC read latency of 114 cycles
writes in flight                18     32
load command credits a slice    3      8
records                         44     256  switch delays of 954 cycles in all
=============================== ====== ==== =====================================

`model/reference.py selftest` checks the descriptor fields, hand-worked sums typed in as numbers (with lanes that
wrap), the wrap of chunk addresses and lines, store headers, the completion word, the testbench's hash against a
known value, and the timing bounds above. It also replays the reuse of a generation on one port: four chunks owe
their group-completes, four core resets bring the generation back, the port stays closed and takes the four as
stale, and opens after the last. The state that each combination of reset pins clears is checked too, with
overlapping core and control resets clearing no credits. `selftest --bad-sum` changes one expected sum and must
fail, and `make model` requires that it does.
