Partitions and their boundaries
===============================

The block is hardened as five partitions under the top level `volery_cce`: four copies of the port slice
`cce_slice` (`u_slice0` to `u_slice3`) and one sequencer `cce_seq` (`u_seq`). Slice i serves link port i. The top
owns the intake, the completion queue, the control registers, the clock root, resets, the NoC request queues and
credit counters, the read-return split and the write merge.

Every transfer between partitions is valid-only and is sized by a credit or by a fixed window, so no partition
ever needs a ready from another. Every partition input and output is a flip-flop inside the partition, and no
path runs from a partition input to a partition output. Between the sequencer and a slice, each direction also
passes one channel register in the top. All of this runs on the core clock.

Common partition ports
----------------------

=================== ===== =====================================================================================
port                dir   function
=================== ===== =====================================================================================
`clk`               in    free-running core clock
`clk_en`            in    enable of the partition's entry clock gate, from a top register
`rst_n`             in    core reset, synchronous, active low, from the top's distribution registers
`rst_full_n`        in    full reset, synchronous, active low
`scan_en`           in    scan shift enable and test enable of every clock gate in the partition
`scan_in[3:0]`      in    chain inputs
`scan_out[3:0]`     out   chain outputs
`busy`              out   registered: the partition holds work, so the top must keep `clk_en` high
=================== ===== =====================================================================================

Each partition registers `rst_n` and `rst_full_n` at its input before they fan out, so it takes no transfer in
the first cycle after its `rst_n` rises. The top sends nothing to a partition until at least 2 cycles after it releases
that partition's reset.

The entry gate `cce_icg` is the first cell behind `clk`. Registers that must see every cycle (the slice's credit
counters and group-complete receiver) take `clk` before the gate. The top drives `clk_en` from a register and holds
it high during any reset and for at least 4 cycles after `rst_n` rises, from the cycle in which it presents a transfer to the partition until the partition's
`busy` has been seen low for 4 cycles in a row after the last transfer, and for 8 cycles after any transfer. It
also holds the slices' `clk_en` high while a NoC read is owed and the sequencer's while a NoC write is owed.

Port slice `cce_slice`
----------------------

Link side, connected straight to the top's `lnk<i>_` pins: `lnk_st_valid`, `lnk_st_hdr[63:0]`,
`lnk_st_data[127:0]`, `lnk_st_credit`, `lnk_ld_valid`, `lnk_ld_hdr[63:0]`, `lnk_ld_credit`, `lnk_rsp_valid`,
`lnk_rsp_tag[6:0]`, `lnk_rsp_hdr[15:0]`, `lnk_rsp_data[127:0]`, `lnk_gc_valid`, `lnk_gc_hdr[15:0]`,
`lnk_gc_credit`.

Top side:

======================== ===== ===============================================================================
port                     dir   function
======================== ===== ===============================================================================
`gen[1:0]`               in    current generation, static except on the first cycle of a core reset
`ob_valid`               in    a 16 B quarter of a NoC read return, written to the next outbound slot
`ob_data[127:0]`         in    its data
`sh_valid`               in    store header of the next chunk
`sh_group[11:0]`         in
`sh_chunk[15:0]`         in
`sh_record[7:0]`         in
`lc_valid`               in    load command for one chunk
`lc_group[11:0]`         in
`lc_chunk[15:0]`         in
`lc_record[7:0]`         in
`lc_slot[4:0]`           in    inbound chunk slot for the chunk's four returns
`ir_valid`               in    inbound read for a NoC write
`ir_slot[4:0]`           in
`ir_beat[1:0]`           in
`ob_free`                out   pulse: one outbound slot freed (a store beat left the port)
`lc_free`                out   pulse: one load command left the load command queue
`ret_valid`              out   a load return was written to inbound slot {`ret_slot`, `ret_beat`}
`ret_slot[4:0]`          out
`ret_beat[1:0]`          out
`ret_error`              out   its status was nonzero or its record field mismatched
`gce_valid`              out   a group-complete of the current generation
`gce_record[7:0]`        out
`gce_error`              out   its status was nonzero
`ird_valid`              out   inbound read data, exactly 3 cycles after `ir_valid`
`ird_data[127:0]`        out
`stale[1:0]`             out   pulses: a stale group-complete (bit 0) or load return (bit 1) was discarded
`error[1:0]`             out   pulses: an error that `ERROR_COUNT` counts, on a group-complete (bit 0) or a
                               load return (bit 1)
`gen_draining`           out   messages of an earlier use of the current generation are still owed to the port
======================== ===== ===============================================================================

Outbound staging holds 128 slots of 128 bits in two `cce_ram_128x64`, filled in order by `ob_valid` and drained
in order by the store packetizer. Slot s holds beat `s mod 4` of a chunk, because the sequencer reserves four
slots at each chunk's first read. The store command queue holds 32 headers and never overflows for the same
reason. A store beat leaves when its slot is filled, its header is queued, and a store credit is held.

The load command queue holds 8 commands. Each command becomes four load requests, one a cycle, beats 0 to 3,
each with a free tag and a load credit. The tag table has `LOAD_TAGS + 4` entries (`LOAD_TAGS` = 96, range
32 to 96), so that `LOAD_TAGS` loads can be outstanding beyond the port while the slice allocates and frees tags.
A tag entry holds record, inbound slot and beat. A load return of the current generation with an outstanding tag
is written to inbound staging at `{slot, beat}` (128 slots of 128 bits in two `cce_ram_128x64`), frees its tag,
and is reported on `ret_*`.

Ungated part: the input registers of `rst_n` and `rst_full_n`, the store and load credit counters, the
group-complete receiver with its credit return, the port
registers of `lnk_rsp_valid`, `lnk_rsp_tag` and `lnk_rsp_hdr`, the generation check of returns with its
`stale` and `error` pulses, and the counts of owed messages with `gen_draining`, so that credits, group-completes
and stale returns are never missed while the slice is gated. The credit counters, the group-complete receiver and
the owed counts are cleared by `rst_full_n` alone, the return registers and their check by `rst_n`.

The owed counts follow the rule of *Volery-CCE interface*, section Resets. A group-complete is owed from the chunk's
fourth store beat at the port, and a load return from its request. When `gen[1:0]` changes, the slice sets
`gen_draining` if the new generation's counts are not zero, and clears it as the last of them reaches zero. While it
is set, every message of the current generation is stale. The top holds `desc_ready` low while any slice's
`gen_draining` is high.

Sequencer `cce_seq`
-------------------

======================== ===== ===============================================================================
port                     dir   function
======================== ===== ===============================================================================
`dsc_valid`              in    descriptor from the intake; the top sends one only while it holds one of its
                                16 descriptor credits
`dsc_data[127:0]`        in
`rd_valid`               out   NoC read request into the top's read queue (8 entries)
`rd_line[41:0]`          out
`rd_token`               in    pulse: the read queue passed one request to the NoC
`sh_valid`               out   store header for all four slices, with the chunk's first read
`sh_group[11:0]`         out
`sh_chunk[15:0]`         out
`sh_record[7:0]`         out
`ob_free[3:0]`           in    pulses from each slice
`lc_valid`               out   load command for all four slices
`lc_group[11:0]`         out
`lc_chunk[15:0]`         out
`lc_record[7:0]`         out
`lc_slot[4:0]`           out
`lc_free[3:0]`           in    pulses from each slice
`ret_valid[3:0]`         in    return events of slice i on bit i and on `ret_slot[5i+4:5i]`, `ret_beat[2i+1:2i]`
`ret_slot[19:0]`         in
`ret_beat[7:0]`          in
`ret_error[3:0]`         in
`gce_valid[3:0]`         in    group-complete events of slice i on bit i and `gce_record[8i+7:8i]`
`gce_record[31:0]`       in
`gce_error[3:0]`         in
`wr_valid`               out   NoC write command into the top's write queue (32 entries)
`wr_line[41:0]`          out
`wr_slot[4:0]`           out
`wr_beat[1:0]`           out
`wr_last`                out   the fourth write command of this slot
`wi_valid`               in    the top sent a write's inbound reads to the slices (write issued)
`wi_slot[4:0]`           in
`wi_last`                in    echo of `wr_last`: the slot is free again
`wd_valid`               in    pulse: a NoC write acknowledgement of the current generation
`cpl_valid`              out   completion into the top's completion queue (16 entries)
`cpl_data[63:0]`         out
`st_descs[4:0]`          out   descriptors held (0 to 16)
`st_records[8:0]`        out   records in flight (0 to 256)
`error[3:0]`             out   pulses: an unexpected group-complete from slice i (bit i) was discarded
======================== ===== ===============================================================================

Credits and windows kept by the sequencer, all set by the core reset:

=============================== ======= ===========================================================================
counter                         start   rule
=============================== ======= ===========================================================================
read queue tokens               8       minus one per `rd_valid`, plus one per `rd_token`
outbound slots, one per slice   128     minus four at each chunk's first read, plus one per `ob_free[i]`
load command credits, per slice 8       minus one at each pick, plus one per `lc_free[i]`
writes in flight                32      minus one at each write pick, plus one per `wd_valid`
records                         256     a record is taken at its chunk's first read and retired in order
inbound chunk slots             32      a free map; a pick takes one, `wi_last` frees it
=============================== ======= ===========================================================================

Credits are charged when the pick is made, not when its command leaves, because up to four picks can be in
the pipeline before the first command reaches the output register.

The top's descriptor credits start at 16, drop by one for each descriptor sent to the sequencer and rise by one for
each completion taken at `cpl_ready`, so the sequencer never holds more than 16 descriptors and the completion queue
never overflows.

Phase one. The sequencer issues one NoC read a cycle while it holds a read token. A chunk's first read also needs a
free record and four outbound slots in every slice; it takes the record, writes the chunk's record (destination
line, chunk address and descriptor) into the record memory, and sends the store header. Chunks and descriptors
follow each other with no gap.

Phase two. A group-complete event sets the port's bit in the record's 4-bit mask. The record is ready when the mask
is full. In each cycle the pick chooses the oldest ready record (first from the head of the ring) if a free inbound
slot and a load command credit in every slice are held, reads its record, and sends the load command. Each load
return event sets the slice's bit in the 4-bit mask of its {slot, beat}. A full mask makes that beat writable, and
one writable beat a cycle is sent as a write command while a write is allowed in flight. `wd_valid` comes back in
write-command order, and the fourth acknowledgement of a record marks it written. The head record retires once
written; the descriptor completes when its last record retires.

The group-complete path from a slice's link port to the first load request of that chunk leaving a slice is at
most 16 cycles without contention, and is built as 13 register stages: slice port register, slice event register,
top channel register, sequencer input, mask update, pick, record read, command register, sequencer output, top
channel register, slice input, tag allocation and header, slice port register.

Top to partitions
-----------------

- The NoC read queue (8 entries) sends one request a cycle while a NoC read credit is held, and returns `rd_token`
  for each. Read returns are split into the four 128-bit lane registers, one under each slice, and sent as `ob_*`.
- The NoC write queue (32 entries) takes the oldest write command while a NoC write credit is held, sends `ir_*` to
  all four slices in the same cycle with `wi_*` to the sequencer, and 3 cycles later merges the four `ird_data`
  lanes with the queued address into `noc_wr_*`.
- The store header and load command are copied to all four slices through one channel register each way. Slice
  events reach the sequencer through one channel register.
- `wd_valid` is `noc_wr_done` less the acknowledgements owed from before a core reset.
- The top's own data clock (queues, lanes, channel registers) is gated off while no descriptor credit is out. This
  relies on the sequencer sending nothing (`rd_*`, `sh_*`, `lc_*`, `wr_*`, `cpl_*`) and the slices sending no
  `ob_free`, `lc_free` or `ret_*` while no descriptor is held. Group-complete events and the `stale` and `error`
  pulses pass on the free-running clock, because they can arrive after a core reset with nothing held.
- The descriptor intake needs no skid buffer. `desc_ready` counts the descriptor that may arrive in the current
  cycle against the credits, so it comes from registers and no transfer ever waits.
