const
  PORTS: 2;
  COLUMNS: 2;
  MARKS: 2;
  BEATS: 8;
  RECENT: 5;
  DECIDE_BY: 4;
  LINK_DELAY: 3;

  -- traffic: ports below STEADY_PORTS always have a head cell; with FAULTS
  -- the last port also sends faulty cells and unused grants
  STEADY_PORTS: 0;
  FAULTS: true;

  -- A port granted in cycle G raises a request to another column no earlier
  -- than G + SWITCH_AFTER. The rule is 5, and at 1 the model must fail.
  SWITCH_AFTER: 5;

  -- decisions of a port besides a head cell for a column
  KEEP: COLUMNS;
  NONE: COLUMNS + 1;

type
  port_t: 0..PORTS-1;
  column_t: 0..COLUMNS-1;
  dest_t: 0..COLUMNS;         -- COLUMNS names a slice outside the model
  choice_t: 0..COLUMNS+1;
  mark_t: 0..MARKS-1;
  beat_t: 0..BEATS-1;
  phase_t: enum { IDLE, WANTING, DECIDING };
  fault_t: enum { GOOD, UNUSED, GAP, NO_START, EARLY_END, BAD_DEST };

  -- what a row carries in one cycle; column, mark and intact are checker
  -- fields that travel with the beat
  beat_msg_t: record
    start: boolean;
    last: boolean;
    dest: dest_t;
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

  port_state_t: record
    phase: phase_t;
    want: column_t;
    previous: column_t;
    since: 1..DECIDE_BY;
    req: array[column_t] of boolean;
    stream: stream_t;
    next_mark: array[column_t] of mark_t;
  end;

  window_t: record
    beat: beat_t;
    good: boolean;
    mark: mark_t;
    intact: boolean;
  end;

  link_t: record
    wait: 1..LINK_DELAY;
    good: boolean;
    mark: mark_t;
    intact: boolean;
  end;

  column_state_t: record
    request: array[port_t] of boolean;
    eligible: array[port_t] of boolean;
    recent: array[port_t] of 1..RECENT;
    grant: port_t;
    pointer: port_t;
    window: array[port_t] of window_t;
    linking: array[port_t] of link_t;
    expect_mark: array[port_t] of mark_t;
  end;

var
  ports: array[port_t] of port_state_t;
  columns: array[column_t] of column_state_t;

  -- head-cell decisions of the ports for the coming cycle
  decided: boolean;
  decision: array[port_t] of choice_t;

function granted(c: column_t; i: port_t): boolean;
begin
  if isundefined(columns[c].grant) then
    return false;
  end;
  return columns[c].grant = i;
end;

function granted_by_any(i: port_t): boolean;
begin
  return exists c: column_t do granted(c, i) end;
end;

function any_eligible(c: column_t): boolean;
begin
  return exists i: port_t do columns[c].eligible[i] & !granted(c, i) end;
end;

-- a port decides while it has no head cell, in the cycle of its grant, or
-- after it; a granted port decides by G + 4 so that a lowered request is low
-- by G + 5
function may_decide(i: port_t; d: choice_t): boolean;
begin
  alias p: ports[i] do
    if i < STEADY_PORTS & (d = NONE | d = KEEP & p.phase = IDLE) then
      return false;
    elsif d = KEEP then
      return p.phase != DECIDING | p.since < DECIDE_BY;
    elsif p.phase = IDLE then
      return d != NONE;
    elsif p.phase = DECIDING then
      return true;
    else
      return granted(p.want, i);
    end;
  end;
end;

function row_beat(i: port_t): beat_msg_t;
var msg: beat_msg_t;
begin
  undefine msg;
  alias st: ports[i].stream do
    if !isundefined(st.beat) & !(st.fault = GAP & st.beat = 3) then
      msg.start := st.beat = 0 & st.fault != NO_START;
      msg.last := (st.beat = BEATS-1 & st.fault != EARLY_END) | (st.beat = BEATS-2 & st.fault = EARLY_END);
      msg.dest := st.fault = BAD_DEST ? COLUMNS : st.column;
      msg.column := st.column;
      msg.intact := st.fault = GOOD;
      if st.fault = GOOD then
        msg.mark := st.mark;
      end;
    end;
  end;
  return msg;
end;

function last_beat_of(f: fault_t): boolean;
begin
  alias st: ports[PORTS-1].stream do
    if isundefined(st.beat) then
      return false;
    end;
    return st.fault = f & st.beat = BEATS-1;
  end;
end;

startstate "reset"
begin
  undefine ports;
  undefine columns;
  undefine decision;
  for i: port_t do
    ports[i].phase := IDLE;
    for c: column_t do
      ports[i].req[c] := false;
      ports[i].next_mark[c] := 0;
    end;
  end;
  for c: column_t do
    for i: port_t do
      columns[c].request[i] := false;
      columns[c].eligible[i] := false;
      columns[c].expect_mark[i] := 0;
    end;
    columns[c].pointer := PORTS-1;
  end;
  decided := false;
end;

ruleset decide0: choice_t; decide1: choice_t do
rule "ports decide"
  !decided & may_decide(0, decide0) & (PORTS = 1 ? decide1 = KEEP : may_decide(PORTS-1, decide1))
==>
begin
  decision[0] := decide0;
  decision[PORTS-1] := PORTS = 1 ? decide0 : decide1;
  decided := true;
end;
end;

ruleset fault: fault_t; open0: boolean; open1: boolean do
rule "cycle"
  -- the framing check is the same for every row, so only the last port sends
  -- faulty cells and unused grants, to keep the state space small
  decided &
  (fault = GOOD | FAULTS & granted_by_any(PORTS-1)) &
  (open0 | any_eligible(0)) &
  (open1 | any_eligible(1))
==>
var
  n_ports: array[port_t] of port_state_t;
  n_columns: array[column_t] of column_state_t;
  from: column_t;
  sent: fault_t;
  msg: beat_msg_t;
  pick: port_t;
  open: boolean;
begin
  n_ports := ports;
  n_columns := columns;

  -- ingress ports: streams in progress and cycles since the last grant
  for i: port_t do
    alias p: ports[i]; np: n_ports[i] do
      if !isundefined(p.stream.beat) then
        if p.stream.beat = BEATS-1 then
          undefine np.stream;
        else
          np.stream.beat := p.stream.beat + 1;
        end;
      end;
      if !isundefined(p.since) then
        if p.since = DECIDE_BY then
          undefine np.since;
          undefine np.previous;
        else
          np.since := p.since + 1;
        end;
      end;
    end;
  end;

  -- ingress ports: grants
  -- A port drives every granted cell in the eight cycles after its grant, so
  -- a grant that comes while the port still streams takes the row over.
  for i: port_t do
    alias p: ports[i]; np: n_ports[i] do
      undefine from;
      for c: column_t do
        if granted(c, i) then
          assert isundefined(from) "grants from two columns in one cycle";
          assert p.phase = WANTING & (isundefined(p.want) ? false : p.want = c)
            "grant from a column for which the port has no head cell";
          from := c;
        end;
      end;
      if !isundefined(from) then
        sent := i = PORTS-1 ? fault : GOOD;
        np.phase := DECIDING;
        undefine np.want;
        np.previous := from;
        np.since := 1;
        if sent != UNUSED then
          np.stream.column := from;
          np.stream.fault := sent;
          np.stream.beat := 0;
          undefine np.stream.mark;
          if sent = GOOD then
            np.stream.mark := p.next_mark[from];
            np.next_mark[from] := (p.next_mark[from] + 1) % MARKS;
          end;
        end;
      end;

      -- head cell and request pins for the next cycle
      if decision[i] = NONE then
        np.phase := IDLE;
        undefine np.want;
      elsif decision[i] != KEEP then
        np.phase := WANTING;
        np.want := decision[i];
      end;
      for c: column_t do
        np.req[c] := np.phase = WANTING & (isundefined(np.want) ? false : np.want = c)
                     & (isundefined(np.since) | (isundefined(np.previous) ? false : np.previous = c)
                        | (isundefined(np.since) ? false : np.since >= SWITCH_AFTER))
                     | np.phase = DECIDING & (isundefined(np.previous) ? false : np.previous = c);
      end;
      assert !exists c: column_t do exists e: column_t do c != e & np.req[c] & np.req[e] end end
        "port requests two columns";
    end;
  end;

  for c: column_t do
    alias col: columns[c]; ncol: n_columns[c] do

      -- link or drop in G + 11
      for i: port_t do
        undefine ncol.linking[i];
        if !isundefined(col.linking[i].wait) then
          alias d: col.linking[i] do
            if d.wait = 1 then
              if d.good then
                assert d.intact "a faulty cell is linked";
                assert d.mark = col.expect_mark[i] "cells of one port linked out of order or twice";
                ncol.expect_mark[i] := (col.expect_mark[i] + 1) % MARKS;
              else
                assert !d.intact "a good cell is dropped";
              end;
            else
              ncol.linking[i] := d;
              ncol.linking[i].wait := d.wait - 1;
            end;
          end;
        end;
      end;

      -- row capture and framing check, only in the eight cycles after a grant
      for i: port_t do
        undefine ncol.window[i];
        if !isundefined(col.window[i].beat) then
          msg := row_beat(i);
          alias w: col.window[i]; nw: ncol.window[i] do
            nw := w;
            if isundefined(msg.start) then
              nw.good := false;
              nw.intact := false;
            else
              assert msg.column = c "column captures a beat of a cell streamed for another column";
              if w.beat = 0 then
                nw.good := msg.start & !msg.last & msg.dest = c;
                nw.intact := msg.intact;
                if !isundefined(msg.mark) then
                  nw.mark := msg.mark;
                end;
              else
                nw.good := w.good & !msg.start & (msg.last = (w.beat = BEATS-1));
                nw.intact := w.intact & msg.intact;
              end;
            end;
            if w.beat = BEATS-1 then
              assert isundefined(ncol.linking[i].wait) "two cells of one port in the link stage";
              ncol.linking[i].wait := LINK_DELAY;
              ncol.linking[i].good := nw.good;
              ncol.linking[i].intact := nw.intact;
              if !isundefined(nw.mark) then
                ncol.linking[i].mark := nw.mark;
              end;
              undefine nw;
            else
              nw.beat := w.beat + 1;
            end;
          end;
        end;
        if granted(c, i) then
          assert isundefined(ncol.window[i].beat) "grant while the row is still being captured";
          ncol.window[i].beat := 0;
          ncol.window[i].good := true;
          ncol.window[i].intact := false;
        end;
      end;

      -- allocation; a bank may be unavailable in any cycle
      open := c = 0 ? open0 : open1;
      undefine ncol.grant;
      undefine pick;
      for step := PORTS to 1 by -1 do
        if col.eligible[(col.pointer + step) % PORTS] & !granted(c, (col.pointer + step) % PORTS) then
          pick := (col.pointer + step) % PORTS;
        end;
      end;
      if !isundefined(pick) & open then
        ncol.grant := pick;
        ncol.pointer := pick;
      end;

      -- registered eligibility and request
      for i: port_t do
        ncol.eligible[i] := col.request[i] & isundefined(col.recent[i]) & !granted(c, i);
        if granted(c, i) then
          ncol.recent[i] := RECENT;
        elsif isundefined(col.recent[i]) then
          undefine ncol.recent[i];
        elsif col.recent[i] = 1 then
          undefine ncol.recent[i];
        else
          ncol.recent[i] := col.recent[i] - 1;
        end;
        ncol.request[i] := ports[i].req[c];
      end;
    end;
  end;

  ports := n_ports;
  columns := n_columns;
  decided := false;
  undefine decision;
end;
end;

liveness "every request is served"
  forall i: port_t do ports[i].phase != WANTING end;

cover "a port is granted again by one column as its last beat for it goes out"
  exists c: column_t do exists i: port_t do
    granted(c, i) & (isundefined(ports[i].stream.beat) ? false
      : ports[i].stream.beat = BEATS-1 & ports[i].stream.column = c)
  end end;

cover "a port is granted by one column as its last beat for the other goes out"
  exists c: column_t do exists i: port_t do
    granted(c, i) & (isundefined(ports[i].stream.beat) ? false
      : ports[i].stream.beat = BEATS-1 & ports[i].stream.column != c)
  end end;

cover "two ports stream at once, each for its own column"
  PORTS = 1
  | (isundefined(ports[0].stream.beat) | isundefined(ports[PORTS-1].stream.beat) ? false
     : ports[0].stream.column != ports[PORTS-1].stream.column);

cover "a grant is unused"
  !FAULTS
  | exists c: column_t do
      (isundefined(columns[c].window[PORTS-1].beat) ? false : columns[c].window[PORTS-1].beat = BEATS-1)
      & isundefined(ports[PORTS-1].stream.beat)
    end;

cover "a cell with a gap is dropped"
  !FAULTS | last_beat_of(GAP);

cover "a cell without a start is dropped"
  !FAULTS | last_beat_of(NO_START);

cover "a cell that ends early is dropped"
  !FAULTS | last_beat_of(EARLY_END);

cover "a cell for another slice is dropped"
  !FAULTS | last_beat_of(BAD_DEST);
