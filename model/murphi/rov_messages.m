-- Stamps, tickets, writes, release tokens and retires across the interlock.
--
-- Reduced to two tiles, two tile slots, one stamp position per tile, two quad
-- positions (so two ticket banks and two slices), two shader ports with
-- two-entry input stages, a ticket guard at 2 outstanding, PENDING_ENTRIES of 1,
-- slices of two slots, and STAMPS stamps after reset. A stamp covers one quad
-- position or both. Left out, to stay under five minutes:
--   * cycle timing, which the slice pipeline model has, and the crossbar's
--     output register (a grant puts the write into the slice);
--   * several writes under one ticket (each invocation sends one last write or
--     one release token here; the pipeline model has several);
--   * the ticket return buffer (dispatch takes tickets at once) and credit
--     latency (a slot's credit returns when its write retires);
--   * payload and merging; order is checked where a write retires, and the
--     path from there to L2 is first-in first-out.
-- Tickets are kept as offsets from their bank's drain copy. The guard keeps
-- the offsets of the outstanding tickets below TICKETS - 1, and an issue past
-- it is the aliasing error. The run ends when the stamps are used up and every
-- ticket has drained, so run it with deadlock detection set to stuck: any other
-- state without a move is a deadlock.

const
  TILES: 2;
  TILE_SLOTS: 2;
  POSITIONS: 2;
  PORTS: 2;
  STAGE_ENTRIES: 2;
  TICKETS: 3;
  PENDING_ENTRIES: 1;
  SLICE_SLOTS: PENDING_ENTRIES + 1;
  STAMPS: 3;

type
  tile_t: scalarset(TILES);
  slot_t: scalarset(TILE_SLOTS);
  position_t: scalarset(POSITIONS);
  port_t: scalarset(PORTS);
  offset_t: 0..TICKETS-2;
  window_t: 0..TICKETS-1;
  kind_t: enum { LAST, RELEASE };
  older_t: 0..TILE_SLOTS * (TICKETS - 1);
  stage_index_t: scalarset(STAGE_ENTRIES);
  stage_age_t: 0..PORTS * STAGE_ENTRIES - 1;
  stage_count_t: 0..PORTS * STAGE_ENTRIES;
  entry_index_t: scalarset(SLICE_SLOTS);
  entry_age_t: 0..SLICE_SLOTS-1;
  credit_t: 0..SLICE_SLOTS;

  -- offset: ticket minus the drain copy in the quad's ticket bank
  write_t: record
    slot: slot_t;
    offset: offset_t;
    kind: kind_t;
  end;

  -- taken: writes for the same slice that a port took earlier and that are still waiting
  stage_entry_t: record
    valid: boolean;
    position: position_t;
    write: write_t;
    age: stage_age_t;
    taken: stage_age_t;
  end;

  slice_entry_t: record
    valid: boolean;
    write: write_t;
    eligible: boolean;
    age: entry_age_t;
  end;

  -- older: invocations on the same pixels, from either slot, not yet retired
  invocation_t: record
    live: boolean;
    tile: tile_t;
    older: older_t;
    sent: boolean;
  end;

  stamp_t: record
    valid: boolean;
    tile: tile_t;
    slot: slot_t;
    covered: array [position_t] of boolean;
    start: boolean;
  end;

  placed_t: record
    valid: boolean;
    tile: tile_t;
  end;

  retire_t: record
    valid: boolean;
    slot: slot_t;
  end;

  awaiting_t: record
    valid: boolean;
    slot: slot_t;
    offset: offset_t;
  end;

var
  -- rasterizer
  stamps_left: 0..STAMPS;
  latest: array [slot_t] of placed_t;
  rs: stamp_t;

  -- ticket banks: tickets issued and slice retires not yet counted
  issued: array [slot_t] of array [position_t] of window_t;
  uncounted: array [slot_t] of array [position_t] of window_t;

  -- shaders
  invocation: array [slot_t] of array [position_t] of array [offset_t] of invocation_t;

  -- crossbar
  stage: array [port_t] of array [stage_index_t] of stage_entry_t;
  credits: array [position_t] of credit_t;

  -- slices
  entry: array [position_t] of array [entry_index_t] of slice_entry_t;
  l2: array [position_t] of boolean;
  retire: array [position_t] of retire_t;

  -- reordering bound at each slice's input
  awaiting: array [position_t] of awaiting_t;

-- Ticket unit

function slot_drained(s: slot_t): boolean;
begin
  return forall p: position_t do issued[s][p] = 0 end;
end;

function stamp_waits(): boolean;
begin
  return rs.start & !slot_drained(rs.slot)
    | exists p: position_t do rs.covered[p] & issued[rs.slot][p] = TICKETS - 1 end;
end;

-- Shader side

function live_on_pixels(t: tile_t; p: position_t): older_t;
var
  count: older_t;
begin
  count := 0;
  for s: slot_t do
    for o: offset_t do
      if invocation[s][p][o].live then
        if invocation[s][p][o].tile = t then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function unsent_before(s: slot_t; p: position_t; o: offset_t): window_t;
var
  count: window_t;
begin
  count := 0;
  for u: offset_t do
    if u < o & invocation[s][p][u].live then
      if !invocation[s][p][u].sent then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- A message may lead the ending write that makes it eligible by PENDING_ENTRIES places.
function may_send(s: slot_t; p: position_t; o: offset_t): boolean;
begin
  if !invocation[s][p][o].live then
    return false;
  end;
  if invocation[s][p][o].sent then
    return false;
  end;
  if awaiting[p].valid then
    return awaiting[p].slot = s & awaiting[p].offset = o;
  end;
  return unsent_before(s, p, o) <= PENDING_ENTRIES;
end;

function stage_count(): stage_count_t;
var
  count: stage_count_t;
begin
  count := 0;
  for k: port_t do
    for e: stage_index_t do
      if stage[k][e].valid then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function waiting_for(p: position_t): stage_count_t;
var
  count: stage_count_t;
begin
  count := 0;
  for k: port_t do
    for e: stage_index_t do
      if stage[k][e].valid then
        if stage[k][e].position = p then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

-- Slices

function entries_in_use(p: position_t): credit_t;
var
  count: credit_t;
begin
  count := 0;
  for e: entry_index_t do
    if entry[p][e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function quiet(): boolean;
begin
  return !rs.valid & stage_count() = 0
    & forall s: slot_t do forall p: position_t do issued[s][p] = 0 & uncounted[s][p] = 0 end end
    & forall p: position_t do !l2[p] & entries_in_use(p) = 0 end;
end;

-- The bank's drain copy of (s, p) advances: every ticket of that quad moves one place nearer.
procedure Advance(s: slot_t; p: position_t);
begin
  for o: offset_t do
    if o < TICKETS - 2 then
      invocation[s][p][o] := invocation[s][p][o + 1];
    end;
  end;
  undefine invocation[s][p][TICKETS - 2];
  invocation[s][p][TICKETS - 2].live := false;

  for k: port_t do
    for e: stage_index_t do
      if stage[k][e].valid & stage[k][e].position = p & stage[k][e].write.slot = s then
        stage[k][e].write.offset := stage[k][e].write.offset - 1;
      end;
    end;
  end;
  for e: entry_index_t do
    if entry[p][e].valid & entry[p][e].write.slot = s then
      entry[p][e].write.offset := entry[p][e].write.offset - 1;
    end;
  end;
  if awaiting[p].valid & awaiting[p].slot = s then
    awaiting[p].offset := awaiting[p].offset - 1;
  end;

  issued[s][p] := issued[s][p] - 1;
  uncounted[s][p] := uncounted[s][p] - 1;
end;

procedure Insert(p: position_t; x: write_t);
var
  free: boolean;
  e: entry_index_t;
begin
  assert entries_in_use(p) < SLICE_SLOTS "write arrived at a slice with no free slot";
  assert invocation[x.slot][p][x.offset].live "write for a ticket that is not outstanding";
  free := false;
  for f: entry_index_t do
    if !free & !entry[p][f].valid then
      e := f;
      free := true;
    end;
  end;
  entry[p][e].valid := true;
  entry[p][e].write := x;
  entry[p][e].eligible := x.offset = uncounted[x.slot][p];
  entry[p][e].age := entries_in_use(p) - 1;
end;

startstate "reset"
begin
  stamps_left := STAMPS;
  for s: slot_t do
    undefine latest[s];
    latest[s].valid := false;
    for p: position_t do
      issued[s][p] := 0;
      uncounted[s][p] := 0;
      for o: offset_t do
        undefine invocation[s][p][o];
        invocation[s][p][o].live := false;
      end;
    end;
  end;
  undefine rs;
  rs.valid := false;

  for k: port_t do
    for e: stage_index_t do
      undefine stage[k][e];
      stage[k][e].valid := false;
    end;
  end;
  for p: position_t do
    credits[p] := SLICE_SLOTS;
    for e: entry_index_t do
      undefine entry[p][e];
      entry[p][e].valid := false;
    end;
    l2[p] := false;
    undefine retire[p];
    retire[p].valid := false;
    undefine awaiting[p];
    awaiting[p].valid := false;
  end;
end;

-- A tile that is the latest in a slot continues there, and a tile goes to the
-- other slot, with rs_start, only once another tile has followed it.
ruleset t: tile_t; s: slot_t; p: position_t; all: boolean do
  rule "rasterizer sends a stamp"
    !rs.valid & stamps_left > 0
    & !exists r: slot_t do r != s & latest[r].valid & latest[r].tile = t end
  ==>
  begin
    stamps_left := stamps_left - 1;
    rs.valid := true;
    rs.tile := t;
    rs.slot := s;
    for q: position_t do
      rs.covered[q] := all | q = p;
    end;
    rs.start := !(latest[s].valid & latest[s].tile = t);
    latest[s].valid := true;
    latest[s].tile := t;
  end;
end;

rule "ticket unit takes a stamp"
  rs.valid & !stamp_waits()
==>
begin
  for p: position_t do
    if rs.covered[p] then
      assert issued[rs.slot][p] < TICKETS - 1 "ticket issued while the same ticket is outstanding";
      alias i: invocation[rs.slot][p][issued[rs.slot][p]] do
        i.older := live_on_pixels(rs.tile, p);
        i.live := true;
        i.tile := rs.tile;
        i.sent := false;
      end;
      issued[rs.slot][p] := issued[rs.slot][p] + 1;
    end;
  end;
  undefine rs;
  rs.valid := false;
end;

-- Shaders run out of order and may use either port.
ruleset s: slot_t; p: position_t; o: offset_t; k: kind_t; port: port_t do
  rule "shader port takes a write or release token"
    exists e: stage_index_t do !stage[port][e].valid end & may_send(s, p, o)
  ==>
  var
    free: boolean;
    e: stage_index_t;
  begin
    if awaiting[p].valid then
      undefine awaiting[p];
      awaiting[p].valid := false;
    elsif unsent_before(s, p, o) > 0 then
      awaiting[p].valid := true;
      awaiting[p].slot := s;
      for u: offset_t do
        if u < o & invocation[s][p][u].live then
          if !invocation[s][p][u].sent then
            awaiting[p].offset := u;
          end;
        end;
      end;
    end;
    invocation[s][p][o].sent := true;

    free := false;
    for f: stage_index_t do
      if !free & !stage[port][f].valid then
        e := f;
        free := true;
      end;
    end;
    alias x: stage[port][e] do
      x.valid := true;
      x.position := p;
      x.write.slot := s;
      x.write.offset := o;
      x.write.kind := k;
      x.age := stage_count() - 1;
      x.taken := waiting_for(p) - 1;
    end;
  end;
end;

-- Each slice's arbiter takes the oldest entry aimed at it, while it holds a credit.
ruleset p: position_t; port: port_t; e: stage_index_t do
  rule "crossbar grants a slice"
    stage[port][e].valid & stage[port][e].position = p
    & credits[p] > 0
    & forall k: port_t do forall f: stage_index_t do
        stage[k][f].valid & stage[k][f].position = p -> stage[k][f].age >= stage[port][e].age
      end end
  ==>
  begin
    assert stage[port][e].taken = 0 "slice takes a write ahead of an older one for it";
    for k: port_t do
      for f: stage_index_t do
        if stage[k][f].valid then
          if stage[k][f].age > stage[port][e].age then
            stage[k][f].age := stage[k][f].age - 1;
          end;
          if stage[k][f].position = p & stage[k][f].taken > 0 then
            stage[k][f].taken := stage[k][f].taken - 1;
          end;
        end;
      end;
    end;

    credits[p] := credits[p] - 1;
    Insert(p, stage[port][e].write);
    undefine stage[port][e];
    stage[port][e].valid := false;
  end;
end;

-- The pick retires the oldest eligible write, while L2 and the retire link have room.
ruleset p: position_t; e: entry_index_t do
  rule "slice retires a write"
    entry[p][e].valid & entry[p][e].eligible
    & forall f: entry_index_t do
        entry[p][f].valid & entry[p][f].eligible -> entry[p][f].age >= entry[p][e].age
      end
    & (entry[p][e].write.kind = RELEASE | !l2[p])
    & !retire[p].valid
  ==>
  var
    x: write_t;
  begin
    x := entry[p][e].write;
    assert invocation[x.slot][p][x.offset].older = 0 "write retired ahead of an older primitive on the same pixels";

    for f: entry_index_t do
      if entry[p][f].valid & entry[p][f].age > entry[p][e].age then
        entry[p][f].age := entry[p][f].age - 1;
      end;
    end;
    undefine entry[p][e];
    entry[p][e].valid := false;
    credits[p] := credits[p] + 1;
    if x.kind = LAST then
      l2[p] := true;
    end;

    -- drain counter and wake
    uncounted[x.slot][p] := uncounted[x.slot][p] + 1;
    for f: entry_index_t do
      if entry[p][f].valid then
        if entry[p][f].write.slot = x.slot & entry[p][f].write.offset = uncounted[x.slot][p] then
          entry[p][f].eligible := true;
        end;
      end;
    end;
    retire[p].valid := true;
    retire[p].slot := x.slot;

    -- younger invocations on the same pixels move up
    for s: slot_t do
      for o: offset_t do
        if invocation[s][p][o].live & !(s = x.slot & o = x.offset) then
          if invocation[s][p][o].tile = invocation[x.slot][p][x.offset].tile & invocation[s][p][o].older > 0 then
            invocation[s][p][o].older := invocation[s][p][o].older - 1;
          end;
        end;
      end;
    end;
    undefine invocation[x.slot][p][x.offset];
    invocation[x.slot][p][x.offset].live := false;
  end;
end;

ruleset p: position_t do
  rule "L2 takes a write"
    l2[p]
  ==>
  begin
    l2[p] := false;
  end;

  rule "ticket bank takes a retire"
    retire[p].valid
  ==>
  begin
    alias s: retire[p].slot do
      assert uncounted[s][p] > 0 & !invocation[s][p][0].live "retire for a ticket that is still outstanding";
      Advance(s, p);
    end;
    undefine retire[p];
    retire[p].valid := false;
  end;
end;

rule "rasterizer done and every ticket drained"
  stamps_left = 0 & quiet()
==>
begin
end;

invariant "credits conserved"
  forall p: position_t do
    credits[p] + entries_in_use(p) = SLICE_SLOTS
  end;

invariant "eligible exactly when the ticket is next"
  forall p: position_t do forall e: entry_index_t do
    entry[p][e].valid -> entry[p][e].eligible = (entry[p][e].write.offset = uncounted[entry[p][e].write.slot][p])
  end end;

invariant "retired tickets and live invocations agree"
  forall s: slot_t do forall p: position_t do forall o: offset_t do
    invocation[s][p][o].live -> o >= uncounted[s][p] & o < issued[s][p]
  end end end;
