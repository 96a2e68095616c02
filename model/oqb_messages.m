const
  PORTS: 2;
  MARKS: 2;
  BEATS: 8;
  RECENT: 5;
  SWITCH_AFTER: 5;
  DECIDE_BY: 4;
  LINK_DELAY: 3;
  GRANT_DELAY: 3;

type
  port_t: 0..PORTS-1;
  port_or_none: 0..PORTS;
  mark_t: 0..MARKS-1;
  beat_t: 0..BEATS-1;
  column_t: enum { OWN, OTHER };
  phase_t: enum { IDLE, WANT_OWN, WANT_OTHER, DECIDING };
  decision_t: enum { KEEP, TO_OWN, TO_OTHER, TO_NONE };
  fault_t: enum { GOOD, UNUSED, GAP, NO_START, EARLY_END, BAD_DEST };

  -- what the row carries in one cycle; column, mark and intact are
  -- checker fields that travel with the beat
  beat_msg_t: record
    start: boolean;
    last: boolean;
    dest_ok: boolean;
    column: column_t;
    mark: mark_t;
    intact: boolean;
  end;

  stream_t: record
    column: column_t;
    fault: fault_t;
    mark: mark_t;
    beat: beat_t;
  end;

  check_t: record
    beat: beat_t;
    good: boolean;
    column: column_t;
    mark: mark_t;
    intact: boolean;
  end;

  decide_t: record
    wait: 1..LINK_DELAY;
    good: boolean;
    column: column_t;
    mark: mark_t;
    intact: boolean;
  end;

var
  -- ingress ports
  phase: array[port_t] of phase_t;
  previous: array[port_t] of column_t;
  req_own: array[port_t] of boolean;
  req_other: array[port_t] of boolean;
  since_grant: array[port_t] of 1..BEATS;
  stream: array[port_t] of stream_t;
  next_mark: array[port_t] of mark_t;

  -- the other column, reduced to the age of the request it may grant
  other_pin: array[port_t] of array[1..GRANT_DELAY] of boolean;

  -- this column
  request: array[port_t] of boolean;
  eligible: array[port_t] of boolean;
  recent: array[port_t] of 1..RECENT;
  grant: port_t;
  grant_pointer: port_t;
  window: array[port_t] of check_t;
  deciding: array[port_t] of decide_t;

  -- checker state
  expect_mark: array[port_t] of mark_t;

  -- head-cell decisions of the ports for the coming cycle
  decided: boolean;
  decision: array[port_t] of decision_t;

function row_beat(i: port_t): beat_msg_t;
var msg: beat_msg_t;
begin
  undefine msg;
  if !isundefined(stream[i].beat) then
    alias st: stream[i] do
      if !(st.fault = GAP & st.beat = 3) then
        msg.start := st.beat = 0 & st.fault != NO_START;
        msg.last := (st.beat = BEATS-1 & st.fault != EARLY_END) | (st.beat = BEATS-2 & st.fault = EARLY_END);
        msg.dest_ok := st.column = OWN & st.fault != BAD_DEST;
        msg.column := st.column;
        msg.intact := st.fault = GOOD & st.column = OWN;
        if st.column = OWN & st.fault = GOOD then
          msg.mark := st.mark;
        end;
      end;
    end;
  end;
  return msg;
end;

function streaming(i: port_t): boolean;
begin
  if isundefined(stream[i].beat) then
    return false;
  end;
  return stream[i].beat != BEATS-1;
end;

function own_granted(i: port_t): boolean;
begin
  if isundefined(grant) then
    return false;
  end;
  return grant = i;
end;

function any_eligible(): boolean;
begin
  return exists i: port_t do eligible[i] & !own_granted(i) end;
end;

function other_may_grant(i: port_t): boolean;
begin
  if !other_pin[i][GRANT_DELAY] then
    return false;
  end;
  if isundefined(since_grant[i]) then
    return true;
  end;
  return previous[i] = OWN | since_grant[i] = BEATS;
end;

startstate "reset"
begin
  undefine phase;
  undefine previous;
  undefine since_grant;
  undefine stream;
  undefine recent;
  undefine grant;
  undefine window;
  undefine deciding;
  undefine decision;
  for i: port_t do
    phase[i] := IDLE;
    req_own[i] := false;
    req_other[i] := false;
    next_mark[i] := 0;
    expect_mark[i] := 0;
    for k: 1..GRANT_DELAY do other_pin[i][k] := false; end;
    request[i] := false;
    eligible[i] := false;
  end;
  grant_pointer := PORTS-1;
  decided := false;
end;

ruleset decide0: decision_t; decide1: decision_t do
rule "ports decide"
  -- a port decides only while it has no head cell or has just been granted,
  -- and a granted port decides by G + 4 so that a lowered request is low by G + 5
  !decided &
  (decide0 = KEEP | phase[0] = IDLE | phase[0] = DECIDING) &
  (decide1 = KEEP | phase[1] = IDLE | phase[1] = DECIDING) &
  (decide0 != KEEP | phase[0] != DECIDING | since_grant[0] < DECIDE_BY) &
  (decide1 != KEEP | phase[1] != DECIDING | since_grant[1] < DECIDE_BY)
==>
begin
  decision[0] := decide0;
  decision[1] := decide1;
  decided := true;
end;
end;

ruleset fault: fault_t; other: port_or_none; bank: boolean do
rule "cycle"
  -- the framing check is the same for every row, so only port 1 sends
  -- faulty cells and unused grants, to keep the state space small
  decided &
  (fault = GOOD | own_granted(1)) &
  (other = PORTS | other_may_grant(other)) &
  (bank | any_eligible())
==>
var
  n_phase: array[port_t] of phase_t;
  n_previous: array[port_t] of column_t;
  n_req_own: array[port_t] of boolean;
  n_req_other: array[port_t] of boolean;
  n_since: array[port_t] of 1..BEATS;
  n_stream: array[port_t] of stream_t;
  n_next_mark: array[port_t] of mark_t;
  n_other_pin: array[port_t] of array[1..GRANT_DELAY] of boolean;
  n_eligible: array[port_t] of boolean;
  n_recent: array[port_t] of 1..RECENT;
  n_grant: port_t;
  n_pointer: port_t;
  n_window: array[port_t] of check_t;
  n_deciding: array[port_t] of decide_t;
  msg: beat_msg_t;
  pick: port_t;
begin
  n_phase := phase;
  n_previous := previous;
  n_since := since_grant;
  n_next_mark := next_mark;
  undefine n_deciding;

  -- ports: streams in progress
  for i: port_t do
    if isundefined(stream[i].beat) then
      undefine n_stream[i];
    elsif stream[i].beat = BEATS-1 then
      undefine n_stream[i];
    else
      n_stream[i] := stream[i];
      n_stream[i].beat := stream[i].beat + 1;
    end;
    if !isundefined(since_grant[i]) then
      if since_grant[i] < BEATS then
        n_since[i] := since_grant[i] + 1;
      end;
    end;
  end;

  -- ports: a grant from this column
  if !isundefined(grant) then
    assert phase[grant] = WANT_OWN "grant to a port that has no cell for this column";
    assert !streaming(grant) "grant to a port that is still streaming";
    n_phase[grant] := DECIDING;
    n_previous[grant] := OWN;
    n_since[grant] := 1;
    if fault != UNUSED then
      n_stream[grant].column := OWN;
      n_stream[grant].fault := fault;
      n_stream[grant].beat := 0;
      undefine n_stream[grant].mark;
      if fault = GOOD then
        n_stream[grant].mark := next_mark[grant];
        n_next_mark[grant] := (next_mark[grant] + 1) % MARKS;
      end;
    end;
  end;

  -- ports: a grant from the other column
  if other != PORTS then
    assert phase[other] = WANT_OTHER "grant from the other column to a port that has no cell for it";
    assert !streaming(other) "grants from two columns overlap on one row";
    assert !own_granted(other) "grants from two columns in one cycle";
    n_phase[other] := DECIDING;
    n_previous[other] := OTHER;
    n_since[other] := 1;
    n_stream[other].column := OTHER;
    n_stream[other].fault := GOOD;
    undefine n_stream[other].mark;
    n_stream[other].beat := 0;
  end;

  -- ports: head cell and request pins for the next cycle
  for i: port_t do
    if n_phase[i] = DECIDING & phase[i] = DECIDING then
      if decision[i] = TO_OWN then n_phase[i] := WANT_OWN; end;
      if decision[i] = TO_OTHER then n_phase[i] := WANT_OTHER; end;
      if decision[i] = TO_NONE then n_phase[i] := IDLE; end;
    elsif phase[i] = IDLE then
      if decision[i] = TO_OWN then n_phase[i] := WANT_OWN; end;
      if decision[i] = TO_OTHER then n_phase[i] := WANT_OTHER; end;
    end;

    -- an undecided port keeps its last request up; a request to a column
    -- other than the last grant's is raised no earlier than G + 5
    n_req_own[i] := n_phase[i] = WANT_OWN
                    & (isundefined(n_since[i]) | n_previous[i] = OWN | n_since[i] >= SWITCH_AFTER)
                    | n_phase[i] = DECIDING & n_previous[i] = OWN;
    n_req_other[i] := n_phase[i] = WANT_OTHER
                      & (isundefined(n_since[i]) | n_previous[i] = OTHER | n_since[i] >= SWITCH_AFTER)
                      | n_phase[i] = DECIDING & n_previous[i] = OTHER;
    assert !(n_req_own[i] & n_req_other[i]) "port requests two columns";
    n_other_pin[i][1] := req_other[i];
    for k: 2..GRANT_DELAY do
      n_other_pin[i][k] := other_pin[i][k-1];
    end;
  end;

  -- row capture and framing check, only in the eight cycles after a grant
  for i: port_t do
    msg := row_beat(i);
    undefine n_window[i];
    if !isundefined(window[i].beat) then
      alias w: window[i] do
        n_window[i] := w;
        if isundefined(msg.start) then
          n_window[i].good := false;
          n_window[i].intact := false;
        elsif w.beat = 0 then
          n_window[i].good := msg.start & !msg.last & msg.dest_ok;
          n_window[i].column := msg.column;
          n_window[i].intact := msg.intact;
          if !isundefined(msg.mark) then
            n_window[i].mark := msg.mark;
          end;
        else
          n_window[i].good := w.good & !msg.start & (msg.last = (w.beat = BEATS-1));
          n_window[i].intact := w.intact & msg.intact;
        end;
        if w.beat = BEATS-1 then
          n_deciding[i].wait := LINK_DELAY;
          n_deciding[i].good := n_window[i].good;
          n_deciding[i].intact := n_window[i].intact;
          if !isundefined(n_window[i].column) then
            n_deciding[i].column := n_window[i].column;
          end;
          if !isundefined(n_window[i].mark) then
            n_deciding[i].mark := n_window[i].mark;
          end;
          undefine n_window[i];
        else
          n_window[i].beat := w.beat + 1;
        end;
      end;
    end;
    if own_granted(i) then
      assert isundefined(n_window[i].beat) "grant while the row is still being captured";
      n_window[i].beat := 0;
      n_window[i].good := true;
      n_window[i].intact := false;
    end;
  end;

  -- link or drop in G + 11
  for i: port_t do
    if !isundefined(deciding[i].wait) then
      assert isundefined(n_deciding[i].wait) "two cells of one port in the link stage";
      if deciding[i].wait = 1 then
        alias d: deciding[i] do
          if d.good then
            assert d.intact "a faulty cell is linked";
            assert d.column = OWN "a cell streamed for another column is linked";
            assert d.mark = expect_mark[i] "cells of one port linked out of order";
            expect_mark[i] := (expect_mark[i] + 1) % MARKS;
          else
            assert !d.intact "a good cell is dropped";
          end;
        end;
      else
        n_deciding[i] := deciding[i];
        n_deciding[i].wait := deciding[i].wait - 1;
      end;
    end;
  end;

  -- allocation; a bank may be unavailable in any cycle
  undefine n_grant;
  n_pointer := grant_pointer;
  undefine pick;
  for step := PORTS to 1 by -1 do
    if eligible[(grant_pointer + step) % PORTS] & !own_granted((grant_pointer + step) % PORTS) then
      pick := (grant_pointer + step) % PORTS;
    end;
  end;
  if !isundefined(pick) & bank then
    n_grant := pick;
    n_pointer := pick;
  end;

  -- registered eligibility and request
  for i: port_t do
    n_eligible[i] := request[i] & isundefined(recent[i]) & !own_granted(i);
    if own_granted(i) then
      n_recent[i] := RECENT;
    elsif isundefined(recent[i]) then
      undefine n_recent[i];
    elsif recent[i] = 1 then
      undefine n_recent[i];
    else
      n_recent[i] := recent[i] - 1;
    end;
  end;

  phase := n_phase;
  previous := n_previous;
  since_grant := n_since;
  stream := n_stream;
  next_mark := n_next_mark;
  other_pin := n_other_pin;
  request := req_own;
  req_own := n_req_own;
  req_other := n_req_other;
  eligible := n_eligible;
  recent := n_recent;
  if isundefined(n_grant) then
    undefine grant;
  else
    grant := n_grant;
  end;
  grant_pointer := n_pointer;
  window := n_window;
  deciding := n_deciding;
  decided := false;
  undefine decision;
end;
end;

liveness "every request for this column is served"
  forall i: port_t do phase[i] != WANT_OWN end;

cover "a port is granted again as its last beat goes out"
  exists i: port_t do
    own_granted(i) & (isundefined(stream[i].beat) ? false : stream[i].beat = BEATS-1)
  end;

cover "a port streams for the other column right after a cell for this column"
  exists i: port_t do
    (isundefined(stream[i].beat) | isundefined(deciding[i].wait)) ? false
      : stream[i].column = OTHER & stream[i].beat = 0 & deciding[i].wait = LINK_DELAY
  end;

cover "a port switches to this column right after a cell for the other column"
  exists i: port_t do
    own_granted(i) & (isundefined(stream[i].beat) ? false : stream[i].column = OTHER & stream[i].beat = BEATS-1)
  end;

cover "a grant is unused"
  exists i: port_t do
    (isundefined(window[i].beat) ? false : window[i].beat = BEATS-1) & isundefined(stream[i].beat)
  end;

cover "a cell with a gap is dropped"
  exists i: port_t do
    (isundefined(stream[i].beat) ? false : stream[i].fault = GAP & stream[i].beat = BEATS-1)
  end;

cover "a cell without a start is dropped"
  exists i: port_t do
    (isundefined(stream[i].beat) ? false : stream[i].fault = NO_START & stream[i].beat = BEATS-1)
  end;

cover "a cell that ends early is dropped"
  exists i: port_t do
    (isundefined(stream[i].beat) ? false : stream[i].fault = EARLY_END & stream[i].beat = BEATS-1)
  end;

cover "a cell for another slice is dropped"
  exists i: port_t do
    (isundefined(stream[i].beat) ? false : stream[i].fault = BAD_DEST & stream[i].beat = BEATS-1)
  end;
