Volery-CCE interface
====================

Volery-CCE sits between the local NoC and the four scale-up link controllers of one plane. Software posts a
descriptor for each share of an allreduce. The block reads the share from local memory, reduce-stores it to the
switch in 256 B chunks, multicast-loads each reduced chunk once the switch reports its group complete, writes the
result back to local memory, and returns a completion. Every port is synchronous to `clk` except the two reset
pins. The AXI4-Lite port runs on the control clock, which is `clk` divided by two inside the block.

Units and conventions
---------------------

- A line is 64 B. NoC addresses are byte addresses and the block only issues line-aligned ones, so
  `noc_rd_addr[5:0]` and `noc_wr_addr[5:0]` are always zero.
- A chunk is 256 B, four lines. Beat b of a chunk is its line b. Each link port carries a 16 B quarter of every
  line: port i carries bytes `[16*i+15 : 16*i]` of each line, which are bits `[128*i+127 : 128*i]` of the
  512-bit NoC data.
- A transfer on a valid-only channel happens in every cycle in which its valid is high. A credit input is a pulse:
  each cycle in which it is high returns one credit.
- A record is the block's state for one chunk in flight. There are 256 records, named by an 8-bit index.
  Records are taken in ring order, from record 0 after every core or full reset.
- The generation is a 2-bit count that tells the block's traffic before a core reset from traffic after it.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

========================= ===== ======================================================================
port                      dir   function
========================= ===== ======================================================================
`clk`                     in    core clock, 1.125 GHz
`rst_core_n`              in    core reset, active low, asynchronous at the pin
`rst_ctrl_n`              in    control reset, active low, asynchronous at the pin
`rst_full_n`              in    full reset, active low, asynchronous at the pin, asserted only together
                                with the resets of the NoC and the link controllers
`ctrl_phase`              out   high in the core cycle that ends with a rising edge of the control clock
`scan_mode`               in    test mode: selects the undivided clock for the control domain
`scan_en`                 in    scan shift enable, also the test enable of every clock gate
`scan_in[23:0]`           in    scan chain inputs
`scan_out[23:0]`          out   scan chain outputs
========================= ===== ======================================================================

`scan_mode` and `scan_en` are held low in functional operation. In shift mode both are high and every chain
shifts on `clk`. Chains `scan_in[4i+3:4i]` to `scan_out[4i+3:4i]` run through slice i, chains 16 to 19 through the
sequencer and chains 20 to 23 through the top's own flops. The scan flops have only an inverted output, so a
chain delivers its pattern inverted once for each flop; the lengths and inversions are recorded with each routed
netlist by the scan shift check.

Descriptor intake and completion (west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ===== ======================================================================
port                      dir   function
========================= ===== ======================================================================
`desc_valid`              in    descriptor offered
`desc_ready`              out   descriptor taken when both are high
`desc_data[127:0]`        in    descriptor, format below
`cpl_valid`               out   completion offered
`cpl_ready`               in    completion taken when both are high
`cpl_data[63:0]`          out   completion, format below
========================= ===== ======================================================================

Both channels follow the usual valid/ready rules. Once `cpl_valid` is high, it and `cpl_data` hold until the
completion is taken. `desc_ready` may rise and fall whether or not `desc_valid` is high. It is high within 8
cycles once `CTRL.ENABLE` is set, fewer than 16 accepted descriptors wait for their completions to be taken, no
reset is in force and `STATUS.DRAINING` is low.

Descriptor format:

============ ============== ================================================================================
bits         field          meaning
============ ============== ================================================================================
`[41:0]`     `src_line`     first source line (byte address / 64)
`[83:42]`    `dst_line`     first destination line
`[91:84]`    `count_m1`     share length in chunks, minus one (1 to 256 chunks)
`[103:92]`   `group`        multicast group handle of the switch
`[119:104]`  `chunk_base`   address of the share's first chunk within the group's multicast object
`[127:120]`  `tag`          returned in the completion
============ ============== ================================================================================

Chunk c of the share (c from 0 to `count_m1`) reads lines `src_line + 4c` to `src_line + 4c + 3`, is known to the
switch as chunk address `chunk_base + c` (16 bits, wrapping), and is written back to lines `dst_line + 4c` to
`dst_line + 4c + 3`. Line arithmetic wraps at 42 bits. The reads of a share go in line order, chunk by chunk and
beats 0 to 3.

Completion format:

============ ============== ================================================================================
bits         field          meaning
============ ============== ================================================================================
`[7:0]`      `tag`          the descriptor's tag
`[19:8]`     `group`        the descriptor's group
`[27:20]`    `count_m1`     the descriptor's length field
`[28]`       `error`        a group-complete or load return of this share carried a nonzero status, or a
                            load return's record field differed from its tag's record
`[31:29]`    reserved       zero
`[63:32]`    `cycles`       core cycles from the descriptor's arrival in the sequencer to its completion
                            leaving the sequencer, saturating at 2^32 - 1
============ ============== ================================================================================

`cycles` is smaller than the time from `desc_valid && desc_ready` to `cpl_valid` by a fixed latency of the top's
intake and completion queue, at most 8 cycles, when `cpl_ready` is high.

Completions leave in descriptor order. The write-back of every line of a share has been acknowledged by the NoC
(`noc_wr_done`) before its completion is offered.

Local NoC (south)
~~~~~~~~~~~~~~~~~

========================= ===== ======================================================================
port                      dir   function
========================= ===== ======================================================================
`noc_rd_valid`            out   read request for one line
`noc_rd_addr[47:0]`       out   its byte address
`noc_rd_credit`           in    returns one read-request credit
`noc_rdata_valid`         in    read data for the oldest read still owed, no ready
`noc_rdata[511:0]`        in    the line
`noc_wr_valid`            out   write request for one line
`noc_wr_addr[47:0]`       out   its byte address
`noc_wr_data[511:0]`      out   the line
`noc_wr_credit`           in    returns one write-request credit
`noc_wr_done`             in    acknowledges the oldest write still owed
========================= ===== ======================================================================

The NoC grants credits after reset: the block's credit counters start at zero after a full reset and each credit
pulse adds one. The block sends a request only while it holds a credit of that kind and spends one for each
request. The NoC may hold up to 64 credits of each kind out with the block at once. Read data and write
acknowledgements return in request order, at most one a cycle, and the block takes every one.

Link ports (north, one set per port i from 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================= ===== ==================================================================
port                          dir   function
============================= ===== ==================================================================
`lnk<i>_st_valid`             out   reduce-store beat
`lnk<i>_st_hdr[63:0]`         out   its header
`lnk<i>_st_data[127:0]`       out   its 16 B quarter line
`lnk<i>_st_credit`            in    returns one store credit
`lnk<i>_ld_valid`             out   multicast-load request for one beat
`lnk<i>_ld_hdr[63:0]`         out   its header
`lnk<i>_ld_credit`            in    returns one load-request credit
`lnk<i>_rsp_valid`            in    load return, no ready
`lnk<i>_rsp_tag[6:0]`         in    the request's tag, echoed
`lnk<i>_rsp_hdr[15:0]`        in    return header
`lnk<i>_rsp_data[127:0]`      in    the reduced 16 B quarter line
`lnk<i>_gc_valid`             in    group complete for one chunk, no ready
`lnk<i>_gc_hdr[15:0]`         in    group-complete header
`lnk<i>_gc_credit`            out   returns one group-complete credit to the link controller
============================= ===== ==================================================================

Store and load credits work as on the NoC: zero after a full reset, one per pulse, at most 64 of each kind out
with a port at once. The link controller holds its own group-complete credits after a full reset (8 a port) and
sends a group-complete only while it holds one. The block returns exactly one `gc_credit` pulse for every
group-complete that it receives, whether the message was used, stale, unexpected or arrived during a core reset,
within 4 cycles of receiving it. Load returns need no credit, because a port never has more loads outstanding
than it has tags.

Store and load-request header (`st_hdr`, `ld_hdr`):

============ ============== ================================================================================
bits         field          meaning
============ ============== ================================================================================
`[11:0]`     `group`        multicast group handle
`[27:12]`    `chunk`        chunk address within the group's multicast object
`[29:28]`    `beat`         line of the chunk, 0 to 3
`[37:30]`    `record`       record index, echoed by the switch
`[39:38]`    `gen`          generation, echoed by the switch
`[41:40]`    `opcode`       01 reduce-store, 10 multicast-load
`[48:42]`    `tag`          load request tag, echoed in `rsp_tag` (zero on stores)
`[63:49]`    reserved       zero
============ ============== ================================================================================

Each port sends the four beats of a chunk's stores in beat order and the chunks in the order of the chunks'
first NoC reads. The switch reduces by (`group`, `chunk`, `beat`). Load requests of one chunk leave in beat order,
and a port sends a chunk's four requests before the next chunk's, chunks in pick order, the same on every port.
Load returns may come back in any order.

Group-complete and load-return header (`gc_hdr`, `rsp_hdr`):

============ ============== ================================================================================
bits         field          meaning
============ ============== ================================================================================
`[7:0]`      `record`       record index from the request header
`[9:8]`      `gen`          generation from the request header
`[15:10]`    `status`       zero for success; any other value marks the chunk's result as failed
============ ============== ================================================================================

Each of the four ports receives one group-complete for every chunk, after the switch has summed that chunk from
every peer. A chunk becomes ready for its multicast load when all four ports have delivered its group-complete.

AXI4-Lite control port (west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The usual five channels with a 12-bit address and 32-bit data: `axil_awvalid`, `axil_awready`,
`axil_awaddr[11:0]`, `axil_awprot[2:0]`, `axil_wvalid`, `axil_wready`, `axil_wdata[31:0]`, `axil_wstrb[3:0]`,
`axil_bvalid`, `axil_bready`, `axil_bresp[1:0]`, `axil_arvalid`, `axil_arready`, `axil_araddr[11:0]`,
`axil_arprot[2:0]`, `axil_rvalid`, `axil_rready`, `axil_rdata[31:0]`, `axil_rresp[1:0]`. All are sampled and
driven on rising edges of the control clock, that is on the core edges that end a cycle in which `ctrl_phase`
is high. The block handles one write and one read at a time. A write address and its data may arrive in either
order or together. `awprot` and `arprot` are not used.

Registers
---------

Address bits `[1:0]` are ignored. An access to an address not listed gets SLVERR and has no effect. A write to a
read-only register gets OKAY and has no effect. Bits that the table does not list read as zero, and so does the
data of a read that gets SLVERR.

========= ================ ====== ======================================================================
address   register         access contents
========= ================ ====== ======================================================================
`0x000`   `ID`             RO     `0x5643_4345`
`0x004`   `CTRL`           RW     `[0]` `ENABLE`: descriptor intake enabled (reset 0); `[31:1]` read as zero
`0x008`   `STATUS`         RO     `[0]` `DESC_READY`, `[1]` `BUSY` (a descriptor is in flight),
                                  `[2]` `CORE_RESET` (the core logic is in reset), `[3]` `DRAINING` (NoC
                                  traffic from before a core reset is still owed, or link messages of
                                  an earlier use of the current generation), `[12:8]` descriptors in
                                  the sequencer (0 to 16), `[24:16]` records in flight (0 to 256),
                                  `[29:25]` partition clocks running (bit i slice i, bit 4 the sequencer)
`0x00C`   `GENERATION`     RO     `[1:0]` current generation
`0x010`   `DESC_COUNT`     RO     descriptors accepted, wrapping
`0x014`   `CPL_COUNT`      RO     completions taken, wrapping
`0x018`   `STALE_COUNT`    RO     load returns and group-completes discarded as stale, wrapping
`0x01C`   `ERROR_COUNT`    RO     protocol events counted as errors, wrapping
`0x020`   `PARAMS`         RO     `[7:0]` `LOAD_TAGS`, `[15:8]` tag table entries a port
========= ================ ====== ======================================================================

`CTRL.ENABLE` takes effect on intake within 4 core cycles of the control edge at which `axil_bvalid` rises. Clearing it stops new
descriptors and does not disturb shares in flight. The byte lane `wstrb[0]` must be set for the write to
change `ENABLE`.

`ERROR_COUNT` adds one for each of: a group-complete or load return of the current generation with nonzero status;
a group-complete for a record that is not waiting for one from that port; a load return whose tag is not
outstanding at that port; a load return whose record field differs from its tag's record. The second and third
are discarded. A return with a mismatched record is still used, since the tag decides where its data goes. A
group-complete adds one for each of these that it meets, and a load return adds one however many it meets.
`STALE_COUNT` adds one for each group-complete or load return whose generation is not the current one, for each
that arrives while the core logic is in reset, and for each of an earlier use of the current generation (see
Resets). Such a message is discarded and is never also counted in
`ERROR_COUNT`. A counter may add several events in one cycle and misses none. A read of a counter includes every
event at the pins from 8 or more core cycles before its address handshake. `STATUS[29:25]` follows the top's clock enable of each partition, which is high during any reset, while the
partition holds work, while a NoC read (slices) or write (sequencer) is owed, and for 8 cycles after the top last
sent it anything, so every bit is low from 16 cycles after the block's last request, return, acknowledgement,
group-complete or completion at the pins. `STATUS.BUSY` is high while the block holds
a descriptor, from at most 2 cycles after it is accepted until its completion is taken.

Resets
------

The three reset pins are asynchronous at the pin and are synchronized on the free-running core clock inside the
block, so each must be held low for at least 16 core cycles with `clk` running. A full reset is `rst_full_n` low,
whatever the other two pins do, and acts as a core reset and a control reset as well. The core and control resets
are independent of each other. They may overlap in any way, and each then has its own effect alone, so an overlap
never clears the state that only a full reset clears. The outputs named below go quiet within 8 cycles after a pin
falls. After a full reset the NoC and the link controllers may grant credits from the 16th cycle after
`rst_full_n` has risen.

================== ===================================================================================
reset              effect
================== ===================================================================================
full reset         Clears everything, including the state that outlives the other resets: the clock
                   divider and `ctrl_phase`, the generation (to 0), the NoC and link credit counters, the
                   group-complete receivers, and the counts of NoC reads and writes and of link messages
                   still owed. `rst_full_n` must be asserted together with the resets of the NoC and the
                   link controllers, because the block then takes their credits to start from zero.
                   A core reset that continues after it ends does not advance the generation.
core reset alone   Drops every share in flight without a completion for it. The generation advances by one
                   on the first cycle of the reset, so every load return and group-complete already on its
                   way is stale and is discarded and counted. Credits, the divider, `ctrl_phase` and the
                   registers are kept. Read data and write acknowledgements still owed by the NoC are taken
                   and discarded, during and after the reset, until none are owed. `desc_ready` and
                   `cpl_valid` are low during the reset, and `desc_ready` stays low until every partition is
                   out of reset, nothing is owed by the NoC, and no link message of an earlier use of the
                   new generation is owed (`STATUS.DRAINING` low).
control reset      Returns every register to its default, which clears `CTRL.ENABLE` and so stops intake,
alone              and clears the four counters. Shares in flight finish and complete normally, and the
                   generation is kept. No AXI4-Lite channel is ready during the reset, and `desc_ready`
                   is low within 8 cycles of the pin falling. `rst_ctrl_n` (with `rst_full_n`) is the
                   reset of the AXI4-Lite port, and the master must be reset with it. An access in
                   flight when it falls may get no response.
================== ===================================================================================

The 2-bit generation comes back to the same value after four core resets, and a group-complete can wait in the
switch for as long as the slowest peer takes. The block therefore never starts new traffic in a generation that
still owes messages from its earlier use.

- Each port counts, for each of the four generations, the group-completes owed (one for each chunk whose fourth
  store beat it has sent) and the load returns owed (one for each load request). A message of that generation
  takes one off its count, and a message that finds its count at zero leaves it there.
- A core reset that brings back a generation whose count is not zero on some port marks that port's owed
  messages as an earlier use. Until the last of them has arrived, every message of the generation on that port is
  stale, is discarded and counted in `STALE_COUNT`, and `desc_ready` stays low with `STATUS.DRAINING` high.
- A switch that never sends an owed message, for example because its group was cleared, keeps that generation
  closed. Another core reset moves on to the next generation, and a full reset clears every count.

Core resets may therefore follow each other at any interval. The counts are cleared only by a full reset.

A completion still queued when a core reset starts is dropped with its share. The switch may still hold partial
sums of a dropped share, so software must not post that share again under the same chunk addresses; it must use
a fresh chunk range or have the group cleared at the switch first.

Neither the core reset nor the control reset stops or re-phases the control clock or `ctrl_phase`, alone or
overlapping. During a full reset the divider is held, so the control clock gate passes every core pulse to let the
control registers take the reset, and `ctrl_phase` is low. The divided clock and `ctrl_phase` start together on
the first cycle after the full reset ends. The first AXI4-Lite transfer may start on the first control edge after
the last of `rst_ctrl_n` and `rst_full_n` rises plus the synchronizer and distribution latency, at most 8 core
cycles; the testbench tries an access exactly then. No port accepts a transfer while the logic behind it is in
reset: `desc_ready`, `axil_awready`, `axil_wready` and `axil_arready` are low and `cpl_valid`, `axil_bvalid`,
`axil_rvalid`, `noc_rd_valid`, `noc_wr_valid`, `lnk<i>_st_valid` and `lnk<i>_ld_valid` are low while the logic
that drives or takes them is in reset. The credit inputs, `noc_rdata_valid`, `noc_wr_done`, `lnk<i>_rsp_valid` and
`lnk<i>_gc_valid` are taken during a core reset as the table says.

Ordering and shared resources
-----------------------------

- Shares are processed in descriptor order in phase one: the NoC reads of share n+1 follow every read of share n.
  Phase two follows the group-completes, so chunks of different shares may be loaded and written back in any order.
- Two shares may name the same group. The switch tells their chunks apart by chunk address, so software must give
  shares of one group chunk ranges that do not overlap while both are in flight. The block does not check this.
- Two shares may overlap in local memory. Their order there is set only by completion, as the table below gives.
- Loads of a chunk are requested only after all four group-completes of that chunk have arrived, and among ready
  chunks the oldest record is loaded first.
- The NoC writes of one chunk may leave in any beat order. A completion is offered only after every write of its
  share and of every earlier share has been acknowledged.

Local memory
~~~~~~~~~~~~

Phase one of a later share runs ahead of phase two of an earlier one. A share of 16 chunks finishes its reads in
64 cycles, while its first write waits a switch round trip, so the next share's reads usually pass its writes.
Software that needs a share's result in a later share must post the later share only after the earlier one's
completion has been taken. The outcome on one line is then as follows.

=============================================== =================================================================
requests on one line                            outcome
=============================================== =================================================================
a share posted after the completion of share n  Its reads return what share n wrote, and its writes land after
                                                those of share n.
a write of share n, a read of a later share     Free while both are in flight. The read returns the line from
in flight with it                               before the write or the line that share n wrote.
a write of share n, a write of a later share    Free while both are in flight. The line ends with either share's
in flight with it                               result.
a read of share n, a write of a later share     The read returns the line from before the write, because the
                                                later share's reads follow every read of share n and each of its
                                                writes follows its own reads.
a read and a write of one share, destination    The read returns the line from before the share. An in-place
at or below the source                          share (`dst_line` equal to `src_line`) therefore replaces every
                                                line with its sum.
a read and a write of one share, destination    Free where a chunk reads a line that an earlier chunk of the
above the source and overlapping it             share writes.
=============================================== =================================================================

A line is read and written whole, so a read never returns part of a write. The block does not check for overlap.
