-- ============================================================================
-- dce_protocol.m : Fatimar-DCE message model, host to DRAM and far
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  SECTORS                : 3;            -- 0 and 1 share DRAM slot 0, 2 owns slot 1
  SLOTS                  : 2;
  BYTES                  : 2;
  WAYS                   : 2;
  ENTRIES                : 2;
  HOST_IDS               : 2;
  QUEUE_DEPTH            : 2;
  DN_CREDITS             : 3;
  UP_DEPTH               : 2;
  FAR_DEPTH              : 2;
  TICKETS                : 12;
  RESETS                 : 0;            -- resets per run
  DATA                   : true;         -- byte 0 of sector 0 carries data

  -- Deadlock avoidance: a lookup starts only with channel queue space reserved.
  -- false gives the queue, response and fill deadlock.
  RESERVE_QUEUE          : true;

  -- Fault switches for the counterexample runs (all false when checking)
  FAULT_VALID_ON_MERGE   : false;        -- merged line stored with valid = 1
  FAULT_LINE_MATCH       : false;        -- pending match on sector instead of DRAM location
  FAULT_NO_GENERATION    : false;        -- far generation never advances
  FAULT_EVICT_BEHIND     : false;        -- eviction read queued behind its write
  FAULT_FILL_AT_MISS     : false;        -- clean fill decided at the miss lookup

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Sector     : 0 .. SECTORS-1;
  Slot       : 0 .. SLOTS-1;
  ByteIndex  : 0 .. BYTES-1;
  Value      : 0 .. 1;
  Line       : array [ByteIndex] of Value;
  Mask       : array [ByteIndex] of boolean;
  Way        : 0 .. WAYS-1;
  WayOption  : 0 .. WAYS;
  Entry      : scalarset(ENTRIES);
  HostId     : scalarset(HOST_IDS);
  FarAge     : 0 .. 3;
  CtlAge     : 0 .. 1;
  Ticket     : 0 .. TICKETS-1;
  QueueCount : 0 .. QUEUE_DEPTH;
  HoldCount  : 0 .. 2;
  Credits    : 0 .. DN_CREDITS;
  UpCount    : 0 .. UP_DEPTH;
  FarCount   : 0 .. FAR_DEPTH;

  LineOp     : enum { OP_READ_HIT, OP_READ_MISS, OP_WRITE, OP_MERGE, OP_FILL, OP_EVICT };
  RspKind    : enum { RSP_HOST_READ, RSP_HOST_WRITE, RSP_READ_FREE, RSP_FETCH,
                      RSP_MERGE_DONE, RSP_FILL_DONE, RSP_EVICT_DATA };

  HostRequest : record
    valid  : boolean;
    id     : HostId;
    write  : boolean;
    sector : Sector;
    data   : Line;
    be     : Mask;
  end;

  HostState : record
    busy     : boolean;
    read     : boolean;
    sector   : Sector;
    expected : Line;
    looked   : boolean;
  end;

  TrackerWay : record
    valid  : boolean;
    sector : Sector;
    mask   : Mask;
  end;

  EntryState : enum { E_IDLE, E_DRAM, E_NEED_READ, E_READ_OUT, E_FILLED, E_UPDATE,
                      E_NEED_WRITE, E_WRITE_OUT, E_WRITE_DONE };
  EntryKind  : enum { K_MISS, K_PARTIAL, K_EVICT };

  PendingEntry : record
    state  : EntryState;
    kind   : EntryKind;
    sector : Sector;
    id     : HostId;
    data   : Line;
    be     : Mask;
    owned  : boolean;
  end;

  LineRequest : record
    op     : LineOp;
    sector : Sector;
    data   : Line;
    be     : Mask;
    id     : HostId;
    entry  : Entry;
    ticket : Ticket;
  end;

  StagePhase : enum { ST_IDLE, ST_READ, ST_WAIT, ST_WRITE, ST_RESPOND };

  Stage : record
    phase : StagePhase;
    req   : LineRequest;
    kind  : RspKind;
    data  : Line;
  end;

  Command : record
    write  : boolean;
    slot   : Slot;
    data   : Line;
    be     : Mask;
    tag    : Sector;
    clean  : boolean;
    age    : CtlAge;
    ticket : Ticket;
  end;

  UpResponse : record
    age   : CtlAge;
    data  : Line;
    tag   : Sector;
    clean : boolean;
  end;

  DramLine : record
    data  : Line;
    tag   : Sector;
    clean : boolean;
  end;

  FarRequest : record
    valid  : boolean;
    write  : boolean;
    entry  : Entry;
    age    : FarAge;
    sector : Sector;
    data   : Line;
    be     : Mask;
  end;

  FarResponse : record
    age   : FarAge;
    entry : Entry;
    data  : Line;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  head          : HostRequest;
  host          : array [HostId] of HostState;
  tracker       : array [Way] of TrackerWay;
  pending       : array [Entry] of PendingEntry;
  hold          : array [0 .. 1] of LineRequest;
  hold_count    : HoldCount;
  queue         : array [0 .. QUEUE_DEPTH-1] of LineRequest;
  queue_count   : QueueCount;
  stage         : Stage;
  credits       : Credits;
  commands      : array [0 .. DN_CREDITS-1] of Command;
  command_count : 0 .. DN_CREDITS;
  up            : array [0 .. UP_DEPTH-1] of UpResponse;
  up_count      : UpCount;
  dram          : array [Slot] of DramLine;
  far_request   : FarRequest;
  far_responses : array [0 .. FAR_DEPTH-1] of FarResponse;
  far_count     : FarCount;
  far_memory    : array [Sector] of Line;
  reference     : array [Sector] of Line;
  quiet         : boolean;
  resets_left   : 0 .. RESETS;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function slot_of(s: Sector): Slot;
begin
  return (s = SECTORS-1) ? 1 : 0;
end;

function whole(m: Mask): boolean;
begin
  return forall b: ByteIndex do m[b] end;
end;

function way_of(s: Sector): WayOption;
begin
  for w: Way do
    if tracker[w].valid & tracker[w].sector = s then
      return w;
    end;
  end;
  return WAYS;
end;

function owner_of(p: Slot): WayOption;
begin
  for w: Way do
    if tracker[w].valid & slot_of(tracker[w].sector) = p then
      return w;
    end;
  end;
  return WAYS;
end;

function free_way(): WayOption;
begin
  for w: Way do
    if !tracker[w].valid then
      return w;
    end;
  end;
  return WAYS;
end;

function pinned(w: Way): boolean;
begin
  return exists e: Entry do
    pending[e].state != E_IDLE & pending[e].kind != K_EVICT &
    pending[e].sector = tracker[w].sector
  end;
end;

function first_unpinned(): WayOption;
begin
  for w: Way do
    if !pinned(w) then
      return w;
    end;
  end;
  return WAYS;
end;

-- Host requests stall on any pending entry at the same DRAM location.
function location_busy(s: Sector): boolean;
begin
  if FAULT_LINE_MATCH then
    return exists e: Entry do pending[e].state != E_IDLE & pending[e].sector = s end;
  end;
  return exists e: Entry do
    pending[e].state != E_IDLE & slot_of(pending[e].sector) = slot_of(s)
  end;
end;

function entry_free(): boolean;
begin
  return exists e: Entry do pending[e].state = E_IDLE end;
end;

function queue_space(): QueueCount;
begin
  return QUEUE_DEPTH - queue_count;
end;

function lookup_free(n: QueueCount): boolean;
begin
  if RESERVE_QUEUE then
    return queue_space() >= n;
  end;
  return hold_count = 0;
end;

-- Victim for a write miss, WAYS when the write must stall
function victim_of(s: Sector): WayOption;
var w: WayOption;
begin
  w := owner_of(slot_of(s));
  if w != WAYS then
    if pinned(w) then
      return WAYS;
    end;
    return w;
  end;
  return first_unpinned();
end;

-- Channel operations a host request adds at lookup
function host_ops(): QueueCount;
var w: WayOption;
begin
  w := way_of(head.sector);
  if !head.write then
    if w = WAYS then
      return 1;
    elsif whole(tracker[w].mask) then
      return 1;
    else
      return 0;
    end;
  end;
  if w != WAYS then
    return 1;
  end;
  if owner_of(slot_of(head.sector)) = WAYS & free_way() != WAYS then
    return 1;
  end;
  return 2;
end;

function host_needs_entry(): boolean;
var w: WayOption;
begin
  w := way_of(head.sector);
  if !head.write then
    return w = WAYS | !whole(tracker[w].mask);
  end;
  return host_ops() = 2;
end;

function host_can_start(): boolean;
begin
  if !head.valid then
    return false;
  end;
  if location_busy(head.sector) then
    return false;
  end;
  if host_needs_entry() & !entry_free() then
    return false;
  end;
  if head.write & host_ops() = 2 & victim_of(head.sector) = WAYS then
    return false;
  end;
  return lookup_free(host_ops());
end;

-- A miss fill is written to DRAM only if no tracked sector owns the slot.
function fill_owned(e: Entry): boolean;
begin
  if FAULT_FILL_AT_MISS then
    return pending[e].owned;
  end;
  return owner_of(slot_of(pending[e].sector)) != WAYS;
end;

function fill_ops(e: Entry): QueueCount;
begin
  if pending[e].kind = K_MISS & fill_owned(e) then
    return 0;
  end;
  return 1;
end;

function fill_can_start(e: Entry): boolean;
begin
  return pending[e].state = E_FILLED & lookup_free(fill_ops(e));
end;

function partition_completion(): boolean;
begin
  return stage.phase = ST_RESPOND &
         (stage.kind = RSP_READ_FREE | stage.kind = RSP_MERGE_DONE | stage.kind = RSP_FILL_DONE);
end;

-- Completions enter the lookup ahead of host requests.
function completion_first(): boolean;
begin
  if partition_completion() & (RESERVE_QUEUE | hold_count = 0) then
    return true;
  end;
  return exists e: Entry do fill_can_start(e) end;
end;

-- Byte b of sector s was written by the host since the last tracker reset.
function host_written(s: Sector; b: ByteIndex): boolean;
var w: WayOption;
begin
  w := way_of(s);
  if w != WAYS then
    if tracker[w].mask[b] then
      return true;
    end;
  end;
  return exists e: Entry do
    pending[e].state != E_IDLE & pending[e].kind = K_EVICT &
    pending[e].sector = s & pending[e].be[b]
  end;
end;

-- Generations are kept as ages, 0 is the current one.
procedure age_far();
begin
  if !FAULT_NO_GENERATION then
    if far_request.valid then
      far_request.age := (far_request.age + 1) % 4;
    end;
    for i: 0 .. FAR_DEPTH-1 do
      if i < far_count then
        far_responses[i].age := (far_responses[i].age + 1) % 4;
      end;
    end;
  end;
end;

procedure age_ctl();
begin
  for i: 0 .. DN_CREDITS-1 do
    if i < command_count then
      if !commands[i].write then
        commands[i].age := 1;
      end;
    end;
  end;
  for i: 0 .. UP_DEPTH-1 do
    if i < up_count then
      up[i].age := 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Order tickets
-- ----------------------------------------------------------------------------

function stage_owes_access(): boolean;
begin
  return stage.phase = ST_READ | stage.phase = ST_WRITE |
         (stage.phase = ST_WAIT & stage.req.op = OP_MERGE);
end;

-- Every request that still owes a DRAM access at slot p
procedure ticket_span(p: Slot; var any: boolean; var low: Ticket; var high: Ticket);
begin
  any := false;
  low := TICKETS-1;
  high := 0;
  for i: 0 .. 1 do
    if i < hold_count then
      if slot_of(hold[i].sector) = p then
        any := true;
        if hold[i].ticket < low then low := hold[i].ticket; end;
        if hold[i].ticket > high then high := hold[i].ticket; end;
      end;
    end;
  end;
  for i: 0 .. QUEUE_DEPTH-1 do
    if i < queue_count then
      if slot_of(queue[i].sector) = p then
        any := true;
        if queue[i].ticket < low then low := queue[i].ticket; end;
        if queue[i].ticket > high then high := queue[i].ticket; end;
      end;
    end;
  end;
  if stage_owes_access() then
    if slot_of(stage.req.sector) = p then
      any := true;
      if stage.req.ticket < low then low := stage.req.ticket; end;
      if stage.req.ticket > high then high := stage.req.ticket; end;
    end;
  end;
  for i: 0 .. DN_CREDITS-1 do
    if i < command_count then
      if commands[i].slot = p then
        any := true;
        if commands[i].ticket < low then low := commands[i].ticket; end;
        if commands[i].ticket > high then high := commands[i].ticket; end;
      end;
    end;
  end;
end;

-- Tickets are shifted so that the oldest one in flight at a slot is 0.
procedure rebase_tickets();
var any: boolean;
var low: Ticket;
var high: Ticket;
begin
  for p: Slot do
    ticket_span(p, any, low, high);
    if any & low > 0 then
      for i: 0 .. 1 do
        if i < hold_count then
          if slot_of(hold[i].sector) = p then hold[i].ticket := hold[i].ticket - low; end;
        end;
      end;
      for i: 0 .. QUEUE_DEPTH-1 do
        if i < queue_count then
          if slot_of(queue[i].sector) = p then queue[i].ticket := queue[i].ticket - low; end;
        end;
      end;
      if stage_owes_access() then
        if slot_of(stage.req.sector) = p then stage.req.ticket := stage.req.ticket - low; end;
      end;
      for i: 0 .. DN_CREDITS-1 do
        if i < command_count then
          if commands[i].slot = p then commands[i].ticket := commands[i].ticket - low; end;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Channel queue
-- ----------------------------------------------------------------------------

procedure emit(var r: LineRequest);
var any: boolean;
var low: Ticket;
var high: Ticket;
begin
  ticket_span(slot_of(r.sector), any, low, high);
  if any then
    assert high < TICKETS-1 "ticket range";
    r.ticket := high + 1;
  else
    r.ticket := 0;
  end;
  if hold_count = 0 & queue_count < QUEUE_DEPTH then
    queue[queue_count] := r;
    queue_count := queue_count + 1;
  else
    assert !RESERVE_QUEUE "queue space not reserved";
    hold[hold_count] := r;
    hold_count := hold_count + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Host port
-- ----------------------------------------------------------------------------

procedure respond(id: HostId; var d: Line; failed: boolean);
begin
  assert host[id].busy & host[id].looked "response without request";
  if host[id].read & !failed then
    for b: ByteIndex do
      assert d[b] = host[id].expected[b] "read data";
    end;
  end;
  undefine host[id];
  host[id].busy := false;
end;

procedure retire(e: Entry);
begin
  undefine pending[e];
  pending[e].state := E_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

procedure clear_ctl();
begin
  undefine head;
  head.valid := false;
  for id: HostId do
    undefine host[id];
    host[id].busy := false;
  end;
  for w: Way do
    undefine tracker[w];
    tracker[w].valid := false;
  end;
  for e: Entry do
    retire(e);
  end;
  undefine hold;
  hold_count := 0;
  undefine queue;
  queue_count := 0;
  undefine stage;
  stage.phase := ST_IDLE;
  reference := far_memory;
  age_far();
end;

-- Far memory takes and answers a request before the third reset after it.
function far_reset_allowed(): boolean;
begin
  if far_request.valid then
    if far_request.age >= 2 then
      return false;
    end;
  end;
  for i: 0 .. FAR_DEPTH-1 do
    if i < far_count then
      if far_responses[i].age >= 2 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- A controller read completes within one ctl reset.
function ctl_reset_allowed(): boolean;
begin
  for i: 0 .. DN_CREDITS-1 do
    if i < command_count then
      if !commands[i].write & commands[i].age != 0 then
        return false;
      end;
    end;
  end;
  for i: 0 .. UP_DEPTH-1 do
    if i < up_count then
      if up[i].age != 0 then
        return false;
      end;
    end;
  end;
  return far_reset_allowed();
end;

function drained(): boolean;
begin
  return !head.valid & hold_count = 0 & queue_count = 0 & stage.phase = ST_IDLE &
         command_count = 0 & !far_request.valid &
         (forall id: HostId do !host[id].busy end) &
         (forall e: Entry do pending[e].state = E_IDLE end);
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  undefine head;
  head.valid := false;
  for id: HostId do
    undefine host[id];
    host[id].busy := false;
  end;
  for w: Way do
    undefine tracker[w];
    tracker[w].valid := false;
  end;
  for e: Entry do
    undefine pending[e];
    pending[e].state := E_IDLE;
  end;
  undefine hold;
  hold_count := 0;
  undefine queue;
  queue_count := 0;
  undefine stage;
  stage.phase := ST_IDLE;
  credits := DN_CREDITS;
  undefine commands;
  command_count := 0;
  undefine up;
  up_count := 0;
  for p: Slot do
    for b: ByteIndex do
      dram[p].data[b] := 0;
    end;
    dram[p].tag := 0;
    dram[p].clean := false;
  end;
  undefine far_request;
  far_request.valid := false;
  undefine far_responses;
  far_count := 0;
  for s: Sector do
    for b: ByteIndex do
      far_memory[s][b] := 0;
      reference[s][b] := 0;
    end;
  end;
  quiet := false;
  resets_left := RESETS;
end;

-- ----------------------------------------------------------------------------
-- Host requests
-- ----------------------------------------------------------------------------

ruleset id: HostId; s: Sector do
  rule "host read"
    !quiet & !head.valid & !host[id].busy
  ==>
  begin
    head.valid := true;
    head.id := id;
    head.write := false;
    head.sector := s;
    host[id].busy := true;
    host[id].read := true;
    host[id].sector := s;
    host[id].looked := false;
  end;
end;

-- Only byte 0 of sector 0 carries data, and every write toggles it.
ruleset id: HostId; s: Sector; enables: 1 .. 3 do
  rule "host write"
    !quiet & !head.valid & !host[id].busy
  ==>
  begin
    head.valid := true;
    head.id := id;
    head.write := true;
    head.sector := s;
    head.be[0] := enables != 2;
    head.be[1] := enables != 1;
    for b: ByteIndex do
      if !head.be[b] then
        undefine head.data[b];
      elsif DATA & s = 0 & b = 0 then
        head.data[b] := 1 - reference[s][b];
      else
        head.data[b] := 0;
      end;
    end;
    host[id].busy := true;
    host[id].read := false;
    host[id].looked := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Tracker lookup: host request
-- ----------------------------------------------------------------------------

procedure request(var r: LineRequest; op: LineOp; s: Sector);
begin
  undefine r;
  r.op := op;
  r.sector := s;
  r.id := head.id;
end;

-- Mask update and masked write of a write whose way is known
procedure write_way(w: Way);
var r: LineRequest;
begin
  for b: ByteIndex do
    if head.be[b] then
      tracker[w].mask[b] := true;
      reference[head.sector][b] := head.data[b];
    end;
  end;
  request(r, OP_WRITE, head.sector);
  r.data := head.data;
  r.be := head.be;
  emit(r);
end;

procedure allocate(w: Way);
begin
  tracker[w].valid := true;
  tracker[w].sector := head.sector;
  for b: ByteIndex do tracker[w].mask[b] := false; end;
end;

procedure pop_head();
begin
  host[head.id].looked := true;
  undefine head;
  head.valid := false;
  rebase_tickets();
end;

rule "host lookup"
  host_can_start() & !completion_first() & !host_needs_entry()
==>
var w: WayOption;
var r: LineRequest;
begin
  w := way_of(head.sector);
  if !head.write then
    host[head.id].expected := reference[head.sector];
    request(r, OP_READ_HIT, head.sector);
    emit(r);
  else
    if w = WAYS then
      w := free_way();
      allocate(w);
    end;
    write_way(w);
  end;
  pop_head();
end;

ruleset e: Entry do
  rule "host lookup with entry"
    host_can_start() & !completion_first() & host_needs_entry() &
    pending[e].state = E_IDLE
  ==>
  var w: WayOption;
  var v: WayOption;
  var s: Sector;
  var r: LineRequest;
  var evict: LineRequest;
  begin
    s := head.sector;
    w := way_of(s);
    if !head.write then
      host[head.id].expected := reference[s];
      pending[e].sector := s;
      pending[e].id := head.id;
      if w = WAYS then
        pending[e].state := E_DRAM;
        pending[e].kind := K_MISS;
        if FAULT_FILL_AT_MISS then
          pending[e].owned := owner_of(slot_of(s)) != WAYS;
        end;
        request(r, OP_READ_MISS, s);
        r.entry := e;
        emit(r);
      else
        pending[e].state := E_NEED_READ;
        pending[e].kind := K_PARTIAL;
      end;
    else
      v := victim_of(s);
      assert v != WAYS "no victim";
      assert exists b: ByteIndex do tracker[v].mask[b] end "empty victim";
      pending[e].state := E_DRAM;
      pending[e].kind := K_EVICT;
      pending[e].sector := tracker[v].sector;
      pending[e].be := tracker[v].mask;
      request(evict, OP_EVICT, tracker[v].sector);
      evict.be := tracker[v].mask;
      evict.entry := e;
      if !FAULT_EVICT_BEHIND then
        emit(evict);
      end;
      allocate(v);
      write_way(v);
      if FAULT_EVICT_BEHIND then
        emit(evict);
      end;
    end;
    pop_head();
  end;
end;

-- ----------------------------------------------------------------------------
-- Tracker lookup: completions
-- ----------------------------------------------------------------------------

ruleset e: Entry do
  rule "fill lookup"
    fill_can_start(e)
  ==>
  var w: WayOption;
  var s: Sector;
  var full: Mask;
  var r: LineRequest;
  begin
    s := pending[e].sector;
    for b: ByteIndex do full[b] := true; end;
    if pending[e].kind = K_PARTIAL then
      w := way_of(s);
      assert w != WAYS "partial read lost its way";
      pending[e].state := E_UPDATE;
      undefine r;
      r.op := OP_MERGE;
      r.sector := s;
      r.data := pending[e].data;
      r.be := tracker[w].mask;
      r.id := pending[e].id;
      r.entry := e;
      emit(r);
    else
      assert pending[e].kind = K_MISS "fill for an eviction";
      respond(pending[e].id, pending[e].data, false);
      if !fill_owned(e) then
        pending[e].state := E_UPDATE;
        undefine r;
        r.op := OP_FILL;
        r.sector := s;
        r.data := pending[e].data;
        r.be := full;
        r.entry := e;
        emit(r);
      else
        retire(e);
      end;
    end;
    rebase_tickets();
  end;
end;

rule "partition completion lookup"
  partition_completion() & (RESERVE_QUEUE | hold_count = 0)
==>
var e: Entry;
var w: WayOption;
begin
  e := stage.req.entry;
  switch stage.kind
  case RSP_READ_FREE:
    assert pending[e].state = E_DRAM & pending[e].kind = K_MISS "unexpected READ_FREE";
    respond(pending[e].id, stage.data, false);
    retire(e);
  case RSP_MERGE_DONE:
    assert pending[e].state = E_UPDATE & pending[e].kind = K_PARTIAL "unexpected MERGE_DONE";
    w := way_of(pending[e].sector);
    assert w != WAYS "merge lost its way";
    for b: ByteIndex do tracker[w].mask[b] := true; end;
    respond(pending[e].id, stage.data, false);
    retire(e);
  case RSP_FILL_DONE:
    assert pending[e].state = E_UPDATE & pending[e].kind = K_MISS "unexpected FILL_DONE";
    retire(e);
  end;
  undefine stage;
  stage.phase := ST_IDLE;
  rebase_tickets();
end;

-- Lookup output waits for queue space (without the reservation only)
rule "lookup output"
  hold_count > 0 & queue_count < QUEUE_DEPTH
==>
begin
  queue[queue_count] := hold[0];
  queue_count := queue_count + 1;
  hold[0] := hold[1];
  undefine hold[1];
  hold_count := hold_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Partition
-- ----------------------------------------------------------------------------

rule "line request"
  queue_count > 0 & stage.phase = ST_IDLE
==>
begin
  stage.req := queue[0];
  for i: 0 .. QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
  if stage.req.op = OP_WRITE | stage.req.op = OP_FILL then
    stage.phase := ST_WRITE;
  else
    stage.phase := ST_READ;
  end;
end;

rule "controller read command"
  stage.phase = ST_READ & credits >= 1
==>
var c: Command;
begin
  undefine c;
  c.write := false;
  c.slot := slot_of(stage.req.sector);
  c.age := 0;
  c.ticket := stage.req.ticket;
  commands[command_count] := c;
  command_count := command_count + 1;
  credits := credits - 1;
  stage.phase := ST_WAIT;
end;

-- Write completions leave only after both beats took credits.
rule "controller write command"
  stage.phase = ST_WRITE & credits >= 2
==>
var c: Command;
begin
  undefine c;
  c.write := true;
  c.slot := slot_of(stage.req.sector);
  c.data := stage.req.data;
  c.be := stage.req.be;
  c.tag := stage.req.sector;
  c.clean := stage.req.op = OP_FILL | (FAULT_VALID_ON_MERGE & stage.req.op = OP_MERGE);
  c.age := 0;
  c.ticket := stage.req.ticket;
  commands[command_count] := c;
  command_count := command_count + 1;
  credits := credits - 2;
  switch stage.req.op
  case OP_WRITE:
    stage.kind := RSP_HOST_WRITE;
    undefine stage.data;
  case OP_MERGE:
    stage.kind := RSP_MERGE_DONE;
    stage.data := stage.req.data;
  case OP_FILL:
    stage.kind := RSP_FILL_DONE;
    undefine stage.data;
  end;
  stage.phase := ST_RESPOND;
  rebase_tickets();
end;

ruleset i: 0 .. UP_DEPTH-1 do
  rule "controller read response"
    i < up_count
  ==>
  var r: UpResponse;
  var s: Sector;
  begin
    r := up[i];
    for j: 0 .. UP_DEPTH-2 do
      if j >= i then up[j] := up[j+1]; end;
    end;
    undefine up[UP_DEPTH-1];
    up_count := up_count - 1;

    if r.age = 0 then
      assert stage.phase = ST_WAIT "unexpected controller response";
      s := stage.req.sector;
      switch stage.req.op
      case OP_READ_HIT:
        assert r.tag = s "READ_HIT tag mismatch";
        stage.kind := RSP_HOST_READ;
        stage.data := r.data;
        stage.phase := ST_RESPOND;
      case OP_READ_MISS:
        if r.tag = s & r.clean then
          stage.kind := RSP_READ_FREE;
          stage.data := r.data;
        else
          stage.kind := RSP_FETCH;
          undefine stage.data;
        end;
        stage.phase := ST_RESPOND;
      case OP_EVICT:
        stage.kind := RSP_EVICT_DATA;
        stage.data := r.data;
        stage.phase := ST_RESPOND;
      case OP_MERGE:
        for b: ByteIndex do
          if stage.req.be[b] then
            stage.req.data[b] := r.data[b];
          end;
          stage.req.be[b] := true;
        end;
        stage.phase := ST_WRITE;
      else
        error "read response for a write";
      end;
    end;
    rebase_tickets();
  end;
end;

-- Host and fetch engine responses never wait.
rule "line response"
  stage.phase = ST_RESPOND &
  (stage.kind = RSP_HOST_READ | stage.kind = RSP_HOST_WRITE |
   stage.kind = RSP_FETCH | stage.kind = RSP_EVICT_DATA)
==>
var e: Entry;
begin
  switch stage.kind
  case RSP_HOST_READ:
    respond(stage.req.id, stage.data, false);
  case RSP_HOST_WRITE:
    respond(stage.req.id, stage.data, false);
  case RSP_FETCH:
    e := stage.req.entry;
    assert pending[e].state = E_DRAM & pending[e].kind = K_MISS "unexpected FETCH";
    pending[e].state := E_NEED_READ;
  case RSP_EVICT_DATA:
    e := stage.req.entry;
    assert pending[e].state = E_DRAM & pending[e].kind = K_EVICT "unexpected EVICT_DATA";
    pending[e].data := stage.data;
    pending[e].state := E_NEED_WRITE;
  end;
  undefine stage;
  stage.phase := ST_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Subchannel controller
-- ----------------------------------------------------------------------------

-- Accesses to one slot keep their order, others may pass.
ruleset i: 0 .. DN_CREDITS-1 do
  rule "DRAM access"
    i < command_count &
    (forall j: 0 .. DN_CREDITS-1 do j < i -> commands[j].slot != commands[i].slot end) &
    (!commands[i].write -> up_count < UP_DEPTH)
  ==>
  var c: Command;
  var r: UpResponse;
  var any: boolean;
  var low: Ticket;
  var high: Ticket;
  begin
    c := commands[i];
    for j: 0 .. DN_CREDITS-2 do
      if j >= i then commands[j] := commands[j+1]; end;
    end;
    undefine commands[DN_CREDITS-1];
    command_count := command_count - 1;

    ticket_span(c.slot, any, low, high);
    assert !any | low >= c.ticket "DRAM access order";

    if c.write then
      for b: ByteIndex do
        if c.be[b] then
          dram[c.slot].data[b] := c.data[b];
        end;
      end;
      dram[c.slot].tag := c.tag;
      dram[c.slot].clean := c.clean;
      credits := credits + 2;
    else
      r.age := c.age;
      r.data := dram[c.slot].data;
      r.tag := dram[c.slot].tag;
      r.clean := dram[c.slot].clean;
      up[up_count] := r;
      up_count := up_count + 1;
      credits := credits + 1;
    end;
    rebase_tickets();
  end;
end;

-- ----------------------------------------------------------------------------
-- Fetch engine and far memory
-- ----------------------------------------------------------------------------

ruleset e: Entry do
  rule "far request"
    !far_request.valid &
    (pending[e].state = E_NEED_READ | pending[e].state = E_NEED_WRITE)
  ==>
  begin
    far_request.valid := true;
    far_request.write := pending[e].state = E_NEED_WRITE;
    far_request.entry := e;
    far_request.age := 0;
    far_request.sector := pending[e].sector;
    if far_request.write then
      far_request.data := pending[e].data;
      far_request.be := pending[e].be;
      pending[e].state := E_WRITE_OUT;
    else
      pending[e].state := E_READ_OUT;
    end;
  end;
end;

-- Same-address order: a read takes the far content at acceptance.
rule "far accept"
  far_request.valid & (far_request.write | far_count < FAR_DEPTH)
==>
var e: Entry;
var s: Sector;
var r: FarResponse;
begin
  e := far_request.entry;
  s := far_request.sector;
  if far_request.write then
    for b: ByteIndex do
      if far_request.be[b] then
        far_memory[s][b] := far_request.data[b];
        -- An eviction from before a ctl reset lands late and becomes far content.
        if far_request.age != 0 & !host_written(s, b) then
          reference[s][b] := far_request.data[b];
          for id: HostId do
            if host[id].busy & host[id].read & host[id].looked & host[id].sector = s then
              host[id].expected[b] := far_request.data[b];
            end;
          end;
        end;
      end;
    end;
    if far_request.age = 0 then
      assert pending[e].state = E_WRITE_OUT "unexpected far write accept";
      pending[e].state := E_WRITE_DONE;
    end;
  else
    r.age := far_request.age;
    r.entry := e;
    r.data := far_memory[s];
    far_responses[far_count] := r;
    far_count := far_count + 1;
  end;
  undefine far_request;
  far_request.valid := false;
end;

ruleset e: Entry do
  rule "eviction retire"
    pending[e].state = E_WRITE_DONE
  ==>
  begin
    retire(e);
  end;
end;

ruleset i: 0 .. FAR_DEPTH-1 do
  rule "far response"
    i < far_count
  ==>
  var r: FarResponse;
  begin
    r := far_responses[i];
    for j: 0 .. FAR_DEPTH-2 do
      if j >= i then far_responses[j] := far_responses[j+1]; end;
    end;
    undefine far_responses[FAR_DEPTH-1];
    far_count := far_count - 1;
    if r.age = 0 then
      assert pending[r.entry].state = E_READ_OUT "unexpected far response";
      pending[r.entry].data := r.data;
      pending[r.entry].state := E_FILLED;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

rule "rst_ctl_n"
  !quiet & resets_left > 0 & ctl_reset_allowed()
==>
begin
  resets_left := resets_left - 1;
  clear_ctl();
  age_ctl();
  rebase_tickets();
end;

rule "rst_mem_n"
  !quiet & resets_left > 0 & far_reset_allowed()
==>
begin
  resets_left := resets_left - 1;
  clear_ctl();
  credits := DN_CREDITS;
  undefine commands;
  command_count := 0;
  undefine up;
  up_count := 0;
  undefine far_request;
  far_request.valid := false;
  rebase_tickets();
end;

-- Lost fetches complete with an error, unaccepted evictions are sent again.
rule "rst_far_n"
  !quiet & resets_left > 0 & far_reset_allowed()
==>
var nodata: Line;
begin
  resets_left := resets_left - 1;
  undefine nodata;
  undefine far_request;
  far_request.valid := false;
  for e: Entry do
    switch pending[e].state
    case E_READ_OUT:
      respond(pending[e].id, nodata, true);
      retire(e);
    case E_WRITE_OUT, E_WRITE_DONE:
      pending[e].state := E_NEED_WRITE;
    else
    end;
  end;
  age_far();
end;

-- From here on no request and no reset arrives, so every path must drain.
rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "drained"
  quiet & drained()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one owner per DRAM slot"
  forall w: Way do forall v: Way do
    (w != v & tracker[w].valid & tracker[v].valid) ->
      slot_of(tracker[w].sector) != slot_of(tracker[v].sector)
  end end;

invariant "clean line holds far content"
  forall p: Slot do
    dram[p].clean -> (slot_of(dram[p].tag) = p & dram[p].data = far_memory[dram[p].tag])
  end;

invariant "tracked sector has written bytes"
  forall w: Way do
    tracker[w].valid -> exists b: ByteIndex do tracker[w].mask[b] end
  end;


-- ----------------------------------------------------------------------------
-- Reached cases
-- ----------------------------------------------------------------------------

cover "merge in the partition"
  stage.phase = ST_WAIT & stage.req.op = OP_MERGE;

cover "clean line read"
  stage.phase = ST_RESPOND & stage.kind = RSP_READ_FREE;

cover "fill not written, slot owned"
  exists e: Entry do
    pending[e].state = E_FILLED & pending[e].kind = K_MISS & fill_owned(e)
  end;

cover "eviction of a sector in the same slot"
  exists e: Entry do
    pending[e].state != E_IDLE & pending[e].kind = K_EVICT &
    owner_of(slot_of(pending[e].sector)) != WAYS
  end;

-- A write takes two credits, so reordering needs three.
cover "controller may reorder"
  DN_CREDITS < 3 | (command_count >= 2 & commands[0].slot != commands[1].slot);

cover "stale far write after a ctl reset"
  RESETS = 0 | (far_request.valid & far_request.write & far_request.age != 0);

cover "stale far response"
  RESETS = 0 | exists i: 0 .. FAR_DEPTH-1 do i < far_count & far_responses[i].age != 0 end;

cover "stale controller response"
  RESETS = 0 | exists i: 0 .. UP_DEPTH-1 do i < up_count & up[i].age != 0 end;
