-- Epoch, count and retire protocol, message level

const
  RUN_COUNT : 3;
  PACKET_COUNT : 2;
  SLICE_COUNT : 2;
  EPOCH_COUNT : 4;
  COUNT_MAX : 1;
  QUEUE_DEPTH : 3;

  -- free rule for the queue head
  --   0: the tag epoch and every older one are zero
  --   1: every epoch other than the current one is zero
  --   2: the tag epoch alone is zero
  FREE_RULE : 0;

  -- configurations checked one at a time
  RESET_ALLOWED : false;
  MBIST_ALLOWED : false;

  -- a commit that replaces nothing still advances the epoch and queues nothing
  ADVANCE_WITHOUT_REPLACE : false;

  -- steady traffic: a packet lives across two epoch advances, and software
  -- issues a command only while the current epoch has a packet in flight
  STEADY : false;

  -- hold the resolve enable until the decrements of pre-reset handles are in
  ENABLE_WAITS_FOR_EVENTS : true;

  -- refuse the memory test while an increment is still on its way
  MBIST_WAITS_FOR_EVENTS : true;

  -- a saturated count stays frozen and is never idle
  SATURATED_NEVER_IDLE : true;

type
  run_t : scalarset(RUN_COUNT);
  packet_t : scalarset(PACKET_COUNT);
  slice_t : scalarset(SLICE_COUNT);
  epoch_t : 0..EPOCH_COUNT-1;
  count_t : 0..COUNT_MAX;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_length_t : 0..QUEUE_DEPTH;

  -- slab contents, GARBAGE after the memory test
  content_t : 0..2;
  version_t : 0..1;

  packet_state_t : enum { FREE_SLOT, HELD, RETIRED };

  packet_rec : record
    state : packet_state_t;
    hit : boolean;
    run : run_t;
    version : version_t;
    epoch : epoch_t;
    inc_pending : boolean;
    old : boolean;
  end;

  descriptor_rec : record
    valid : boolean;
    run : run_t;
    version : version_t;
  end;

  queue_rec : record
    run : run_t;
    tag : epoch_t;
  end;

  bus_kind_t : enum { BUS_SLAB, BUS_DESC, BUS_EPOCH };

  bus_rec : record
    valid : boolean;
    kind : bus_kind_t;
    run : run_t;
    desc : descriptor_rec;
    epoch : epoch_t;
    applied : array [slice_t] of boolean;
  end;

  command_t : enum { CMD_IDLE, CMD_SLAB, CMD_SWEEP, CMD_ADVANCE, CMD_FINISH };

const
  GARBAGE : 2;

var
  -- version manager
  current_epoch : epoch_t;
  count : array [epoch_t] of count_t;
  saturated : array [epoch_t] of boolean;
  count_error : boolean;
  counting : boolean;
  free_run : array [run_t] of boolean;
  queue : array [queue_index_t] of queue_rec;
  queue_length : queue_length_t;
  master : descriptor_rec;
  drain_pending : boolean;

  -- command in progress
  command : command_t;
  command_replace : boolean;
  command_release : boolean;
  new_run : run_t;
  old_run : run_t;

  -- software control
  drained : boolean;
  resolve_enable : boolean;
  mbist_running : boolean;

  -- slices and bus
  bus : bus_rec;
  slice_epoch : array [slice_t] of epoch_t;
  slice_desc : array [slice_t] of descriptor_rec;
  slab : array [run_t] of content_t;

  -- packets and ghost state
  packet : array [packet_t] of packet_rec;
  version : array [run_t] of version_t;
  resets_left : 0..1;

-- Common functions

function next_epoch(e : epoch_t) : epoch_t;
begin
  return (e + 1) % EPOCH_COUNT;
end;

function epoch_idle(e : epoch_t) : boolean;
begin
  return count[e] = 0 & (!saturated[e] | !SATURATED_NEVER_IDLE);
end;

function head_may_free() : boolean;
var e : epoch_t;
begin
  if queue_length = 0 | drain_pending then
    return false;
  end;
  if FREE_RULE = 1 then
    for x : epoch_t do
      if x != current_epoch & !epoch_idle(x) then
        return false;
      end;
    end;
    return true;
  elsif FREE_RULE = 2 then
    return epoch_idle(queue[0].tag);
  else
    -- walk forward from the oldest epoch up to the tag
    e := next_epoch(current_epoch);
    while true do
      if !epoch_idle(e) then
        return false;
      end;
      if e = queue[0].tag then
        return true;
      end;
      e := next_epoch(e);
    end;
  end;
end;

function tag_queued(e : epoch_t) : boolean;
begin
  for i : queue_index_t do
    if i < queue_length & queue[i].tag = e then
      return true;
    end;
  end;
  return false;
end;

function run_queued(r : run_t) : boolean;
begin
  for i : queue_index_t do
    if i < queue_length & queue[i].run = r then
      return true;
    end;
  end;
  return false;
end;

function current_has_packet() : boolean;
begin
  return exists p : packet_t do
    packet[p].state = HELD & !packet[p].old & packet[p].epoch = current_epoch
  end;
end;

function may_retire(p : packet_t) : boolean;
begin
  if !STEADY | packet[p].old then
    return true;
  end;
  return packet[p].epoch != current_epoch
       & next_epoch(packet[p].epoch) != current_epoch;
end;

function may_command() : boolean;
begin
  return command = CMD_IDLE & !mbist_running & (!STEADY | current_has_packet());
end;

-- A slice that has not yet taken a slab write still holds the old contents
function slab_write_pending(s : slice_t; r : run_t) : boolean;
begin
  return bus.valid & bus.kind = BUS_SLAB & bus.run = r & !bus.applied[s];
end;

procedure clear_bus();
begin
  undefine bus;
  bus.valid := false;
end;

procedure send_bus(kind : bus_kind_t);
begin
  bus.valid := true;
  bus.kind := kind;
  for s : slice_t do
    bus.applied[s] := false;
  end;
end;

procedure clear_command();
begin
  command := CMD_IDLE;
  command_replace := false;
  command_release := false;
  undefine new_run;
  undefine old_run;
end;

-- Initialize what a core reset or the memory test initializes
procedure initialize();
begin
  current_epoch := 0;
  for e : epoch_t do
    count[e] := 0;
    saturated[e] := false;
  end;
  count_error := false;
  counting := false;
  for r : run_t do
    free_run[r] := true;
  end;
  undefine queue;
  queue_length := 0;
  undefine master;
  master.valid := false;
  drain_pending := false;
  clear_command();
  resolve_enable := false;
  clear_bus();
  for s : slice_t do
    slice_epoch[s] := 0;
    undefine slice_desc[s];
    slice_desc[s].valid := false;
  end;
end;

procedure free_packet(p : packet_t);
begin
  undefine packet[p];
  packet[p].state := FREE_SLOT;
end;

-- Start state

-- A reset configuration gets one reset, so that progress after it is checked
-- on paths where a second reset cannot rescue it. Paths without a reset are
-- the base configuration.
startstate "power_up"
  initialize();
  drained := true;
  mbist_running := false;
  for r : run_t do
    slab[r] := GARBAGE;
  end;
  for p : packet_t do
    free_packet(p);
  end;
  for r : run_t do
    version[r] := 0;
  end;
  if RESET_ALLOWED then
    resets_left := 1;
  else
    resets_left := 0;
  end;
end;

-- Resolve and retire

ruleset s : slice_t; p : packet_t do
  rule "resolve"
    resolve_enable & !mbist_running & packet[p].state = FREE_SLOT
  ==>
  begin
    packet[p].state := HELD;
    packet[p].epoch := slice_epoch[s];
    packet[p].inc_pending := true;
    packet[p].old := false;
    packet[p].hit := slice_desc[s].valid;
    if slice_desc[s].valid then
      packet[p].run := slice_desc[s].run;
      packet[p].version := slice_desc[s].version;
    end;
  end;

  rule "fetch"
    !mbist_running & packet[p].state = HELD & packet[p].hit & may_retire(p)
  ==>
  begin
    assert !slab_write_pending(s, packet[p].run) & slab[packet[p].run] = packet[p].version
      "fetch reads another template";
    packet[p].state := RETIRED;
    undefine packet[p].hit;
    undefine packet[p].run;
    undefine packet[p].version;
  end;
end;

ruleset p : packet_t do
  rule "drop"
    !mbist_running & packet[p].state = HELD & may_retire(p)
  ==>
  begin
    packet[p].state := RETIRED;
    undefine packet[p].hit;
    undefine packet[p].run;
    undefine packet[p].version;
  end;

  -- Count events at the top
  rule "increment_arrives"
    packet[p].state != FREE_SLOT & packet[p].inc_pending
  ==>
  var e : epoch_t;
  begin
    e := packet[p].epoch;
    packet[p].inc_pending := false;
    if saturated[e] then
      count_error := true;
    elsif count[e] = COUNT_MAX then
      saturated[e] := true;
      count_error := true;
    else
      count[e] := count[e] + 1;
    end;
  end;

  -- An increment always reaches the top first because the event pipelines
  -- have equal depth and a handle returns four cycles after its resolve.
  rule "decrement_arrives"
    packet[p].state = RETIRED & !packet[p].inc_pending
  ==>
  var e : epoch_t;
  begin
    e := packet[p].epoch;
    if counting & (!saturated[e] | !SATURATED_NEVER_IDLE) then
      assert count[e] > 0 | saturated[e] "count below zero";
      if count[e] > 0 then
        count[e] := count[e] - 1;
      end;
    end;
    free_packet(p);
  end;
end;

-- Broadcast bus

ruleset s : slice_t do
  rule "bus_applied"
    bus.valid & !bus.applied[s]
  ==>
  begin
    switch bus.kind
      case BUS_SLAB:
      case BUS_DESC:
        slice_desc[s] := bus.desc;
      case BUS_EPOCH:
        slice_epoch[s] := bus.epoch;
    end;
    bus.applied[s] := true;
    if forall x : slice_t do bus.applied[x] end then
      clear_bus();
    end;
  end;
end;

-- Commands

-- A run that software may name as the old version
function may_retire_run(r : run_t) : boolean;
begin
  return !free_run[r] & !run_queued(r);
end;

ruleset r : run_t do
  rule "commit"
    may_command() & drained & free_run[r]
  ==>
  begin
    free_run[r] := false;
    version[r] := 1 - version[r];
    new_run := r;
    command_replace := false;
    command_release := false;
    command := CMD_SLAB;
  end;
end;

ruleset r : run_t; old : run_t do
  rule "commit_replace"
    may_command() & drained & free_run[r] & may_retire_run(old)
  ==>
  begin
    free_run[r] := false;
    version[r] := 1 - version[r];
    new_run := r;
    old_run := old;
    command_replace := true;
    command_release := false;
    command := CMD_SLAB;
  end;
end;

ruleset old : run_t do
  rule "release"
    may_command() & drained & may_retire_run(old)
  ==>
  begin
    old_run := old;
    command_replace := true;
    command_release := true;
    command := CMD_SWEEP;
  end;
end;

-- Software binds the ID to a committed run that nothing retires
ruleset r : run_t do
  rule "bind"
    may_command() & !free_run[r] & !run_queued(r) & !(master.valid & master.run = r)
  ==>
  begin
    master.valid := true;
    master.run := r;
    master.version := version[r];
    bus.desc := master;
    send_bus(BUS_DESC);
    command := CMD_FINISH;
  end;
end;

rule "slab_write"
  command = CMD_SLAB & !bus.valid
==>
begin
  bus.run := new_run;
  slab[new_run] := version[new_run];
  send_bus(BUS_SLAB);
  if command_replace then
    command := CMD_SWEEP;
  elsif ADVANCE_WITHOUT_REPLACE then
    command := CMD_ADVANCE;
  else
    command := CMD_FINISH;
  end;
end;

-- Repoint the ID if it uses the old run, otherwise write nothing
rule "sweep"
  command = CMD_SWEEP & !bus.valid
==>
begin
  if master.valid & master.run = old_run then
    if command_release then
      undefine master;
      master.valid := false;
    else
      master.valid := true;
      master.run := new_run;
      master.version := version[new_run];
    end;
    bus.desc := master;
    send_bus(BUS_DESC);
  end;
  command := CMD_ADVANCE;
end;

rule "epoch_advance"
  command = CMD_ADVANCE & !bus.valid & !drain_pending
  & epoch_idle(next_epoch(current_epoch)) & !tag_queued(next_epoch(current_epoch))
==>
begin
  if command_replace then
    queue[queue_length].run := old_run;
    queue[queue_length].tag := current_epoch;
    queue_length := queue_length + 1;
  end;
  current_epoch := next_epoch(current_epoch);
  bus.epoch := current_epoch;
  send_bus(BUS_EPOCH);
  drain_pending := true;
  command := CMD_FINISH;
end;

rule "command_done"
  command = CMD_FINISH & !bus.valid
==>
begin
  clear_command();
end;

-- The drain timer runs out once every slice has taken the epoch and every
-- increment tagged before that has arrived.
rule "events_drained"
  drain_pending
  & (forall s : slice_t do slice_epoch[s] = current_epoch end)
  & !(exists p : packet_t do
        packet[p].state != FREE_SLOT & packet[p].inc_pending
        & packet[p].epoch != current_epoch
      end)
==>
begin
  drain_pending := false;
end;

rule "free_head"
  head_may_free()
==>
begin
  free_run[queue[0].run] := true;
  for i : queue_index_t do
    if i + 1 < queue_length then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_length := queue_length - 1;
  undefine queue[queue_length];
end;

-- Software control

rule "set_drained"
  !drained
  & !(exists p : packet_t do packet[p].state = HELD & packet[p].old end)
==>
begin
  drained := true;
end;

rule "enable_resolve"
  drained & !resolve_enable & !mbist_running
  & (!ENABLE_WAITS_FOR_EVENTS
     | !(exists p : packet_t do packet[p].state = RETIRED & packet[p].old end))
==>
begin
  resolve_enable := true;
  counting := true;
end;

rule "disable_resolve"
  resolve_enable
==>
begin
  resolve_enable := false;
end;

-- Core reset

rule "core_reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  initialize();
  drained := false;
  mbist_running := false;
  for p : packet_t do
    if packet[p].state = HELD then
      packet[p].old := true;
      packet[p].inc_pending := false;
    else
      free_packet(p);
    end;
  end;
end;

-- Memory test

rule "mbist_start"
  MBIST_ALLOWED & !mbist_running & !resolve_enable & drained & command = CMD_IDLE
  & (forall e : epoch_t do epoch_idle(e) end)
  & (!MBIST_WAITS_FOR_EVENTS
     | !(exists p : packet_t do packet[p].state != FREE_SLOT & packet[p].inc_pending end))
==>
begin
  mbist_running := true;
end;

rule "mbist_done"
  mbist_running
==>
begin
  initialize();
  mbist_running := false;
  for r : run_t do
    slab[r] := GARBAGE;
  end;
end;

-- Properties

invariant "held run is never free"
  forall p : packet_t do
    (packet[p].state = HELD & packet[p].hit & !packet[p].old) -> !free_run[packet[p].run]
  end;

invariant "queue holds consecutive epochs ending before the current one"
  ADVANCE_WITHOUT_REPLACE
  | forall i : queue_index_t do
      i < queue_length ->
        (queue[i].tag + queue_length - i) % EPOCH_COUNT = current_epoch
    end;

invariant "queued run is neither free nor bound"
  forall i : queue_index_t do
    i < queue_length ->
      (!free_run[queue[i].run] & !(master.valid & master.run = queue[i].run))
  end;

liveness "commands complete and the queue empties"
  STEADY | count_error
  | (command = CMD_IDLE & queue_length = 0 & !bus.valid & !mbist_running);

liveness "queue never grows under steady traffic"
  count_error | queue_length <= 1;
