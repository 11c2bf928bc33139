-- ============================================================================
-- dce_pipeline.m : Fatimar-DCE tracker pipeline, one clk_ctl cycle per step
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  SECTORS                : 2;            -- one tracker set, sector s in DRAM slot s
  BYTES                  : 2;
  ENTRIES                : 2;
  QUEUE_DEPTH            : 2;
  LINE_STAGES            : 2;
  DN_CREDITS             : 2;
  TICKETS                : 12;

  -- Deadlock avoidance: a lookup starts only with channel queue space reserved.
  RESERVE_QUEUE          : true;

  -- Fault switches for the counterexample runs (all false when checking)
  FAULT_NO_BYPASS        : false;        -- lookup ignores the write-back register
  FAULT_EARLY_MERGE_DONE : false;        -- MERGE_DONE before the merged write took credits

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Sector     : 0 .. SECTORS-1;
  ByteIndex  : 0 .. BYTES-1;
  Mask       : array [ByteIndex] of boolean;
  Entry      : 0 .. ENTRIES-1;
  EntryPick  : 0 .. ENTRIES;
  Ticket     : 0 .. TICKETS-1;
  StageIndex : 0 .. LINE_STAGES-1;

  LineOp     : enum { OP_READ_HIT, OP_READ_MISS, OP_WRITE, OP_MERGE, OP_FILL, OP_EVICT };
  RspKind    : enum { RSP_HOST_READ, RSP_HOST_WRITE, RSP_READ_FREE, RSP_FETCH,
                      RSP_MERGE_DONE, RSP_FILL_DONE, RSP_EVICT_DATA };

  HostRequest : record
    valid  : boolean;
    write  : boolean;
    sector : Sector;
    be     : Mask;
  end;

  TrackerWay : record
    valid  : boolean;
    sector : Sector;
    mask   : Mask;
  end;

  WriteBack : record
    valid : boolean;
    way   : TrackerWay;
  end;

  EntryState : enum { E_IDLE, E_DRAM, E_READ_OUT, E_FILLED, E_UPDATE, E_WRITE_OUT };
  EntryKind  : enum { K_MISS, K_PARTIAL, K_EVICT };

  PendingEntry : record
    state  : EntryState;
    kind   : EntryKind;
    sector : Sector;
  end;

  LineRequest : record
    op     : LineOp;
    sector : Sector;
    be     : Mask;
    entry  : Entry;
    ticket : Ticket;
  end;

  -- ST_MERGE_WRITE: merged line waits in the merge entry for the gearbox
  StagePhase : enum { ST_READ, ST_WAIT, ST_WRITE, ST_MERGE_WRITE, ST_RESPOND };

  Stage : record
    phase : StagePhase;
    req   : LineRequest;
    kind  : RspKind;
    told  : boolean;
  end;

  LineResponse : record
    valid : boolean;
    kind  : RspKind;
    entry : Entry;
  end;

  Command : record
    write  : boolean;
    sector : Sector;
    stage  : StageIndex;
    ticket : Ticket;
  end;

  UpResponse : record
    valid : boolean;
    stage : StageIndex;
    hit   : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  head          : HostRequest;
  sram          : TrackerWay;
  write_back    : WriteBack;
  reference     : TrackerWay;
  pending       : array [Entry] of PendingEntry;
  hold          : array [0 .. 1] of LineRequest;
  hold_count    : 0 .. 2;
  queue         : array [0 .. QUEUE_DEPTH-1] of LineRequest;
  queue_count   : 0 .. QUEUE_DEPTH;
  stages        : array [StageIndex] of Stage;
  stage_count   : 0 .. LINE_STAGES;
  response      : LineResponse;
  credits       : 0 .. DN_CREDITS;
  commands      : array [0 .. DN_CREDITS-1] of Command;
  command_count : 0 .. DN_CREDITS;
  up            : UpResponse;
  quiet         : boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function whole(m: Mask): boolean;
begin
  return forall b: ByteIndex do m[b] end;
end;

-- SRAM read at the start of the cycle, single-entry bypass from the write-back register
function tracker_view(): TrackerWay;
begin
  if write_back.valid & !FAULT_NO_BYPASS then
    return write_back.way;
  end;
  return sram;
end;

function same_way(a: TrackerWay; b: TrackerWay): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.sector = b.sector & a.mask = b.mask;
end;

function location_busy(s: Sector): boolean;
begin
  return exists e: Entry do pending[e].state != E_IDLE & pending[e].sector = s end;
end;

function free_entry(): EntryPick;
begin
  for e: Entry do
    if pending[e].state = E_IDLE then
      return e;
    end;
  end;
  return ENTRIES;
end;

function pinned(s: Sector): boolean;
begin
  return exists e: Entry do
    pending[e].state != E_IDLE & pending[e].kind != K_EVICT & pending[e].sector = s
  end;
end;

function host_ops(w: TrackerWay): 0 .. 2;
begin
  if !head.write then
    if !w.valid | w.sector != head.sector then
      return 1;
    end;
    return whole(w.mask) ? 1 : 0;
  end;
  if w.valid & w.sector != head.sector then
    return 2;
  end;
  return 1;
end;

function host_needs_entry(w: TrackerWay): boolean;
begin
  if !head.write then
    return !w.valid | w.sector != head.sector | !whole(w.mask);
  end;
  return w.valid & w.sector != head.sector;
end;

function lookup_free(n: 0 .. 2): boolean;
begin
  if RESERVE_QUEUE then
    return QUEUE_DEPTH - queue_count >= n;
  end;
  return hold_count = 0;
end;

function host_can_start(w: TrackerWay): boolean;
begin
  if !head.valid then
    return false;
  end;
  if location_busy(head.sector) then
    return false;
  end;
  if host_needs_entry(w) & free_entry() = ENTRIES then
    return false;
  end;
  if head.write & w.valid & w.sector != head.sector then
    if pinned(w.sector) then
      return false;
    end;
  end;
  return lookup_free(host_ops(w));
end;

function fill_can_start(e: Entry): boolean;
begin
  return pending[e].state = E_FILLED & lookup_free(1);
end;

function first_fill(): EntryPick;
begin
  for e: Entry do
    if fill_can_start(e) then
      return e;
    end;
  end;
  return ENTRIES;
end;

function is_completion(k: RspKind): boolean;
begin
  return k = RSP_READ_FREE | k = RSP_MERGE_DONE | k = RSP_FILL_DONE;
end;

-- ----------------------------------------------------------------------------
-- Order tickets
-- ----------------------------------------------------------------------------

function owes_access(i: StageIndex): boolean;
begin
  if i >= stage_count then
    return false;
  end;
  switch stages[i].phase
  case ST_READ, ST_WRITE, ST_MERGE_WRITE:
    return true;
  case ST_WAIT:
    return stages[i].req.op = OP_MERGE;
  else
    return false;
  end;
end;

procedure ticket_span(s: Sector; var any: boolean; var low: Ticket; var high: Ticket);
begin
  any := false;
  low := TICKETS-1;
  high := 0;
  for i: 0 .. 1 do
    if i < hold_count then
      if hold[i].sector = s then
        any := true;
        if hold[i].ticket < low then low := hold[i].ticket; end;
        if hold[i].ticket > high then high := hold[i].ticket; end;
      end;
    end;
  end;
  for i: 0 .. QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].sector = s then
        any := true;
        if queue[i].ticket < low then low := queue[i].ticket; end;
        if queue[i].ticket > high then high := queue[i].ticket; end;
      end;
    end;
  end;
  for i: StageIndex do
    if owes_access(i) then
      if stages[i].req.sector = s then
        any := true;
        if stages[i].req.ticket < low then low := stages[i].req.ticket; end;
        if stages[i].req.ticket > high then high := stages[i].req.ticket; end;
      end;
    end;
  end;
  for i: 0 .. DN_CREDITS-1 do
    if i < command_count then
      if commands[i].sector = s then
        any := true;
        if commands[i].ticket < low then low := commands[i].ticket; end;
        if commands[i].ticket > high then high := commands[i].ticket; end;
      end;
    end;
  end;
end;

procedure rebase_tickets();
var any: boolean;
var low: Ticket;
var high: Ticket;
begin
  for s: Sector do
    ticket_span(s, any, low, high);
    if any & low > 0 then
      for i: 0 .. 1 do
        if i < hold_count then
          if hold[i].sector = s then hold[i].ticket := hold[i].ticket - low; end;
        end;
      end;
      for i: 0 .. QUEUE_DEPTH-1 do
        if i < queue_count then
          if queue[i].sector = s then queue[i].ticket := queue[i].ticket - low; end;
        end;
      end;
      for i: StageIndex do
        if owes_access(i) then
          if stages[i].req.sector = s then stages[i].req.ticket := stages[i].req.ticket - low; end;
        end;
      end;
      for i: 0 .. DN_CREDITS-1 do
        if i < command_count then
          if commands[i].sector = s then commands[i].ticket := commands[i].ticket - low; end;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Channel queue
-- ----------------------------------------------------------------------------

procedure emit(op: LineOp; s: Sector; be: Mask; e: EntryPick);
var r: LineRequest;
var any: boolean;
var low: Ticket;
var high: Ticket;
begin
  undefine r;
  r.op := op;
  r.sector := s;
  r.be := be;
  if e != ENTRIES then
    r.entry := e;
  end;
  ticket_span(s, any, low, high);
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

procedure retire(e: Entry);
begin
  undefine pending[e];
  pending[e].state := E_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Partition
-- ----------------------------------------------------------------------------

function command_ready(i: StageIndex): boolean;
begin
  if i >= stage_count then
    return false;
  end;
  switch stages[i].phase
  case ST_READ:
    if credits < 1 then return false; end;
  case ST_WRITE, ST_MERGE_WRITE:
    if credits < 2 then return false; end;
  else
    return false;
  end;
  if stages[i].phase = ST_MERGE_WRITE then
    return true;
  end;
  -- Line requests to one line leave in order. The merge write-back is not ordered.
  return forall j: StageIndex do
    (j < i & (stages[j].phase = ST_READ | stages[j].phase = ST_WRITE)) ->
      stages[j].req.sector != stages[i].req.sector
  end;
end;

function any_command_ready(): boolean;
begin
  return exists i: StageIndex do command_ready(i) end;
end;

procedure drop_stage(i: StageIndex);
begin
  for j: StageIndex do
    if j >= i & j < LINE_STAGES-1 then
      stages[j] := stages[j+1];
    end;
  end;
  undefine stages[LINE_STAGES-1];
  stage_count := stage_count - 1;
  if up.valid then
    if up.stage > i then
      up.stage := up.stage - 1;
    end;
  end;
  for k: 0 .. DN_CREDITS-1 do
    if k < command_count then
      if !commands[k].write & commands[k].stage > i then
        commands[k].stage := commands[k].stage - 1;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  undefine head;
  head.valid := false;
  undefine sram;
  sram.valid := false;
  undefine write_back;
  write_back.valid := false;
  undefine reference;
  reference.valid := false;
  for e: Entry do
    retire(e);
  end;
  undefine hold;
  hold_count := 0;
  undefine queue;
  queue_count := 0;
  undefine stages;
  stage_count := 0;
  undefine response;
  response.valid := false;
  credits := DN_CREDITS;
  undefine commands;
  command_count := 0;
  undefine up;
  up.valid := false;
  quiet := false;
end;

-- ----------------------------------------------------------------------------
-- One clk_ctl cycle
-- ----------------------------------------------------------------------------

-- host: 0 idle, 1 .. SECTORS read of sector host-1, then writes (sector, byte enables)
-- access: 0 idle, 1 the controller performs its oldest command, 2 the same with a tag hit
-- far: entry whose far transfer ends this cycle, ENTRIES for none
-- send: stage whose command the gearbox sends, LINE_STAGES for none
ruleset host: 0 .. 4*SECTORS; access: 0 .. 2; far: EntryPick; send: 0 .. LINE_STAGES do
  rule "clk_ctl"
    (host != 0 -> !quiet) &
    (access != 0 -> command_count > 0) &
    (access = 2 -> !commands[0].write & stages[commands[0].stage].req.op = OP_READ_MISS) &
    (far != ENTRIES -> pending[far].state = E_READ_OUT | pending[far].state = E_WRITE_OUT) &
    (send != LINE_STAGES -> command_ready(send)) &
    (send = LINE_STAGES -> !any_command_ready())
  ==>
  var view: TrackerWay;
  var result: TrackerWay;
  var modified: boolean;
  var took_response: boolean;
  var took_head: boolean;
  var e: EntryPick;
  var c: Command;
  var any: boolean;
  var low: Ticket;
  var high: Ticket;
  var returned: 0 .. DN_CREDITS;
  var queue_start: 0 .. QUEUE_DEPTH;
  var up_now: UpResponse;
  var i: 0 .. LINE_STAGES;
  var no_bytes: Mask;
  var all_bytes: Mask;
  begin
    for b: ByteIndex do
      no_bytes[b] := false;
      all_bytes[b] := true;
    end;
    returned := 0;
    queue_start := queue_count;
    up_now := up;
    undefine up;
    up.valid := false;

    -- Controller access, in order
    if access != 0 then
      c := commands[0];
      for j: 0 .. DN_CREDITS-2 do
        commands[j] := commands[j+1];
      end;
      undefine commands[DN_CREDITS-1];
      command_count := command_count - 1;
      ticket_span(c.sector, any, low, high);
      assert !any | low >= c.ticket "DRAM access order";
      if c.write then
        returned := 2;
      else
        returned := 1;
        up.valid := true;
        up.stage := c.stage;
        up.hit := access = 2;
      end;
    end;

    -- Far memory
    if far != ENTRIES then
      if pending[far].state = E_READ_OUT then
        pending[far].state := E_FILLED;
      else
        retire(far);
      end;
    end;

    -- Read data into its stage
    if up_now.valid then
      alias st: stages[up_now.stage] do
        assert up_now.stage < stage_count & st.phase = ST_WAIT "unexpected controller response";
        switch st.req.op
        case OP_READ_HIT:
          st.kind := RSP_HOST_READ;
          st.phase := ST_RESPOND;
        case OP_READ_MISS:
          st.kind := up_now.hit ? RSP_READ_FREE : RSP_FETCH;
          st.phase := ST_RESPOND;
        case OP_EVICT:
          st.kind := RSP_EVICT_DATA;
          st.phase := ST_RESPOND;
        case OP_MERGE:
          st.phase := ST_MERGE_WRITE;
        else
          error "read data for a write";
        end;
      end;
    end;

    -- Gearbox command
    if send != LINE_STAGES then
      alias st: stages[send] do
        undefine c;
        c.write := st.phase != ST_READ;
        c.sector := st.req.sector;
        c.ticket := st.req.ticket;
        if c.write then
          credits := credits - 2;
          switch st.req.op
          case OP_WRITE:
            st.kind := RSP_HOST_WRITE;
          case OP_FILL:
            st.kind := RSP_FILL_DONE;
          case OP_MERGE:
            st.kind := RSP_MERGE_DONE;
          end;
          st.phase := ST_RESPOND;
        else
          c.stage := send;
          credits := credits - 1;
          st.phase := ST_WAIT;
        end;
        commands[command_count] := c;
        command_count := command_count + 1;
      end;
    end;

    -- Tracker lookup: completions ahead of host requests
    view := tracker_view();
    result := view;
    modified := false;
    took_response := false;
    took_head := false;
    if response.valid & is_completion(response.kind) & (RESERVE_QUEUE | hold_count = 0) then
      assert same_way(view, reference) "tracker view";
      e := response.entry;
      switch response.kind
      case RSP_READ_FREE:
        assert pending[e].state = E_DRAM & pending[e].kind = K_MISS "unexpected READ_FREE";
      case RSP_MERGE_DONE:
        assert pending[e].state = E_UPDATE & pending[e].kind = K_PARTIAL "unexpected MERGE_DONE";
        assert view.valid & view.sector = pending[e].sector "merge lost its way";
        result.mask := all_bytes;
        reference.mask := all_bytes;
        modified := true;
      case RSP_FILL_DONE:
        assert pending[e].state = E_UPDATE & pending[e].kind = K_MISS "unexpected FILL_DONE";
      end;
      retire(e);
      took_response := true;
    elsif first_fill() != ENTRIES then
      assert same_way(view, reference) "tracker view";
      e := first_fill();
      if pending[e].kind = K_PARTIAL then
        assert view.valid & view.sector = pending[e].sector "partial read lost its way";
        emit(OP_MERGE, pending[e].sector, view.mask, e);
        pending[e].state := E_UPDATE;
      elsif view.valid & view.sector = pending[e].sector then
        retire(e);
      else
        emit(OP_FILL, pending[e].sector, all_bytes, e);
        pending[e].state := E_UPDATE;
      end;
    elsif host_can_start(view) then
      assert same_way(view, reference) "tracker view";
      took_head := true;
      e := free_entry();
      if !head.write then
        if !view.valid | view.sector != head.sector then
          pending[e].state := E_DRAM;
          pending[e].kind := K_MISS;
          pending[e].sector := head.sector;
          emit(OP_READ_MISS, head.sector, no_bytes, e);
        elsif whole(view.mask) then
          emit(OP_READ_HIT, head.sector, no_bytes, ENTRIES);
        else
          pending[e].state := E_READ_OUT;
          pending[e].kind := K_PARTIAL;
          pending[e].sector := head.sector;
        end;
      else
        if view.valid & view.sector != head.sector then
          pending[e].state := E_DRAM;
          pending[e].kind := K_EVICT;
          pending[e].sector := view.sector;
          emit(OP_EVICT, view.sector, view.mask, e);
        end;
        if !view.valid | view.sector != head.sector then
          result.valid := true;
          result.sector := head.sector;
          result.mask := no_bytes;
          reference.valid := true;
          reference.sector := head.sector;
          reference.mask := no_bytes;
        end;
        for b: ByteIndex do
          if head.be[b] then
            result.mask[b] := true;
            reference.mask[b] := true;
          end;
        end;
        emit(OP_WRITE, head.sector, head.be, ENTRIES);
        modified := true;
      end;
    end;

    -- Responses the host port and fetch engine take at once
    if response.valid & !is_completion(response.kind) then
      switch response.kind
      case RSP_FETCH:
        e := response.entry;
        assert pending[e].state = E_DRAM & pending[e].kind = K_MISS "unexpected FETCH";
        pending[e].state := E_READ_OUT;
      case RSP_EVICT_DATA:
        e := response.entry;
        assert pending[e].state = E_DRAM & pending[e].kind = K_EVICT "unexpected EVICT_DATA";
        pending[e].state := E_WRITE_OUT;
      else
      end;
      took_response := true;
    end;

    -- Line response register, oldest stage first
    if took_response then
      undefine response;
      response.valid := false;
    end;
    i := 0;
    while i < stage_count do
      if stages[i].phase = ST_RESPOND & stages[i].told then
        drop_stage(i);
      else
        i := i + 1;
      end;
    end;
    i := 0;
    while !response.valid & i < stage_count do
      if stages[i].phase = ST_RESPOND then
        response.valid := true;
        response.kind := stages[i].kind;
        if stages[i].req.op != OP_READ_HIT & stages[i].req.op != OP_WRITE then
          response.entry := stages[i].req.entry;
        end;
        drop_stage(i);
      elsif stages[i].phase = ST_MERGE_WRITE & FAULT_EARLY_MERGE_DONE & !stages[i].told then
        response.valid := true;
        response.kind := RSP_MERGE_DONE;
        response.entry := stages[i].req.entry;
        stages[i].told := true;
      else
        i := i + 1;
      end;
    end;

    -- Line request register
    if queue_start > 0 & stage_count < LINE_STAGES then
      stages[stage_count].req := queue[0];
      stages[stage_count].told := false;
      if queue[0].op = OP_WRITE | queue[0].op = OP_FILL then
        stages[stage_count].phase := ST_WRITE;
      else
        stages[stage_count].phase := ST_READ;
      end;
      stage_count := stage_count + 1;
      for i: 0 .. QUEUE_DEPTH-2 do
        queue[i] := queue[i+1];
      end;
      undefine queue[QUEUE_DEPTH-1];
      queue_count := queue_count - 1;
    end;

    -- Lookup output (without the reservation only)
    if hold_count > 0 & queue_count < QUEUE_DEPTH then
      queue[queue_count] := hold[0];
      queue_count := queue_count + 1;
      hold[0] := hold[1];
      undefine hold[1];
      hold_count := hold_count - 1;
    end;

    -- SRAM write of the previous result, then the write-back register
    if write_back.valid then
      sram := write_back.way;
    end;
    if modified then
      write_back.valid := true;
      write_back.way := result;
    else
      undefine write_back;
      write_back.valid := false;
    end;

    credits := credits + returned;

    -- Host request register, loaded when free at the end of the cycle
    if took_head then
      undefine head;
      head.valid := false;
    end;
    if host != 0 & !head.valid then
      head.valid := true;
      head.write := host > SECTORS;
      if host <= SECTORS then
        head.sector := host - 1;
      else
        head.sector := (host - SECTORS - 1) / 3;
        head.be[0] := (host - SECTORS - 1) % 3 != 1;
        head.be[1] := (host - SECTORS - 1) % 3 != 0;
      end;
    end;

    rebase_tickets();
  end;
end;

-- ----------------------------------------------------------------------------
-- Drain check
-- ----------------------------------------------------------------------------

function drained(): boolean;
begin
  return !head.valid & hold_count = 0 & queue_count = 0 &
         stage_count = 0 & !response.valid & command_count = 0 & !up.valid &
         (forall e: Entry do pending[e].state = E_IDLE end);
end;

-- From here on no request arrives, so every path must drain.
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

function tracker_settled(): boolean;
var view: TrackerWay;
begin
  view := tracker_view();
  return same_way(view, reference);
end;

invariant "drained tracker matches reference"
  (quiet & drained()) -> tracker_settled();

-- ----------------------------------------------------------------------------
-- Reached cases
-- ----------------------------------------------------------------------------

cover "lookup behind an update of the same set"
  write_back.valid & head.valid;

cover "merged line waits for the gearbox"
  exists i: StageIndex do i < stage_count & stages[i].phase = ST_MERGE_WRITE end;

cover "write stalls on a pinned way"
  head.valid & head.write & sram.valid & sram.sector != head.sector & pinned(sram.sector);

cover "both line stages busy"
  stage_count = LINE_STAGES;
