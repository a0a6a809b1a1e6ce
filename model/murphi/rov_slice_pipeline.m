-- Interlock slice pipeline, one rule firing per clock edge.
--
-- Reduced to one quad, tickets under a guard of 3 outstanding and
-- PENDING_ENTRIES of 2. The slot margin, both FIFOs and every pipeline stage
-- are at full size. Left out, to stay under five minutes:
--   * a second quad (wake by quad and oldest-first between quads are in the
--     message model, whose slices hold two quads);
--   * ticket wrap-around (tickets are kept relative to the drain counter, and
--     the message model checks aliasing);
--   * payload values and merging (the merge register is a plain stage, and a
--     release token goes down the read pipeline as a last write does, which
--     only makes the L2 FIFO fuller);
--   * the top's retire stage and the ticket bank (the guard counts a quad's
--     tickets from the slice's drain counter rather than from the bank's copy,
--     which only lets the source send sooner and lets retire events pile up
--     behind a stalled link);
--   * beyond the reordering bound, L2 and retire backpressure, and endings out
--     of ticket order (the source then only adds early non-last writes, which
--     is what fills a slice).
-- Deadlock is Rumur's stuttering check, so run it with deadlock detection on.

const
  QUADS: 1;
  TICKETS: 4;
  PENDING_ENTRIES: 2;
  SLOT_MARGIN: 8;
  SLICE_SLOTS: PENDING_ENTRIES + SLOT_MARGIN;

  L2_FIFO_ENTRIES: 5;
  RETIRE_ENTRIES: 3;

type
  quad_t: scalarset(QUADS);
  slot_t: scalarset(SLICE_SLOTS);
  ticket_t: 0..TICKETS-1;
  offset_t: 0..TICKETS-2;
  kind_t: enum { WRITE, LAST };
  age_t: 0..SLICE_SLOTS-1;
  credit_t: 0..SLICE_SLOTS;
  lead_t: 0..PENDING_ENTRIES-1;
  count_t: 0..SLICE_SLOTS + 2;

  -- offset: ticket minus the drain counter of its quad
  write_t: record
    quad: quad_t;
    offset: offset_t;
    kind: kind_t;
  end;

  stage_t: record
    valid: boolean;
    write: write_t;
  end;

  entry_t: record
    state: enum { FREE, WAITING, HELD };
    write: write_t;
    eligible: boolean;
    age: age_t;
  end;

  picked_t: record
    valid: boolean;
    slot: slot_t;
    quad: quad_t;
    ending: boolean;
  end;

  retire_index_t: 0..RETIRE_ENTRIES-1;

  -- OPEN: issued, nothing sent; PARTIAL: writes sent but not the ending one
  invocation_t: enum { IDLE, OPEN, PARTIAL, ENDED };

  ticket_state_t: record
    invocation: invocation_t;
    unretired: count_t;
    lead: lead_t;
  end;

var
  -- top
  credits: credit_t;
  credit_stage: boolean;
  crossbar: stage_t;

  -- slice
  input: stage_t;
  table: array [slot_t] of entry_t;
  picked: picked_t;
  read_data: boolean;
  merge: boolean;
  fifo: 0..L2_FIFO_ENTRIES;
  retires: array [retire_index_t] of quad_t;
  retire_count: 0..RETIRE_ENTRIES;
  credit_out: boolean;
  order_overflow: boolean;

  -- shaders, and retires the ticket bank has not yet counted, relative to the slice's drain counters
  issued: array [quad_t] of ticket_t;
  uncounted: array [quad_t] of 0..RETIRE_ENTRIES + 1;
  tickets: array [quad_t] of array [offset_t] of ticket_state_t;

  -- checks
  written: array [slot_t] of boolean;
  beyond_bound: boolean;
  rate_checked: boolean;

-- Shader side

function owes_ending(q: quad_t; u: offset_t): boolean;
begin
  return u >= issued[q] | tickets[q][u].invocation = OPEN | tickets[q][u].invocation = PARTIAL;
end;

-- older tickets of q that still owe their ending write, leaving out the one being sent
function missing(q: quad_t; t: offset_t; skipping: boolean; skip: offset_t): ticket_t;
var
  count: ticket_t;
begin
  count := 0;
  for u: offset_t do
    if u < t & owes_ending(q, u) & !(skipping & u = skip) then
      count := count + 1;
    end;
  end;
  return count;
end;

function may_send(q: quad_t; t: offset_t): boolean;
begin
  if t >= issued[q] then
    return t + 1 <= TICKETS - 1;
  end;
  return owes_ending(q, t);
end;

function resolves(sent_quad: quad_t; sent_offset: offset_t; sent_kind: kind_t; q: quad_t; t: offset_t): boolean;
begin
  return sent_quad = q & sent_kind != WRITE & sent_offset < t;
end;

-- A write is sent only if every early write can still meet the bound after it.
function keeps_bound(sent_quad: quad_t; sent_offset: offset_t; sent_kind: kind_t): boolean;
var
  remaining: ticket_t;
begin
  if beyond_bound then
    return false;
  end;
  for q: quad_t do
    for t: offset_t do
      if !isundefined(tickets[q][t].lead) then
        remaining := missing(q, t, resolves(sent_quad, sent_offset, sent_kind, q, t), sent_offset);
        if tickets[q][t].lead + 1 + remaining > PENDING_ENTRIES then
          return false;
        end;
      end;
    end;
  end;
  return missing(sent_quad, sent_offset, false, sent_offset) <= PENDING_ENTRIES;
end;

procedure Send(w: write_t);
var
  bound: boolean;
begin
  bound := keeps_bound(w.quad, w.offset, w.kind);

  -- places each early write has waited
  if bound then
    for q: quad_t do
      for t: offset_t do
        if !isundefined(tickets[q][t].lead) then
          if resolves(w.quad, w.offset, w.kind, q, t) & missing(q, t, true, w.offset) = 0 then
            undefine tickets[q][t].lead;
          else
            tickets[q][t].lead := tickets[q][t].lead + 1;
          end;
        end;
      end;
    end;
  elsif !beyond_bound then
    beyond_bound := true;
    rate_checked := false;
    for q: quad_t do
      for t: offset_t do
        undefine tickets[q][t].lead;
      end;
    end;
  end;

  -- issue up to the ticket
  alias q: w.quad do
    while issued[q] <= w.offset do
      tickets[q][issued[q]].invocation := OPEN;
      tickets[q][issued[q]].unretired := 0;
      issued[q] := issued[q] + 1;
    end;

    if !beyond_bound & missing(q, w.offset, false, w.offset) > 0 & isundefined(tickets[q][w.offset].lead) then
      tickets[q][w.offset].lead := 0;
    end;

    if w.kind = WRITE then
      tickets[q][w.offset].invocation := PARTIAL;
    else
      tickets[q][w.offset].invocation := ENDED;
    end;
    tickets[q][w.offset].unretired := tickets[q][w.offset].unretired + 1;
  end;
end;

-- Clock edge

procedure FreeSlot(s: slot_t);
begin
  undefine table[s];
  table[s].state := FREE;
end;

procedure Reset();
begin
  credits := SLICE_SLOTS;
  credit_stage := false;
  undefine crossbar;
  crossbar.valid := false;

  undefine input;
  input.valid := false;
  for s: slot_t do
    FreeSlot(s);
    written[s] := false;
  end;
  undefine picked;
  picked.valid := false;
  read_data := false;
  merge := false;
  fifo := 0;
  undefine retires;
  retire_count := 0;
  credit_out := false;
  order_overflow := false;

  for q: quad_t do
    issued[q] := 0;
    uncounted[q] := 0;
    for t: offset_t do
      undefine tickets[q][t];
      tickets[q][t].invocation := IDLE;
    end;
  end;
  beyond_bound := false;
  rate_checked := true;
end;

-- The drain counter of q advances: every ticket of q moves one place nearer.
procedure Advance(q: quad_t);
begin
  for s: slot_t do
    if table[s].state = WAITING & table[s].write.quad = q then
      assert table[s].write.offset > 0 "write of a ticket that has already ended";
      table[s].write.offset := table[s].write.offset - 1;
    end;
  end;
  if crossbar.valid & crossbar.write.quad = q then
    crossbar.write.offset := crossbar.write.offset - 1;
  end;

  for t: offset_t do
    if t < TICKETS - 2 then
      tickets[q][t] := tickets[q][t + 1];
    end;
  end;
  undefine tickets[q][TICKETS - 2];
  tickets[q][TICKETS - 2].invocation := IDLE;
  issued[q] := issued[q] - 1;
  uncounted[q] := uncounted[q] + 1;
end;

procedure Cycle(send: boolean; w: write_t; l2_ready: boolean; retire_ready: boolean);
var
  space: boolean;
  target: slot_t;
  committed: 0..3;
  found: boolean;
  chosen: slot_t;
  pick: write_t;
  ending: boolean;
  reading: boolean;
  read_slot: slot_t;
  arriving: write_t;
  eligible: boolean;
  waiting: 0..SLICE_SLOTS;
begin
  -- overflow, seen in the registered table
  if forall s: slot_t do table[s].state = WAITING & !table[s].eligible end then
    assert beyond_bound "every slot holds a waiting write within the reordering bound";
    order_overflow := true;
  end;

  -- free slot for the input register
  space := false;
  for s: slot_t do
    if !space & table[s].state = FREE then
      target := s;
      space := true;
    end;
  end;

  -- The pick needs more free L2 FIFO entries than writes committed behind it,
  -- and room in the retire FIFO for the event in the pick register and one more.
  committed := (picked.valid ? 1 : 0) + (read_data ? 1 : 0) + (merge ? 1 : 0);
  found := false;
  if L2_FIFO_ENTRIES - fifo > committed
     & retire_count < RETIRE_ENTRIES - (picked.valid & picked.ending ? 1 : 0) then
    for s: slot_t do
      if table[s].state = WAITING & table[s].eligible then
        if !found then
          chosen := s;
          found := true;
        elsif table[s].age < table[chosen].age then
          chosen := s;
        end;
      end;
    end;
  end;

  -- L2 output FIFO and merge register
  if fifo > 0 then
    if l2_ready then
      fifo := fifo - 1;
    else
      rate_checked := false;
    end;
  end;
  if merge then
    assert fifo < L2_FIFO_ENTRIES "L2 output FIFO overrun";
    fifo := fifo + 1;
  end;
  merge := read_data;

  -- retire FIFO to the ticket bank
  if retire_count > 0 then
    if retire_ready then
      assert uncounted[retires[0]] > 0 "retire event for a ticket that has not drained";
      uncounted[retires[0]] := uncounted[retires[0]] - 1;
      for i: retire_index_t do
        if i < retire_count - 1 then
          retires[i] := retires[i + 1];
        end;
      end;
      retire_count := retire_count - 1;
      undefine retires[retire_count];
    else
      rate_checked := false;
    end;
  end;

  -- SRAM read from the pick register; the slot, its credit and the retire event leave here
  read_data := picked.valid;
  reading := picked.valid;
  if reading then
    read_slot := picked.slot;
    assert table[read_slot].state = HELD "slot returned while not held";
    assert written[read_slot] "payload read from a slot that holds none";
    written[read_slot] := false;
    FreeSlot(read_slot);
    if picked.ending then
      assert retire_count < RETIRE_ENTRIES "retire FIFO overrun";
      retires[retire_count] := picked.quad;
      retire_count := retire_count + 1;
    end;
  end;

  -- tag table entry from the input register, eligible against the registered drain counter
  if input.valid then
    arriving := input.write;
    eligible := arriving.offset = 0;
  end;

  -- pick, retire and wake
  undefine picked;
  picked.valid := false;
  ending := false;
  if found then
    pick := table[chosen].write;
    ending := pick.kind != WRITE;
    assert pick.offset = 0 "write picked out of ticket order";
    alias ticket: tickets[pick.quad][0] do
      assert !ending | ticket.unretired = 1 "ending write passed a write of its own ticket";
      ticket.unretired := ticket.unretired - 1;
    end;

    picked.valid := true;
    picked.slot := chosen;
    picked.quad := pick.quad;
    picked.ending := ending;

    for s: slot_t do
      if table[s].state = WAITING & table[s].age > table[chosen].age then
        table[s].age := table[s].age - 1;
      end;
    end;
    FreeSlot(chosen);
    table[chosen].state := HELD;

    if ending then
      for s: slot_t do
        if table[s].state = WAITING & table[s].write.quad = pick.quad & table[s].write.offset = 1 then
          table[s].eligible := true;
        end;
      end;
      if input.valid then
        if arriving.quad = pick.quad then
          eligible := eligible | arriving.offset = 1;
          arriving.offset := arriving.offset - 1;
        end;
      end;
      Advance(pick.quad);
    end;
  end;

  -- tag table and SRAM write
  if input.valid then
    assert space "write arrived with no free slot";
    assert !written[target] "slot rewritten before its payload was read";
    assert !(reading & read_slot = target) "slot written and read in one cycle";
    assert tickets[arriving.quad][arriving.offset].invocation != IDLE "write for a ticket that is not outstanding";

    waiting := 0;
    for s: slot_t do
      if table[s].state = WAITING then
        waiting := waiting + 1;
      end;
    end;
    table[target].state := WAITING;
    table[target].write := arriving;
    table[target].eligible := eligible;
    table[target].age := waiting;
    written[target] := true;
  end;
  input := crossbar;

  -- credits and the crossbar register at the top
  if credit_stage then
    assert credits < SLICE_SLOTS "credit returned with every credit at the top";
    credits := credits + 1;
  end;
  credit_stage := credit_out;
  credit_out := reading;
  undefine crossbar;
  crossbar.valid := false;
  if send then
    credits := credits - 1;
    crossbar.valid := true;
    crossbar.write := w;
    if ending then
      if w.quad = pick.quad then
        crossbar.write.offset := w.offset - 1;
      end;
    end;
  end;
end;

startstate "core reset"
begin
  Reset();
end;

-- A false ready is only tried where that link holds something, to keep duplicate rules out.
function readies(l2_ready: boolean; retire_ready: boolean): boolean;
begin
  return (l2_ready | fifo > 0 & !beyond_bound) & (retire_ready | retire_count > 0 & !beyond_bound);
end;

ruleset q: quad_t; t: offset_t; k: kind_t; l2_ready: boolean; retire_ready: boolean do
  rule "cycle with a write"
    !order_overflow & readies(l2_ready, retire_ready) & may_send(q, t)
    & (credits > 0 | rate_checked & keeps_bound(q, t, k))
    & (!beyond_bound | k = WRITE | missing(q, t, false, t) = 0)
  ==>
  var
    w: write_t;
  begin
    assert credits > 0 "full rate lost within PENDING_ENTRIES";
    w.quad := q;
    w.offset := t;
    w.kind := k;
    Send(w);
    Cycle(true, w, l2_ready, retire_ready);
  end;
end;

ruleset l2_ready: boolean; retire_ready: boolean do
  rule "cycle without a write"
    readies(l2_ready, retire_ready)
  ==>
  var
    w: write_t;
  begin
    undefine w;
    Cycle(false, w, l2_ready, retire_ready);
  end;
end;

-- Only a core reset leaves order_overflow.
rule "core reset"
  order_overflow
==>
begin
  Reset();
end;

function slots_in_use(): credit_t;
var
  count: credit_t;
begin
  count := 0;
  for s: slot_t do
    if table[s].state != FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "eligible exactly when the ticket is next"
  forall s: slot_t do
    table[s].state = WAITING -> table[s].eligible = (table[s].write.offset = 0)
  end;

invariant "credits conserved"
  credits
  + (crossbar.valid ? 1 : 0) + (input.valid ? 1 : 0)
  + (credit_out ? 1 : 0) + (credit_stage ? 1 : 0)
  + slots_in_use()
  = SLICE_SLOTS;

invariant "held slots are in the read pipeline"
  forall s: slot_t do
    table[s].state = HELD -> picked.valid & picked.slot = s
  end;

invariant "ages rank the waiting writes"
  forall s: slot_t do
    forall r: slot_t do
      table[s].state = WAITING & table[r].state = WAITING & s != r -> table[s].age != table[r].age
    end
  end;
