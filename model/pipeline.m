-- SIZES

const
  PORTS : 2;
  RECORDS : 3;
  SLOTS : 2;
  BEATS : 2;
  CHUNKS : 4;
  COMMANDS : 1;                 -- load command queue a slice
  WRITES : 2;                   -- writes in flight and the top's write queue

  -- Variants that the model must reject, one at a time, or 0 for none
  READY_FROM_CURRENT : 1;       -- ready bit registered from the current phase, not the next
  COMMAND_CREDIT_AT_OUTPUT : 2; -- load command credit spent on lc_valid, not at the pick
  WRITE_CREDIT_AT_OUTPUT : 3;   -- write window spent on wr_valid, not at the write pick
  FREE_AT_COMMAND : 4;          -- slot freed by the last write command, not by wi_last
  VARIANT : 0;

  ENTRIES : SLOTS * BEATS;

type
  Port : 0..PORTS-1;
  RecordIndex : 0..RECORDS-1;
  RecordCount : 0..RECORDS;
  Slot : 0..SLOTS-1;
  SlotCount : 0..SLOTS;
  Beat : 0..BEATS-1;
  BeatCount : 0..BEATS;
  Chunk : 0..CHUNKS-1;
  ChunkCount : 0..CHUNKS;
  Entry : 0..ENTRIES-1;         -- inbound {slot, beat}
  EntryCount : 0..ENTRIES;

  -- SEQUENCER
  RecordState : record
    busy : boolean;
    chunk : Chunk;              -- record memory contents
    mask : array [Port] of boolean;
    picked : boolean;
    done : BeatCount;
  end;

  CommandStage : record
    valid : boolean;
    index : RecordIndex;
    slot : Slot;
    chunk : Chunk;
  end;

  CompleteEvent : record
    valid : boolean;
    index : RecordIndex;
  end;

  ReturnEvent : record
    valid : boolean;
    slot : Slot;
    beat : Beat;
  end;

  IssueEvent : record
    valid : boolean;
    slot : Slot;
    last : boolean;
  end;

  WriteCommand : record
    valid : boolean;
    slot : Slot;
    beat : Beat;
    last : boolean;
    index : RecordIndex;
    chunk : Chunk;
  end;

  -- SLICES AND TOP
  SliceCommand : record
    slot : Slot;
    chunk : Chunk;
  end;

  QueuedWrite : record
    slot : Slot;
    beat : Beat;
    last : boolean;
    index : RecordIndex;
    chunk : Chunk;
  end;

var
  phase : 0..1;
  choice_complete : array [Port] of RecordCount;

  -- SEQUENCER INPUT REGISTERS
  complete_in : array [Port] of CompleteEvent;
  return_in : array [Port] of ReturnEvent;
  issue_in : IssueEvent;
  done_in : boolean;
  free_in : boolean;

  -- SCOREBOARD AND PICK
  records : array [RecordIndex] of RecordState;
  ready : array [RecordIndex] of boolean;
  head : RecordIndex;
  head_mask : RecordIndex;      -- head as registered for the pick
  tail : RecordIndex;
  in_flight : RecordCount;
  next_chunk : ChunkCount;
  slot_free : array [Slot] of boolean;
  command_credits : -RECORDS..COMMANDS;
  picked : CommandStage;
  record_read : CommandStage;
  command : CommandStage;
  output : CommandStage;

  -- WRITE PATH
  slot_record : array [Slot] of RecordIndex;
  slot_chunk : array [Slot] of Chunk;
  return_mask : array [Slot] of array [Beat] of array [Port] of boolean;
  slot_writes : array [Slot] of BeatCount;
  write_credits : -ENTRIES..WRITES;
  write : WriteCommand;
  done_fifo : array [0..WRITES-1] of RecordIndex;
  done_count : 0..WRITES;

  -- SLICES, TOP AND SWITCH
  complete_pending : array [RecordIndex] of array [Port] of boolean;
  slice_queue : array [0..COMMANDS-1] of SliceCommand;
  slice_count : 0..COMMANDS;
  return_pending : array [Port] of array [Entry] of Chunk;
  inbound : array [Port] of array [Entry] of Chunk;
  write_queue : array [0..WRITES-1] of QueuedWrite;
  write_queue_count : 0..WRITES;
  noc_owed : array [0..WRITES-1] of RecordIndex;
  noc_count : 0..WRITES;

  -- CHECKS
  chunk_picked : array [RecordIndex] of boolean;
  slot_owner : array [Slot] of RecordIndex;
  slot_issued : array [Slot] of BeatCount;
  acknowledged : array [RecordIndex] of BeatCount;
  retired : ChunkCount;

-- FUNCTIONS
function entry_of(s : Slot; b : Beat) : Entry;
begin
  return s * BEATS + b;
end;

function full(r : RecordIndex) : boolean;
begin
  return forall p : Port do records[r].mask[p] end;
end;

function writable(e : Entry) : boolean;
begin
  return forall p : Port do return_mask[e / BEATS][e % BEATS][p] end;
end;

-- Find-first from the registered head over the registered ready bits
function oldest_ready() : RecordCount;
var r : RecordIndex;
begin
  r := head_mask;
  for i := 1 to RECORDS do
    if ready[r] then
      return r;
    end;
    r := (r + 1) % RECORDS;
  end;
  return RECORDS;
end;

function first_free_slot() : SlotCount;
begin
  for s : Slot do
    if slot_free[s] then
      return s;
    end;
  end;
  return SLOTS;
end;

function first_writable() : EntryCount;
begin
  for e : Entry do
    if writable(e) then
      return e;
    end;
  end;
  return ENTRIES;
end;

function older(a : RecordIndex; b : RecordIndex) : boolean;
begin
  return (a + RECORDS - head) % RECORDS < (b + RECORDS - head) % RECORDS;
end;

procedure clear_stage(var stage : CommandStage);
begin
  undefine stage;
  stage.valid := false;
end;

startstate "reset"
begin
  phase := 0;
  undefine choice_complete;

  for p : Port do
    undefine complete_in[p];
    complete_in[p].valid := false;
    undefine return_in[p];
    return_in[p].valid := false;
  end;
  undefine issue_in;
  issue_in.valid := false;
  done_in := false;
  free_in := false;

  for r : RecordIndex do
    undefine records[r];
    records[r].busy := false;
    ready[r] := false;
    for p : Port do
      complete_pending[r][p] := false;
    end;
    undefine chunk_picked[r];
    undefine acknowledged[r];
  end;
  head := 0;
  head_mask := 0;
  tail := 0;
  in_flight := 0;
  next_chunk := 0;
  for s : Slot do
    slot_free[s] := true;
    undefine slot_record[s];
    undefine slot_chunk[s];
    slot_writes[s] := 0;
    for b : Beat do
      for p : Port do
        return_mask[s][b][p] := false;
      end;
    end;
    undefine slot_owner[s];
    undefine slot_issued[s];
  end;
  command_credits := COMMANDS;
  clear_stage(picked);
  clear_stage(record_read);
  clear_stage(command);
  clear_stage(output);

  write_credits := WRITES;
  undefine write;
  write.valid := false;
  undefine done_fifo;
  done_count := 0;

  undefine slice_queue;
  slice_count := 0;
  undefine return_pending;
  undefine inbound;
  undefine write_queue;
  write_queue_count := 0;
  undefine noc_owed;
  noc_count := 0;
  retired := 0;
end;

-- EVENTS FOR THE NEXT CYCLE
-- The environment chooses what it presents at the sequencer's inputs in the next cycle in two
-- steps, so that each step needs only a small ruleset. At most one group-complete event and one
-- load return event reach the sequencer in a cycle. A value at the top of its range means no event.
ruleset p : Port; r : RecordCount do
  rule "group-complete event"
    phase = 0 & (r = RECORDS ? p = 0 : complete_pending[r][p])
  ==>
  begin
    for q : Port do
      choice_complete[q] := q = p ? r : RECORDS;
    end;
    phase := 1;
  end;
end;

-- ONE CORE CYCLE
-- The parameters are the rest of the events presented in the next cycle.
ruleset
  return_port : Port; return_entry : EntryCount;
  issue : boolean; slice_free : boolean
do
  rule "clock edge"
    phase = 1
    & (return_entry = ENTRIES ? return_port = 0 : !isundefined(return_pending[return_port][return_entry]))
    & (!issue | write_queue_count > 0) & (!slice_free | slice_count > 0)
  ==>
  var
    pick_index : RecordCount;
    pick_slot : SlotCount;
    pick : boolean;
    write_entry : EntryCount;
    write_pick : boolean;
    write_slot : Slot;
    write_last : boolean;
    retire : boolean;
    allocate : boolean;
    was_full : array [RecordIndex] of boolean;
    was_picked : array [RecordIndex] of boolean;
    r : RecordIndex;
    e : Entry;
    chosen : array [Port] of RecordCount;
    returned : array [Port] of EntryCount;
    acknowledge : boolean;
    item : QueuedWrite;
    order : SliceCommand;
    command_spent : 0..1;
    write_spent : 0..1;
  begin
    -- The NoC acknowledges every write in the cycle after it is issued.
    acknowledge := noc_count > 0;
    chosen := choice_complete;
    for q : Port do
      returned[q] := q = return_port ? return_entry : ENTRIES;
    end;
    undefine choice_complete;
    phase := 0;

    -- PICK
    pick_index := oldest_ready();
    pick_slot := first_free_slot();
    pick := pick_index < RECORDS & pick_slot < SLOTS & command_credits > 0;
    cover "pick waits for an inbound slot" pick_index < RECORDS & pick_slot = SLOTS;
    cover "ready record while every load command credit is spent" pick_index < RECORDS & command_credits <= 0;
    cover "ready record waits for the inbound slot freed in this cycle"
      pick_index < RECORDS & pick_slot = SLOTS & command_credits > 0 & issue_in.valid & issue_in.last;
    if pick then
      assert !chunk_picked[pick_index] "record picked twice";
      assert isundefined(slot_owner[pick_slot]) "inbound slot reused before its last write was issued";
      for o : RecordIndex do
        if o != pick_index & records[o].busy then
          if older(o, pick_index) then
            assert !ready[o] "pick passes over an older ready record";
          end;
        end;
      end;
      cover "younger record picked ahead of an older one" pick_index != head & !records[head].picked;
      cover "pick with the head mask one retirement behind" head_mask != head;
      chunk_picked[pick_index] := true;
      slot_owner[pick_slot] := pick_index;
      slot_issued[pick_slot] := 0;
    end;

    -- WRITE PICK
    write_entry := first_writable();
    write_pick := write_entry < ENTRIES & write_credits > 0;
    cover "write waits for the write window" write_entry < ENTRIES & write_credits <= 0;
    if write_pick then
      write_slot := write_entry / BEATS;
      write_last := slot_writes[write_slot] + 1 = BEATS;
      cover "slot written back in other than beat order"
        slot_writes[write_slot] = 0 & write_entry % BEATS != 0;
    end;

    -- RETIREMENT AND ALLOCATION
    retire := in_flight > 0 & records[head].done = BEATS;
    if retire then
      assert acknowledged[head] = BEATS "record retired before its writes were acknowledged";
      assert records[head].chunk = retired "records retired out of order";
    end;
    allocate := next_chunk < CHUNKS & !records[tail].busy;
    cover "record taken again in the cycle after it retired"
      allocate & tail = head_mask & head_mask != head;
    cover "record ring full" in_flight = RECORDS;

    -- MASK UPDATE
    for q : RecordIndex do
      was_full[q] := records[q].busy & full(q);
      was_picked[q] := records[q].busy & records[q].picked;
    end;
    for p : Port do
      if complete_in[p].valid then
        r := complete_in[p].index;
        assert records[r].busy & !records[r].mask[p] "group-complete event for no waiting record";
        records[r].mask[p] := true;
      end;
    end;
    if pick then
      records[pick_index].picked := true;
    end;

    -- READY BITS
    for q : RecordIndex do
      if VARIANT = READY_FROM_CURRENT then
        ready[q] := was_full[q] & !was_picked[q];
      else
        ready[q] := records[q].busy & full(q) & !records[q].picked;
      end;
    end;

    -- COMMAND PIPELINE
    if output.valid then
      if slice_free then
        order := slice_queue[0];
        for i := 0 to COMMANDS - 1 do
          if i + 1 < slice_count then
            slice_queue[i] := slice_queue[i + 1];
          end;
        end;
        slice_count := slice_count - 1;
        undefine slice_queue[slice_count];
      end;
      if slice_count = COMMANDS then
        error "load command queue of a slice overflows";
      end;
      slice_queue[slice_count].slot := output.slot;
      slice_queue[slice_count].chunk := output.chunk;
      slice_count := slice_count + 1;
    elsif slice_free then
      order := slice_queue[0];
      for i := 0 to COMMANDS - 1 do
        if i + 1 < slice_count then
          slice_queue[i] := slice_queue[i + 1];
        end;
      end;
      slice_count := slice_count - 1;
      undefine slice_queue[slice_count];
    end;

    output := command;
    command := record_read;
    if record_read.valid then
      slot_record[record_read.slot] := record_read.index;
      slot_chunk[record_read.slot] := record_read.chunk;
    end;
    record_read := picked;
    if picked.valid then
      record_read.chunk := records[picked.index].chunk;
    end;
    if pick then
      picked.valid := true;
      picked.index := pick_index;
      picked.slot := pick_slot;
    else
      clear_stage(picked);
    end;

    -- Load command credits
    if VARIANT = COMMAND_CREDIT_AT_OUTPUT then
      command_spent := output.valid ? 1 : 0;
    else
      command_spent := pick ? 1 : 0;
    end;
    command_credits := command_credits - command_spent + (free_in ? 1 : 0);
    free_in := slice_free;

    -- SLOT FREE MAP
    if pick then
      slot_free[pick_slot] := false;
    end;
    if VARIANT = FREE_AT_COMMAND then
      if write_pick & write_last then
        slot_free[write_slot] := true;
      end;
    elsif issue_in.valid & issue_in.last then
      slot_free[issue_in.slot] := true;
    end;

    -- RETURN MASKS AND WRITE COMMAND
    if write.valid then
      if write_queue_count = WRITES & !issue then
        error "write queue of the top overflows";
      end;
      if done_count = WRITES & !done_in then
        error "write-done FIFO overflows";
      end;
    end;
    if write_pick then
      for p : Port do
        return_mask[write_slot][write_entry % BEATS][p] := false;
      end;
    end;
    for p : Port do
      if return_in[p].valid then
        assert !return_mask[return_in[p].slot][return_in[p].beat][p] "return event for a beat that already has one";
        return_mask[return_in[p].slot][return_in[p].beat][p] := true;
      end;
    end;

    -- Write-done FIFO
    if done_in then
      r := done_fifo[0];
      for i := 0 to WRITES - 1 do
        if i + 1 < done_count then
          done_fifo[i] := done_fifo[i + 1];
        end;
      end;
      done_count := done_count - 1;
      undefine done_fifo[done_count];
      records[r].done := records[r].done + 1;
    end;
    if write.valid then
      done_fifo[done_count] := write.index;
      done_count := done_count + 1;
    end;

    -- Write window
    if VARIANT = WRITE_CREDIT_AT_OUTPUT then
      write_spent := write.valid ? 1 : 0;
    else
      write_spent := write_pick ? 1 : 0;
    end;
    write_credits := write_credits - write_spent + (done_in ? 1 : 0);
    done_in := acknowledge;

    -- Top's write queue
    if issue then
      item := write_queue[0];
      for i := 0 to WRITES - 1 do
        if i + 1 < write_queue_count then
          write_queue[i] := write_queue[i + 1];
        end;
      end;
      write_queue_count := write_queue_count - 1;
      undefine write_queue[write_queue_count];
    end;
    if write.valid then
      write_queue[write_queue_count].slot := write.slot;
      write_queue[write_queue_count].beat := write.beat;
      write_queue[write_queue_count].last := write.last;
      write_queue[write_queue_count].index := write.index;
      write_queue[write_queue_count].chunk := write.chunk;
      write_queue_count := write_queue_count + 1;
    end;

    if write_pick then
      write.valid := true;
      write.slot := write_slot;
      write.beat := write_entry % BEATS;
      write.last := write_last;
      write.index := slot_record[write_slot];
      write.chunk := slot_chunk[write_slot];
      if write_last then
        slot_writes[write_slot] := 0;
      else
        slot_writes[write_slot] := slot_writes[write_slot] + 1;
      end;
    else
      undefine write;
      write.valid := false;
    end;

    -- Inbound reads of an issued write
    if issue then
      e := entry_of(item.slot, item.beat);
      for p : Port do
        if inbound[p][e] != item.chunk then
          error "write takes inbound data of another chunk";
        end;
        undefine inbound[p][e];
      end;
      slot_issued[item.slot] := slot_issued[item.slot] + 1;
      if slot_issued[item.slot] = BEATS then
        undefine slot_owner[item.slot];
        undefine slot_issued[item.slot];
      end;
      noc_owed[noc_count] := item.index;
      noc_count := noc_count + 1;
      issue_in.valid := true;
      issue_in.slot := item.slot;
      issue_in.last := item.last;
    else
      undefine issue_in;
      issue_in.valid := false;
    end;

    -- NoC acknowledgement
    if acknowledge then
      r := noc_owed[0];
      for i := 0 to WRITES - 1 do
        if i + 1 < noc_count then
          noc_owed[i] := noc_owed[i + 1];
        end;
      end;
      noc_count := noc_count - 1;
      undefine noc_owed[noc_count];
      acknowledged[r] := acknowledged[r] + 1;
    end;

    -- RETIREMENT
    head_mask := head;
    if retire then
      undefine records[head];
      records[head].busy := false;
      ready[head] := false;
      undefine chunk_picked[head];
      undefine acknowledged[head];
      head := (head + 1) % RECORDS;
      in_flight := in_flight - 1;
      retired := retired + 1;
    end;

    -- ALLOCATION
    if allocate then
      records[tail].busy := true;
      records[tail].chunk := next_chunk;
      for p : Port do
        records[tail].mask[p] := false;
        complete_pending[tail][p] := true;
      end;
      records[tail].picked := false;
      records[tail].done := 0;
      ready[tail] := false;
      chunk_picked[tail] := false;
      acknowledged[tail] := 0;
      tail := (tail + 1) % RECORDS;
      in_flight := in_flight + 1;
      next_chunk := next_chunk + 1;
    end;

    -- SLICE EVENTS FOR THE NEXT CYCLE
    if slice_free then
      for p : Port do
        for b : Beat do
          return_pending[p][entry_of(order.slot, b)] := order.chunk;
        end;
      end;
    end;
    for p : Port do
      if returned[p] < ENTRIES then
        e := returned[p];
        if !isundefined(inbound[p][e]) then
          error "load return overwrites inbound data that no write has read";
        end;
        inbound[p][e] := return_pending[p][e];
        undefine return_pending[p][e];
        return_in[p].valid := true;
        return_in[p].slot := e / BEATS;
        return_in[p].beat := e % BEATS;
      else
        undefine return_in[p];
        return_in[p].valid := false;
      end;
      if chosen[p] < RECORDS then
        complete_pending[chosen[p]][p] := false;
        complete_in[p].valid := true;
        complete_in[p].index := chosen[p];
      else
        undefine complete_in[p];
        complete_in[p].valid := false;
      end;
    end;
  end;
end;

-- PROGRESS
-- A state in which no event is owed by the environment and nothing in the pipeline can move,
-- before every chunk has retired, is a deadlock.
function moving() : boolean;
begin
  return exists r : RecordIndex do exists p : Port do complete_pending[r][p] end end
    | exists p : Port do exists e : Entry do !isundefined(return_pending[p][e]) end end
    | slice_count > 0 | write_queue_count > 0 | noc_count > 0
    | exists p : Port do complete_in[p].valid | return_in[p].valid end
    | issue_in.valid | done_in | free_in
    | picked.valid | record_read.valid | command.valid | output.valid | write.valid
    | (oldest_ready() < RECORDS & first_free_slot() < SLOTS & command_credits > 0)
    | (first_writable() < ENTRIES & write_credits > 0)
    | (in_flight > 0 & records[head].done = BEATS)
    | (next_chunk < CHUNKS & !records[tail].busy);
end;

invariant "deadlock before every chunk retires"
  retired = CHUNKS | moving();

-- RECORD OWNERSHIP
invariant "record ring holds the chunks in flight in order"
  retired + in_flight = next_chunk
  & forall r : RecordIndex do
      records[r].busy = ((r + RECORDS - head) % RECORDS < in_flight)
      & (records[r].busy -> records[r].chunk = retired + (r + RECORDS - head) % RECORDS)
    end;
