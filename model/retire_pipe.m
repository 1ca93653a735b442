-- Resolve, fetch and retire pipelines, cycle level

const
  RUN_COUNT : 2;
  PACKET_COUNT : 2;
  EPOCH_COUNT : 4;
  COUNT_MAX : 4;

  -- wait after an epoch advance before the queue head may be freed
  DRAIN_CYCLES : 16;

  -- registers from the version manager to the slice bus stage that drops
  -- ready, and the one that writes the macro or the epoch register
  BUS_DEPTH : 4;

  -- slice register and top register on each count event path
  EVENT_DEPTH : 2;

  -- resolve stage that samples the epoch and sends the increment
  TAG_STAGE : 0;

  -- send the decrement when the fetch is accepted instead of after the read
  DECREMENT_AT_INPUT : false;

  -- the sweep's descriptor write goes on the bus ahead of the epoch command
  SWEEP_BEFORE_ADVANCE : true;

type
  run_t : 0..RUN_COUNT-1;
  packet_t : 0..PACKET_COUNT-1;
  epoch_t : 0..EPOCH_COUNT-1;
  count_t : 0..COUNT_MAX;
  version_t : 0..1;
  drain_t : 0..DRAIN_CYCLES;
  bus_index_t : 0..BUS_DEPTH-1;
  event_index_t : 0..EVENT_DEPTH-1;

  -- RESOLVE0 is the input register at edge n, FETCH0 likewise
  phase_t : enum { IDLE, RESOLVE0, RESOLVE1, RESOLVE2, RESOLVE3, HELD,
                   FETCH0, FETCH1, FETCH2, FETCH3, FETCH4 };

  packet_rec : record
    phase : phase_t;
    epoch : epoch_t;
    run : run_t;
    version : version_t;
    drop : boolean;
  end;

  bus_kind_t : enum { BUS_NONE, BUS_SLAB, BUS_DESC, BUS_EPOCH };

  bus_rec : record
    kind : bus_kind_t;
    run : run_t;
    version : version_t;
    epoch : epoch_t;
  end;

  event_rec : record
    valid : boolean;
    epoch : epoch_t;
  end;

  vm_phase_t : enum { VM_IDLE, VM_SECOND, VM_THIRD };

var
  -- slice
  packet : array [packet_t] of packet_rec;
  slice_epoch : epoch_t;
  desc_run : run_t;
  desc_version : version_t;
  slab : array [run_t] of version_t;
  slab_valid : array [run_t] of boolean;
  bus : array [bus_index_t] of bus_rec;
  inc_pipe : array [event_index_t] of event_rec;
  dec_pipe : array [event_index_t] of event_rec;

  -- top
  vm_phase : vm_phase_t;
  current_epoch : epoch_t;
  count : array [epoch_t] of count_t;
  free_run : array [run_t] of boolean;
  master_run : run_t;
  new_run : run_t;
  queue_valid : boolean;
  queue_run : run_t;
  queue_tag : epoch_t;
  drain : drain_t;

  -- ghost
  version : array [run_t] of version_t;

-- Common functions

function next_epoch(e : epoch_t) : epoch_t;
begin
  return (e + 1) % EPOCH_COUNT;
end;

-- Age 0 is the current epoch, 3 the oldest
function age(e : epoch_t) : epoch_t;
begin
  return (current_epoch + EPOCH_COUNT - e) % EPOCH_COUNT;
end;

function head_may_free() : boolean;
var e : epoch_t;
begin
  if !queue_valid | drain != 0 then
    return false;
  end;
  e := next_epoch(current_epoch);
  while true do
    if count[e] != 0 then
      return false;
    end;
    if e = queue_tag then
      return true;
    end;
    e := next_epoch(e);
  end;
end;

function bus_stall(kind : bus_kind_t) : boolean;
begin
  return bus[BUS_DEPTH - 2].kind = kind;
end;

function slot_free() : boolean;
begin
  return exists p : packet_t do packet[p].phase = IDLE end;
end;

function first_free_slot() : packet_t;
begin
  for p : packet_t do
    if packet[p].phase = IDLE then
      return p;
    end;
  end;
  error "no free slot";
end;

function holds_run(p : packet_t) : boolean;
begin
  switch packet[p].phase
    case RESOLVE1, RESOLVE2, RESOLVE3, HELD:
      return true;
    case FETCH0:
      return !packet[p].drop;
    else
      return false;
  end;
end;

procedure clear_packet(p : packet_t);
begin
  undefine packet[p];
  packet[p].phase := IDLE;
end;

procedure clear_bus(i : bus_index_t);
begin
  undefine bus[i];
  bus[i].kind := BUS_NONE;
end;

procedure count_event(e : epoch_t; up : boolean);
begin
  if up then
    assert count[e] < COUNT_MAX "count range";
    count[e] := count[e] + 1;
  else
    assert count[e] > 0 "count below zero";
    count[e] := count[e] - 1;
  end;
end;

-- Start state: the ID is bound to run 0 in epoch 0

startstate "bound"
  for p : packet_t do
    clear_packet(p);
  end;
  slice_epoch := 0;
  desc_run := 0;
  desc_version := 0;
  for r : run_t do
    slab[r] := 0;
    slab_valid[r] := (r = 0);
    free_run[r] := (r != 0);
    version[r] := 0;
  end;
  for i : bus_index_t do
    clear_bus(i);
  end;
  for i : event_index_t do
    undefine inc_pipe[i];
    inc_pipe[i].valid := false;
    undefine dec_pipe[i];
    dec_pipe[i].valid := false;
  end;
  vm_phase := VM_IDLE;
  current_epoch := 0;
  for e : epoch_t do
    count[e] := 0;
  end;
  master_run := 0;
  undefine new_run;
  queue_valid := false;
  undefine queue_run;
  undefine queue_tag;
  drain := 0;
end;

function may_advance() : boolean;
begin
  return count[next_epoch(current_epoch)] = 0
       & !(queue_valid & queue_tag = next_epoch(current_epoch));
end;

procedure issue_sweep();
begin
  bus[0].kind := BUS_DESC;
  bus[0].run := new_run;
  bus[0].version := version[new_run];
end;

-- Queue the old run tagged with the epoch being left
procedure issue_advance();
begin
  -- two runs leave room for one queued run only
  assert !queue_valid "queue overflow";
  queue_valid := true;
  queue_run := master_run;
  queue_tag := current_epoch;
  master_run := new_run;
  current_epoch := next_epoch(current_epoch);
  bus[0].kind := BUS_EPOCH;
  bus[0].epoch := current_epoch;
  drain := DRAIN_CYCLES;
end;

-- Sample the epoch register as it was before the edge and send the increment
procedure tag_into(var packet_epoch : epoch_t; var event : event_rec; e : epoch_t);
begin
  packet_epoch := e;
  event.valid := true;
  event.epoch := e;
end;

-- One clock edge. The inputs are the resolve request, the fetch or drop of
-- one held handle, and whether the version manager takes its next step, so
-- that bus commands can be any number of cycles apart.

ruleset resolve_request : boolean;
        fetch_choice : 0..PACKET_COUNT;
        drop : boolean;
        vm_step : boolean do
rule "clock"
  (fetch_choice = 0 | packet[fetch_choice - 1].phase = HELD)
  & (fetch_choice != 0 | !drop)
==>
var
  resolve_ready : boolean;
  fetch_ready : boolean;
  applied : bus_rec;
  old_epoch : epoch_t;
  inc_in : event_rec;
  inc_out : event_rec;
  dec_out : event_rec;
  dec_in : event_rec;
  head_free : boolean;
  chosen : run_t;
  p_new : packet_t;
begin
  -- Sample ready and the top's decisions on the values before the edge
  resolve_ready := !bus_stall(BUS_DESC);
  fetch_ready := !bus_stall(BUS_SLAB);
  applied := bus[BUS_DEPTH - 1];
  old_epoch := slice_epoch;
  inc_out := inc_pipe[EVENT_DEPTH - 1];
  dec_out := dec_pipe[EVENT_DEPTH - 1];
  head_free := head_may_free();
  undefine dec_in;
  dec_in.valid := false;
  undefine inc_in;
  inc_in.valid := false;

  -- Advance packets in flight
  for p : packet_t do
    switch packet[p].phase
      case RESOLVE0:
        -- descriptor macro samples its address
        if TAG_STAGE = 1 then
          tag_into(packet[p].epoch, inc_in, old_epoch);
        end;
        packet[p].run := desc_run;
        packet[p].version := desc_version;
        packet[p].phase := RESOLVE1;
      case RESOLVE1:
        if TAG_STAGE = 2 then
          tag_into(packet[p].epoch, inc_in, old_epoch);
        end;
        packet[p].phase := RESOLVE2;
      case RESOLVE2:
        if TAG_STAGE = 3 then
          tag_into(packet[p].epoch, inc_in, old_epoch);
        end;
        packet[p].phase := RESOLVE3;
      case RESOLVE3:
        if queue_valid & queue_run = packet[p].run then
          assert age(packet[p].epoch) >= age(queue_tag)
            "old descriptor carries the old epoch";
        end;
        packet[p].phase := HELD;
      case FETCH0:
        if !packet[p].drop then
          -- banks sample their rows
          assert slab_valid[packet[p].run] & slab[packet[p].run] = packet[p].version
            "fetch reads a rewritten slab";
        end;
        packet[p].phase := FETCH1;
      case FETCH1:
        if !DECREMENT_AT_INPUT then
          dec_in.valid := true;
          dec_in.epoch := packet[p].epoch;
        end;
        if packet[p].drop then
          clear_packet(p);
        else
          packet[p].phase := FETCH2;
        end;
      case FETCH2:
        packet[p].phase := FETCH3;
      case FETCH3:
        packet[p].phase := FETCH4;
      case FETCH4:
        clear_packet(p);
    end;
  end;

  -- Accept a fetch or drop
  if fetch_choice != 0 & fetch_ready then
    packet[fetch_choice - 1].phase := FETCH0;
    packet[fetch_choice - 1].drop := drop;
    if DECREMENT_AT_INPUT then
      dec_in.valid := true;
      dec_in.epoch := packet[fetch_choice - 1].epoch;
    end;
  end;

  -- Accept a resolve and send its increment
  for i : event_index_t do
    if i > 0 then
      inc_pipe[EVENT_DEPTH - i] := inc_pipe[EVENT_DEPTH - i - 1];
      dec_pipe[EVENT_DEPTH - i] := dec_pipe[EVENT_DEPTH - i - 1];
    end;
  end;
  inc_pipe[0] := inc_in;
  dec_pipe[0] := dec_in;
  if resolve_request & resolve_ready & slot_free() then
    p_new := first_free_slot();
    packet[p_new].phase := RESOLVE0;
    packet[p_new].drop := false;
    if TAG_STAGE = 0 then
      tag_into(packet[p_new].epoch, inc_in, old_epoch);
    end;
    inc_pipe[0] := inc_in;
  end;

  -- Apply the bus command at the last slice stage
  switch applied.kind
    case BUS_SLAB:
      slab[applied.run] := applied.version;
      slab_valid[applied.run] := true;
    case BUS_DESC:
      desc_run := applied.run;
      desc_version := applied.version;
    case BUS_EPOCH:
      slice_epoch := applied.epoch;
  end;
  for i : bus_index_t do
    if i > 0 then
      bus[BUS_DEPTH - i] := bus[BUS_DEPTH - i - 1];
    end;
  end;
  clear_bus(0);

  -- Count the events that reach the top
  if inc_out.valid then
    count_event(inc_out.epoch, true);
  end;
  if dec_out.valid then
    count_event(dec_out.epoch, false);
  end;

  -- Free the queue head
  if drain != 0 then
    drain := drain - 1;
  end;
  if head_free then
    free_run[queue_run] := true;
    slab_valid[queue_run] := false;
    queue_valid := false;
    undefine queue_run;
    undefine queue_tag;
  end;

  -- Version manager, one bus command per cycle at most
  switch vm_phase
    case VM_IDLE:
      if vm_step & exists r : run_t do free_run[r] end then
        for r : run_t do
          if free_run[r] then
            chosen := r;
          end;
        end;
        free_run[chosen] := false;
        version[chosen] := 1 - version[chosen];
        new_run := chosen;
        bus[0].kind := BUS_SLAB;
        bus[0].run := chosen;
        bus[0].version := version[chosen];
        vm_phase := VM_SECOND;
      end;
    case VM_SECOND:
      if !vm_step then
      elsif SWEEP_BEFORE_ADVANCE then
        issue_sweep();
        vm_phase := VM_THIRD;
      elsif may_advance() then
        issue_advance();
        vm_phase := VM_THIRD;
      end;
    case VM_THIRD:
      if !vm_step then
      elsif !SWEEP_BEFORE_ADVANCE then
        issue_sweep();
        undefine new_run;
        vm_phase := VM_IDLE;
      elsif may_advance() then
        issue_advance();
        undefine new_run;
        vm_phase := VM_IDLE;
      end;
  end;
end;
end;

-- Properties

invariant "held run is never free"
  forall p : packet_t do
    holds_run(p) -> !free_run[packet[p].run]
  end;
