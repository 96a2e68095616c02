const
  INPUTS: 2;
  BANKS: 2;
  SLOTS: 2;
  POOL: BANKS * SLOTS;
  CAP: 2;
  BEATS: 8;

  -- traffic: with FIFO_CREDIT false the reader may choose in any cycle in
  -- which a choice is allowed, which covers every pattern of eg_ready;
  -- inputs below STEADY_INPUTS request in every cycle
  FIFO_CREDIT: false;
  STEADY_INPUTS: 0;
  UNUSED_GRANTS: false;

  -- pipeline offsets, derived from the cell length
  RECENT: BEATS - 3;
  WRITE_BLOCK: BEATS - 1;
  READ_FIRST: BEATS + 4;
  READ_BLOCK: READ_FIRST + BEATS - 5;
  FIFO_FIRST: READ_FIRST + 1;
  READ_DONE: READ_FIRST + BEATS;
  READS: READ_DONE / BEATS + 1;
  FIFO_BEATS: 3 * BEATS;

type
  input_t: 0..INPUTS-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  count_t: 0..POOL;
  place_t: 0..CAP-1;
  owner_t: enum { FREE, WRITING, QUEUED, READING };
  meeting_t: enum { SAME_CYCLE, NEXT_CYCLE };

  -- a cell's token names its input and its place among that input's cells
  -- in the block, so that the next cell to leave is always place 0
  token_t: record
    source: input_t;
    place: place_t;
  end;

  pointer_t: record
    bank: bank_t;
    slot: slot_t;
  end;

  grant_t: record
    row: input_t;
    bank: bank_t;
    slot: slot_t;
  end;

  writer_t: record
    row: input_t;
    slot: slot_t;
    beat: beat_t;
  end;

  write_reg_t: record
    row: input_t;
    slot: slot_t;
    token: token_t;
    first: boolean;
    last: boolean;
  end;

  linking_t: record
    row: input_t;
    bank: bank_t;
    slot: slot_t;
    good: boolean;
  end;

  read_t: record
    bank: bank_t;
    slot: slot_t;
    age: 1..READ_DONE;
  end;

  state_t: record
    -- ingress ports
    request_pin: array[input_t] of boolean;
    stream_beat: array[input_t] of beat_t;
    stream_token: array[input_t] of token_t;
    cells_in: array[input_t] of 0..CAP;

    -- allocator
    request: array[input_t] of boolean;
    eligible: array[input_t] of boolean;
    recent: array[input_t] of 1..RECENT;
    grant: grant_t;
    grant_pointer: input_t;
    write_busy: array[bank_t] of 1..WRITE_BLOCK;
    read_busy: array[bank_t] of 1..READ_BLOCK;
    count: array[input_t] of count_t;

    -- write path
    held: grant_t;
    capture: array[input_t] of token_t;
    writer: array[bank_t] of writer_t;
    write_reg: array[bank_t] of write_reg_t;
    write_good: array[bank_t] of boolean;
    linking: linking_t;

    -- free pool and memory
    free: array[bank_t] of array[slot_t] of boolean;
    next_free: array[bank_t] of slot_t;
    fuller: array[bank_t] of array[bank_t] of boolean;
    data: array[bank_t] of array[slot_t] of token_t;
    whole: array[bank_t] of array[slot_t] of boolean;

    -- queues
    head: array[input_t] of pointer_t;
    tail: array[input_t] of pointer_t;
    queued: array[input_t] of count_t;
    link: array[bank_t] of array[slot_t] of pointer_t;
    advance: input_t;

    -- reader and egress
    read_gap: 1..BEATS-1;
    read_pointer: input_t;
    reads: array[0..READS-1] of read_t;
    fifo: 0..FIFO_BEATS;
    stream: boolean;

    -- checker state
    owner: array[bank_t] of array[slot_t] of owner_t;
    holder: array[bank_t] of array[slot_t] of input_t;
    meeting: meeting_t;
  end;

var
  s: state_t;

function committed(): 0..FIFO_BEATS + READS * BEATS;
var total: 0..FIFO_BEATS + READS * BEATS;
begin
  total := s.fifo;
  for k: 0..READS-1 do
    if !isundefined(s.reads[k].age) then
      if s.reads[k].age <= FIFO_FIRST then
        total := total + BEATS;
      else
        total := total + BEATS - (s.reads[k].age - FIFO_FIRST);
      end;
    end;
  end;
  return total;
end;

function held_by(i: input_t): count_t;
var total: count_t;
begin
  total := 0;
  for b: bank_t do
    for k: slot_t do
      if s.owner[b][k] = WRITING | s.owner[b][k] = QUEUED then
        if s.holder[b][k] = i then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

function available(b: bank_t): boolean;
begin
  return !isundefined(s.next_free[b]) & isundefined(s.write_busy[b]) & isundefined(s.read_busy[b]);
end;

function granted(i: input_t): boolean;
begin
  if isundefined(s.grant.row) then
    return false;
  end;
  return s.grant.row = i;
end;

function writing_reference(b: bank_t; k: slot_t): boolean;
begin
  if !isundefined(s.grant.row) then
    if s.grant.bank = b & s.grant.slot = k then return true; end;
  end;
  if !isundefined(s.held.row) then
    if s.held.bank = b & s.held.slot = k then return true; end;
  end;
  if !isundefined(s.writer[b].row) then
    if s.writer[b].slot = k then return true; end;
  end;
  if !isundefined(s.write_reg[b].row) then
    if s.write_reg[b].slot = k then return true; end;
  end;
  if !isundefined(s.linking.row) then
    if s.linking.bank = b & s.linking.slot = k then return true; end;
  end;
  return false;
end;

function reading_reference(b: bank_t; k: slot_t): boolean;
begin
  for r: 0..READS-1 do
    if !isundefined(s.reads[r].age) then
      if s.reads[r].bank = b & s.reads[r].slot = k & s.reads[r].age < READ_FIRST + BEATS then
        return true;
      end;
    end;
  end;
  return false;
end;

function queues_consistent(): boolean;
var
  cell: pointer_t;
  seen: array[bank_t] of array[slot_t] of boolean;
  total: count_t;
begin
  total := 0;
  for b: bank_t do
    for k: slot_t do
      seen[b][k] := false;
      if s.owner[b][k] = QUEUED then
        total := total + 1;
      end;
    end;
  end;
  for i: input_t do
    if s.queued[i] > 0 then
      cell := s.head[i];
      if isundefined(cell.bank) then return false; end;
      if !isundefined(s.advance) then
        if s.advance = i then
          cell := s.link[cell.bank][cell.slot];
          if isundefined(cell.bank) then return false; end;
        end;
      end;
      for step := 1 to POOL do
        if step <= s.queued[i] then
          if seen[cell.bank][cell.slot] then return false; end;
          seen[cell.bank][cell.slot] := true;
          if s.owner[cell.bank][cell.slot] != QUEUED then return false; end;
          if s.holder[cell.bank][cell.slot] != i then return false; end;
          if total = 0 then return false; end;
          total := total - 1;
          if step = s.queued[i] then
            if cell.bank != s.tail[i].bank | cell.slot != s.tail[i].slot then return false; end;
          else
            cell := s.link[cell.bank][cell.slot];
            if isundefined(cell.bank) then return false; end;
          end;
        end;
      end;
    end;
  end;
  return total = 0;
end;

function free_slots(b: bank_t): 0..SLOTS;
var total: 0..SLOTS;
begin
  total := 0;
  for k: slot_t do
    if s.free[b][k] then
      total := total + 1;
    end;
  end;
  return total;
end;

-- bank c is picked ahead of bank b when it had more free slots, or as many
-- and a lower number
function ahead(c: bank_t; b: bank_t): boolean;
begin
  if c < b then
    return s.fuller[b][c];
  elsif c > b then
    return !s.fuller[c][b];
  end;
  return false;
end;

procedure release(var n: state_t; b: bank_t; k: slot_t);
begin
  n.free[b][k] := true;
  n.owner[b][k] := FREE;
  undefine n.holder[b][k];
  undefine n.data[b][k];
  undefine n.whole[b][k];
  undefine n.link[b][k];
end;

-- a cell of input i has left, so every later cell of i moves up one place
procedure move_up(var token: token_t; i: input_t);
begin
  if !isundefined(token.source) then
    if token.source = i then
      assert token.place > 0 "a later cell of the input holds place 0";
      token.place := token.place - 1;
    end;
  end;
end;

startstate "reset"
begin
  undefine s;
  for i: input_t do
    s.request_pin[i] := false;
    s.cells_in[i] := 0;
    s.request[i] := false;
    s.eligible[i] := false;
    s.count[i] := 0;
    s.queued[i] := 0;
  end;
  s.grant_pointer := INPUTS-1;
  s.read_pointer := INPUTS-1;
  for b: bank_t do
    s.next_free[b] := 0;
    for c: bank_t do
      if c < b then
        s.fuller[b][c] := true;
      end;
    end;
    for k: slot_t do
      s.free[b][k] := true;
      s.owner[b][k] := FREE;
    end;
  end;
  s.fifo := 0;
  s.stream := false;
end;

ruleset raise0: boolean; raise1: boolean; use: boolean; ready: boolean do
rule "cycle"
  -- a port raises its request when a cell arrives and keeps it until granted
  (raise0 | STEADY_INPUTS < 1 & (!s.request_pin[0] | granted(0))) &
  (raise1 | STEADY_INPUTS < 2 & (!s.request_pin[1] | granted(1))) &
  (use = !isundefined(s.grant.row) | UNUSED_GRANTS & !use) &
  (ready | (FIFO_CREDIT ? s.stream : isundefined(s.read_gap) & s.queued[0] + s.queued[1] > 0))
==>
var
  n: state_t;
  pick: input_t;
  bank: bank_t;
  cell: pointer_t;
  chose: boolean;
  chosen: input_t;
  take: boolean;
  push: boolean;
  reading: boolean;
begin
  n := s;

  -- ingress ports: a granted port drives eight beats from the next cycle,
  -- or keeps its row idle for them when it does not use the grant
  for i: input_t do
    if !isundefined(s.stream_beat[i]) then
      if s.stream_beat[i] = BEATS-1 then
        undefine n.stream_beat[i];
        undefine n.stream_token[i];
      else
        n.stream_beat[i] := s.stream_beat[i] + 1;
      end;
    end;
  end;
  if !isundefined(s.grant.row) then
    alias i: s.grant.row do
      assert isundefined(s.stream_beat[i]) | s.stream_beat[i] = BEATS-1
        "input granted again within eight cycles";
      n.stream_beat[i] := 0;
      undefine n.stream_token[i];
      if use then
        n.stream_token[i].source := i;
        n.stream_token[i].place := s.cells_in[i];
        n.cells_in[i] := s.cells_in[i] + 1;
      end;
    end;
  end;

  -- row capture
  for i: input_t do
    if isundefined(s.stream_token[i].source) then
      undefine n.capture[i];
    else
      n.capture[i] := s.stream_token[i];
    end;
  end;

  -- bank exclusivity
  for b: bank_t do
    reading := false;
    for k: 0..READS-1 do
      if !isundefined(s.reads[k].age) then
        if s.reads[k].bank = b & s.reads[k].age >= READ_FIRST & s.reads[k].age < READ_FIRST + BEATS then
          assert !reading "two reads on one bank";
          reading := true;
        end;
      end;
    end;
    assert !(reading & !isundefined(s.write_reg[b].row)) "a write and a read on one bank";
  end;

  -- bank write registers into the memory, and the link stage after the last beat
  undefine n.linking;
  for b: bank_t do
    if !isundefined(s.write_reg[b].row) then
      alias w: s.write_reg[b] do
        assert s.owner[b][w.slot] = WRITING "write into a slot not owned by a write";
        if w.first then
          n.write_good[b] := !isundefined(w.token.source);
          if isundefined(w.token.source) then
            undefine n.data[b][w.slot];
            n.whole[b][w.slot] := false;
          else
            n.data[b][w.slot] := w.token;
            n.whole[b][w.slot] := true;
          end;
        else
          n.write_good[b] := s.write_good[b] & !isundefined(w.token.source);
          if isundefined(w.token.source) | isundefined(s.data[b][w.slot].source) then
            n.whole[b][w.slot] := false;
          elsif s.data[b][w.slot].source != w.token.source | s.data[b][w.slot].place != w.token.place then
            n.whole[b][w.slot] := false;
          end;
        end;
        if w.last then
          assert isundefined(n.linking.row) "two cells reach the link stage together";
          n.linking.row := w.row;
          n.linking.bank := b;
          n.linking.slot := w.slot;
          n.linking.good := n.write_good[b];
          undefine n.write_good[b];
        end;
      end;
    end;
  end;

  -- writer select and slot, loaded at G + 2, and the write registers behind them
  for b: bank_t do
    if isundefined(s.writer[b].row) then
      undefine n.write_reg[b];
    else
      alias w: s.writer[b] do
        n.write_reg[b].row := w.row;
        n.write_reg[b].slot := w.slot;
        n.write_reg[b].first := w.beat = 0;
        n.write_reg[b].last := w.beat = BEATS-1;
        if isundefined(s.capture[w.row].source) then
          undefine n.write_reg[b].token;
        else
          n.write_reg[b].token := s.capture[w.row];
        end;
        if w.beat = BEATS-1 then
          undefine n.writer[b];
        else
          n.writer[b].beat := w.beat + 1;
        end;
      end;
    end;
  end;
  undefine n.held;
  if !isundefined(s.held.row) then
    assert isundefined(n.writer[s.held.bank].row) "writer select changes inside a cell";
    n.writer[s.held.bank].row := s.held.row;
    n.writer[s.held.bank].slot := s.held.slot;
    n.writer[s.held.bank].beat := 0;
  end;
  if !isundefined(s.grant.row) then
    n.held := s.grant;
  end;

  -- read choice from the registered queue counts
  chose := false;
  undefine chosen;
  if isundefined(s.read_gap) & (FIFO_CREDIT ? committed() + BEATS <= FIFO_BEATS : ready) then
    for step := INPUTS to 1 by -1 do
      if s.queued[(s.read_pointer + step) % INPUTS] > 0 then
        chosen := (s.read_pointer + step) % INPUTS;
        chose := true;
      end;
    end;
  end;

  -- link or drop in G + 11, noting when it meets a choice that empties the queue
  undefine n.meeting;
  if !isundefined(s.linking.row) then
    if s.linking.good & s.queued[s.linking.row] = 1 & chose then
      if chosen = s.linking.row then
        n.meeting := SAME_CYCLE;
      end;
    end;
    if s.linking.good & s.queued[s.linking.row] = 0 & s.read_pointer = s.linking.row
       & !isundefined(s.reads[0].age) then
      if s.reads[0].age = 1 then
        n.meeting := NEXT_CYCLE;
      end;
    end;
  end;
  if !isundefined(s.linking.row) then
    alias l: s.linking do
      assert s.owner[l.bank][l.slot] = WRITING "link of a slot not owned by a write";
      if l.good then
        cell.bank := l.bank;
        cell.slot := l.slot;
        n.owner[l.bank][l.slot] := QUEUED;
        undefine n.link[l.bank][l.slot];
        if s.queued[l.row] = 0 then
          n.head[l.row] := cell;
        else
          n.link[s.tail[l.row].bank][s.tail[l.row].slot] := cell;
        end;
        n.tail[l.row] := cell;
        n.queued[l.row] := s.queued[l.row] + 1;
      else
        release(n, l.bank, l.slot);
        n.count[l.row] := s.count[l.row] - 1;
      end;
    end;
  end;

  -- head advance through the link, one cycle after a choice
  undefine n.advance;
  if !isundefined(s.advance) then
    alias h: s.head[s.advance] do
      assert !isundefined(s.link[h.bank][h.slot].bank) "head advances through an empty link";
      n.head[s.advance] := s.link[h.bank][h.slot];
      undefine n.link[h.bank][h.slot];
    end;
  end;

  if chose then
    cell := s.head[chosen];
    assert s.owner[cell.bank][cell.slot] = QUEUED "read choice of a slot that is not queued";
    assert !isundefined(s.data[cell.bank][cell.slot].source) "read choice of a slot never written";
    assert s.data[cell.bank][cell.slot].source = chosen "cell read with beats of another input";
    assert s.data[cell.bank][cell.slot].place = 0 "cells of one input out of order";
    assert s.whole[cell.bank][cell.slot] "cell read with beats of two cells";
    n.owner[cell.bank][cell.slot] := READING;
    undefine n.holder[cell.bank][cell.slot];
    undefine n.data[cell.bank][cell.slot];
    undefine n.whole[cell.bank][cell.slot];
    n.queued[chosen] := n.queued[chosen] - 1;
    n.count[chosen] := n.count[chosen] - 1;
    if n.queued[chosen] > 0 then
      n.advance := chosen;
    else
      undefine n.head[chosen];
      undefine n.tail[chosen];
    end;
    n.read_busy[cell.bank] := READ_BLOCK;
    n.read_pointer := chosen;
    n.read_gap := 1;
    n.cells_in[chosen] := n.cells_in[chosen] - 1;
    for i: input_t do
      move_up(n.stream_token[i], chosen);
      move_up(n.capture[i], chosen);
    end;
    for b: bank_t do
      if !isundefined(n.write_reg[b].row) then
        move_up(n.write_reg[b].token, chosen);
      end;
      for k: slot_t do
        move_up(n.data[b][k], chosen);
      end;
    end;
  end;

  -- reads in flight: the slot is freed after beat 7 is read
  push := false;
  for k: 0..READS-1 do
    if !isundefined(s.reads[k].age) then
      alias r: s.reads[k] do
        assert !(chose & k = READS-1) "more reads in flight than the pipeline holds";
        if r.age = READ_FIRST + BEATS - 1 then
          assert s.owner[r.bank][r.slot] = READING "read of a slot not owned by the reader";
          release(n, r.bank, r.slot);
        end;
        if r.age > FIFO_FIRST - 1 then
          push := true;
        end;
        -- without the fifo a read is done after its last beat
        if r.age = READ_DONE | !FIFO_CREDIT & r.age = READ_FIRST + BEATS - 1 then
          undefine n.reads[chose ? k + 1 : k];
        else
          n.reads[chose ? k + 1 : k] := r;
          n.reads[chose ? k + 1 : k].age := r.age + 1;
        end;
      end;
    end;
  end;
  if chose then
    n.reads[0].bank := cell.bank;
    n.reads[0].slot := cell.slot;
    n.reads[0].age := 1;
  end;
  if !isundefined(s.read_gap) then
    if s.read_gap = BEATS-1 then
      undefine n.read_gap;
    else
      n.read_gap := s.read_gap + 1;
    end;
  end;

  -- egress fifo and stream register
  if FIFO_CREDIT then
    take := !s.stream | ready;
    if take then
      n.stream := s.fifo > 0;
    end;
    n.fifo := s.fifo - (take & s.fifo > 0 ? 1 : 0) + (push ? 1 : 0);
  end;

  -- allocation
  undefine n.grant;
  undefine pick;
  for step := INPUTS to 1 by -1 do
    if s.eligible[(s.grant_pointer + step) % INPUTS] & !granted((s.grant_pointer + step) % INPUTS) then
      pick := (s.grant_pointer + step) % INPUTS;
    end;
  end;
  undefine bank;
  for b: bank_t do
    if available(b) then
      if !exists c: bank_t do available(c) & ahead(c, b) end then
        bank := b;
      end;
    end;
  end;
  for b: bank_t do
    if !isundefined(s.write_busy[b]) then
      if s.write_busy[b] = 1 then undefine n.write_busy[b]; else n.write_busy[b] := s.write_busy[b] - 1; end;
    end;
    if !isundefined(s.read_busy[b]) & !(chose & cell.bank = b) then
      if s.read_busy[b] = 1 then undefine n.read_busy[b]; else n.read_busy[b] := s.read_busy[b] - 1; end;
    end;
  end;
  if !isundefined(pick) & !isundefined(bank) then
    alias k: s.next_free[bank] do
      assert s.count[pick] < CAP "grant at the cap";
      assert s.owner[bank][k] = FREE "grant of a slot that is not free";
      n.grant.row := pick;
      n.grant.bank := bank;
      n.grant.slot := k;
      n.grant_pointer := pick;
      n.count[pick] := n.count[pick] + 1;
      n.free[bank][k] := false;
      n.owner[bank][k] := WRITING;
      n.holder[bank][k] := pick;
      n.write_busy[bank] := WRITE_BLOCK;
    end;
  end;

  -- registered eligibility and request
  for i: input_t do
    n.eligible[i] := s.request[i] & s.count[i] < CAP & isundefined(s.recent[i]) & !granted(i);
    if granted(i) then
      n.recent[i] := RECENT;
    elsif !isundefined(s.recent[i]) then
      if s.recent[i] = 1 then undefine n.recent[i]; else n.recent[i] := s.recent[i] - 1; end;
    end;
    n.request[i] := s.request_pin[i];
    if !s.request_pin[i] | granted(i) then
      n.request_pin[i] := i = 0 ? raise0 : raise1;
    end;
  end;

  -- next-free slot and bank ranking, registered from the bitmap at the start
  -- of the cycle
  for b: bank_t do
    for c: bank_t do
      if c < b then
        n.fuller[b][c] := free_slots(c) >= free_slots(b);
      end;
    end;
    undefine n.next_free[b];
    for k := SLOTS-1 to 0 by -1 do
      if s.free[b][k] then
        n.next_free[b] := k;
      end;
    end;
  end;

  s := n;
end;
end;

invariant "free bitmap matches ownership"
  forall b: bank_t do forall k: slot_t do
    s.free[b][k] = (s.owner[b][k] = FREE)
  end end;

invariant "every write-owned slot is in the write pipeline"
  forall b: bank_t do forall k: slot_t do
    (s.owner[b][k] = WRITING) = writing_reference(b, k)
  end end;

invariant "every read-owned slot has one read in flight"
  forall b: bank_t do forall k: slot_t do
    (s.owner[b][k] = READING) = reading_reference(b, k)
  end end;

invariant "queues hold exactly the queued slots"
  queues_consistent();

invariant "count is the cells granted and neither chosen nor dropped"
  forall i: input_t do
    s.count[i] = held_by(i)
  end;

invariant "no cell that a port sent is dropped"
  forall i: input_t do
    s.cells_in[i] <= s.count[i]
  end;

invariant "egress fifo never overflows"
  !FIFO_CREDIT | committed() <= FIFO_BEATS;

-- with the free choice the reader can always choose again by construction,
-- so the property means something only with the fifo credit
liveness "the reader always gets to choose again"
  !FIFO_CREDIT | s.queued[0] + s.queued[1] = 0 | !isundefined(s.read_gap);

cover "a one-cell queue is chosen while its next cell is linked"
  isundefined(s.meeting) ? false : s.meeting = SAME_CYCLE;

cover "a cell is linked into a queue emptied by the choice one cycle before"
  isundefined(s.meeting) ? false : s.meeting = NEXT_CYCLE;

cover "a bank is granted again for the window right after its previous one"
  exists b: bank_t do
    (isundefined(s.held.row) | isundefined(s.writer[b].row)) ? false
      : s.held.bank = b & s.writer[b].beat = BEATS-1
  end;

cover "a read window starts right after a write window on its bank"
  exists b: bank_t do exists r: 0..READS-1 do
    (isundefined(s.write_reg[b].row) ? false : s.write_reg[b].last)
    & (isundefined(s.reads[r].age) ? false : s.reads[r].bank = b & s.reads[r].age = READ_FIRST - 1)
  end end;

cover "every slot is held"
  forall b: bank_t do forall k: slot_t do s.owner[b][k] != FREE end end;

cover "an eligible input waits for a bank"
  exists i: input_t do s.eligible[i] & !granted(i) end
  & forall b: bank_t do
      isundefined(s.next_free[b]) | !isundefined(s.write_busy[b]) | !isundefined(s.read_busy[b])
    end;

-- with every input requesting in every cycle the banks stay even, and the
-- ranking never passes over the lower bank
cover "a higher bank with more free slots ranks ahead of an available lower one"
  STEADY_INPUTS = INPUTS
  | (exists i: input_t do s.eligible[i] & !granted(i) end
     & exists c: bank_t do exists b: bank_t do
         b < c & available(b) & available(c) & !s.fuller[c][b]
       end end);

cover "an unused grant is dropped"
  !UNUSED_GRANTS | (isundefined(s.linking.row) ? false : !s.linking.good);

cover "the egress fifo is full"
  !FIFO_CREDIT | committed() = FIFO_BEATS;
