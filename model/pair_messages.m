-- one time step is about six transmit cycles, so WINDOW 2 stands for 8 to 13 cycles
const
  TICKS_PER_CODEWORD: 5;
  WINDOW: 2;
  MAX_SKEW: 1;
  LATE_OFFSET: 3;
  CROSS_OFFSET: 4;
  LOOK_SHORT: 1;
  LOOK_LONG: 3;
  QUEUE_DEPTH: 4;
  MAX_FLIGHTS: 3;

  -- false places both marks where the line format first had them
  MARK_AT_FIRST_WORD: true;
  TAIL_BY_RESPONSE: true;

type
  lane_t: 0..1;
  phase_t: 0..TICKS_PER_CODEWORD - 1;
  count_t: 0..15;
  cw_t: 0..3;
  tag_t: 0..3;
  adj_t: 0..1;
  skew_t: 0..MAX_SKEW;
  slot_t: 0..MAX_FLIGHTS - 1;
  fill_t: 0..MAX_FLIGHTS;

  run_t: enum { NO_RUN, RUN_BYTE0, RUN_LATE, RUN_CROSS };
  kind_t: enum { NO_REQ, OS_REQ, POISON_REQ };
  lane_state_t: enum { RUNNING, FLUSHING, FILLING };
  mode_t: enum { IDLE, OS_WINDOW, POISON_WINDOW, JOIN_WINDOW };
  rsp_t: enum { NO_RSP, RSP_APPLY, RSP_SKIP };

  codeword_t: record
    valid: boolean;
    cw: cw_t;
    run: run_t;
    tail: boolean;
    poison: boolean;
  end;

  flight_t: record
    cw: cw_t;
    kind: kind_t;
    issued: boolean;
    request_due: count_t;
    apply_due: count_t;
    end_due: count_t;
    rsp: rsp_t;
    tag: tag_t;
    applied: boolean;
    value: adj_t;
  end;

  decision_t: record
    value: adj_t;
    cw: cw_t;
  end;

  lane_rec_t: record
    state: lane_state_t;
    delay: skew_t;
    look: count_t;
    incoming: codeword_t;
    prev_poison: boolean;
    prev_last_flagged: boolean;
    prev_poison_applied: boolean;
    flights: array [slot_t] of flight_t;
    used: fill_t;
    dec: array [tag_t] of decision_t;
  end;

  -- defined only for codewords sent while the pair runs
  ledger_t: record
    done: array [lane_t] of boolean;
    value: array [lane_t] of adj_t;
    compare: boolean;
  end;

var
  phase: phase_t;
  next_cw: cw_t;
  run_back1: run_t;
  run_back2: run_t;
  lanes: array [lane_t] of lane_rec_t;
  ledger: array [cw_t] of ledger_t;

  paired: boolean;
  mode: mode_t;
  opener: lane_t;
  timer: count_t;
  stored_tag: tag_t;
  stored_cw: cw_t;
  waiting_cw: cw_t;
  tag_counter: tag_t;

  req: array [lane_t] of kind_t;
  req_cw: array [lane_t] of cw_t;
  rsp_valid: array [lane_t] of boolean;
  rsp_apply: array [lane_t] of boolean;
  rsp_tag: array [lane_t] of tag_t;
  rsp_cw: array [lane_t] of cw_t;

function active(l: lane_t): boolean;
begin
  return lanes[l].state = RUNNING;
end;

function start_byte(r: run_t): 0..3;
begin
  switch r
    case RUN_LATE: return 2;
    case RUN_CROSS: return 3;
    else return 0;
  endswitch;
end;

function other(l: lane_t): lane_t;
begin
  return 1 - l;
end;

-- arbiter outputs
procedure decide(to0: boolean; to1: boolean; v: adj_t; cw: cw_t);
begin
  stored_tag := tag_counter;
  stored_cw := cw;
  if to0 & lanes[0].state != FLUSHING then
    lanes[0].dec[tag_counter].value := v;
    lanes[0].dec[tag_counter].cw := cw;
  endif;
  if to1 & lanes[1].state != FLUSHING then
    lanes[1].dec[tag_counter].value := v;
    lanes[1].dec[tag_counter].cw := cw;
  endif;
  tag_counter := (tag_counter + 1) % 4;
end;

procedure respond(l: lane_t; apply: boolean; tag: tag_t; cw: cw_t);
begin
  assert !rsp_valid[l] "two responses to one lane in one cycle";
  rsp_valid[l] := true;
  rsp_apply[l] := apply;
  rsp_tag[l] := tag;
  rsp_cw[l] := cw;
end;

procedure close_window();
begin
  mode := IDLE;
  undefine opener;
  undefine timer;
  undefine waiting_cw;
end;

procedure open_window(m: mode_t; l: lane_t);
begin
  mode := m;
  opener := l;
  timer := WINDOW;
end;

procedure arbitrate(v: adj_t);
var x: lane_t;
var y: lane_t;
begin
  -- lane leaves
  if !(active(0) & active(1)) then
    if mode = POISON_WINDOW then
      respond(opener, false, 0, waiting_cw);
    endif;
    if mode != IDLE then
      close_window();
    endif;
    paired := false;
  endif;

  if paired then
    if mode = IDLE then
      if req[0] != NO_REQ & req[1] != NO_REQ then
        if req[0] = OS_REQ | req[1] = OS_REQ then
          if req[0] = OS_REQ then
            decide(true, true, v, req_cw[0]);
          else
            decide(true, true, v, req_cw[1]);
          endif;
          respond(0, true, stored_tag, req_cw[0]);
          respond(1, true, stored_tag, req_cw[1]);
        else
          respond(0, false, 0, req_cw[0]);
          respond(1, false, 0, req_cw[1]);
        endif;
      elsif req[0] != NO_REQ | req[1] != NO_REQ then
        if req[0] != NO_REQ then x := 0; else x := 1; endif;
        if req[x] = OS_REQ then
          decide(true, true, v, req_cw[x]);
          respond(x, true, stored_tag, req_cw[x]);
          open_window(OS_WINDOW, x);
        else
          open_window(POISON_WINDOW, x);
          waiting_cw := req_cw[x];
        endif;
      endif;

    elsif mode = OS_WINDOW then
      x := opener;
      y := other(x);
      assert req[x] = NO_REQ "second request from the lane that opened the window";
      if req[y] != NO_REQ then
        respond(y, true, stored_tag, req_cw[y]);
        close_window();
      else
        timer := timer - 1;
        if timer = 0 then
          error "pair broken while both lanes run";
        endif;
      endif;

    elsif mode = POISON_WINDOW then
      x := opener;
      y := other(x);
      assert req[x] = NO_REQ "second request from the lane that opened the window";
      if req[y] = OS_REQ then
        decide(true, true, v, req_cw[y]);
        respond(x, true, stored_tag, waiting_cw);
        respond(y, true, stored_tag, req_cw[y]);
        close_window();
      elsif req[y] = POISON_REQ then
        respond(x, false, 0, waiting_cw);
        respond(y, false, 0, req_cw[y]);
        close_window();
      else
        timer := timer - 1;
        if timer = 0 then
          respond(x, false, 0, waiting_cw);
          close_window();
        endif;
      endif;

    else
      error "join window open while paired";
    endif;

  else
    -- solo
    for l: lane_t do
      if req[l] = OS_REQ then
        if l = 0 then
          decide(true, false, v, req_cw[l]);
        else
          decide(false, true, v, req_cw[l]);
        endif;
        respond(l, true, stored_tag, req_cw[l]);
      elsif req[l] = POISON_REQ then
        respond(l, false, 0, req_cw[l]);
      endif;
    endfor;

    -- joining
    if active(0) & active(1) then
      if mode = JOIN_WINDOW then
        x := opener;
        y := other(x);
        assert req[x] = NO_REQ "second request from the lane that opened the window";
        if req[y] = OS_REQ then
          paired := true;
          close_window();
        else
          timer := timer - 1;
          if timer = 0 then
            close_window();
          endif;
        endif;
      elsif req[0] = OS_REQ & req[1] = OS_REQ then
        paired := true;
      elsif req[0] = OS_REQ then
        open_window(JOIN_WINDOW, 0);
      elsif req[1] = OS_REQ then
        open_window(JOIN_WINDOW, 1);
      endif;
    endif;
  endif;

  assert mode = IDLE | (active(0) & active(1)) "window held open for a lane out of its pair";
  assert !paired | (active(0) & active(1)) "pair kept with a lane out of run";

  if mode = IDLE then
    undefine stored_tag;
    undefine stored_cw;
  endif;
end;

-- slice side
procedure clear_flights(l: lane_t);
begin
  for s: slot_t do
    undefine lanes[l].flights[s];
  endfor;
  lanes[l].used := 0;
  for t: tag_t do
    undefine lanes[l].dec[t];
  endfor;
  lanes[l].prev_poison_applied := false;
end;

procedure restart(l: lane_t);
begin
  lanes[l].state := FLUSHING;
  clear_flights(l);
  undefine ledger;
end;

function outstanding(l: lane_t): fill_t;
var n: fill_t;
begin
  n := 0;
  for s: slot_t do
    if s < lanes[l].used then
      if lanes[l].flights[s].issued & !lanes[l].flights[s].applied then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure take_codeword(l: lane_t);
var c: codeword_t;
var kind: kind_t;
var request_at: count_t;
var apply_at: count_t;
var byte0_part: boolean;
var slot: slot_t;
begin
  c := lanes[l].incoming;
  undefine lanes[l].incoming;
  kind := NO_REQ;
  request_at := 0;
  apply_at := 0;
  byte0_part := c.run = RUN_BYTE0 | c.tail;

  if c.poison then
    kind := POISON_REQ;
    apply_at := TICKS_PER_CODEWORD - 1;

  elsif byte0_part then
    -- a part at byte 0 is a head only when the codeword before shows no run at its end
    if lanes[l].prev_poison then
      if TAIL_BY_RESPONSE & !lanes[l].prev_poison_applied then
        kind := OS_REQ;
      endif;
    elsif !lanes[l].prev_last_flagged then
      kind := OS_REQ;
    endif;

  elsif c.run = RUN_LATE | c.run = RUN_CROSS then
    kind := OS_REQ;
    if c.run = RUN_LATE then
      apply_at := LATE_OFFSET;
    else
      apply_at := CROSS_OFFSET;
    endif;
    if !MARK_AT_FIRST_WORD then
      request_at := apply_at;
    endif;
  endif;

  lanes[l].prev_poison := c.poison;
  lanes[l].prev_last_flagged := !c.poison & c.run = RUN_CROSS;
  lanes[l].prev_poison_applied := false;

  if lanes[l].state != FLUSHING then
    assert lanes[l].used < MAX_FLIGHTS "flight table full";
    slot := lanes[l].used;
    lanes[l].used := lanes[l].used + 1;
    lanes[l].flights[slot].cw := c.cw;
    lanes[l].flights[slot].kind := kind;
    lanes[l].flights[slot].issued := false;
    lanes[l].flights[slot].request_due := request_at;
    lanes[l].flights[slot].apply_due := apply_at + lanes[l].look;
    lanes[l].flights[slot].end_due := TICKS_PER_CODEWORD + lanes[l].look;
    lanes[l].flights[slot].rsp := NO_RSP;
    lanes[l].flights[slot].applied := false;
    lanes[l].flights[slot].value := 0;
  endif;
end;

procedure issue_requests(l: lane_t);
begin
  req[l] := NO_REQ;
  undefine req_cw[l];
  for s: slot_t do
    if s < lanes[l].used then
      if !lanes[l].flights[s].issued & lanes[l].flights[s].kind != NO_REQ
         & lanes[l].flights[s].request_due = 0 then
        assert req[l] = NO_REQ "two requests from one lane in one cycle";
        req[l] := lanes[l].flights[s].kind;
        req_cw[l] := lanes[l].flights[s].cw;
        lanes[l].flights[s].issued := true;
      endif;
    endif;
  endfor;
  assert outstanding(l) <= QUEUE_DEPTH "decision queue overflow";
end;

procedure take_response(l: lane_t);
var found: boolean;
begin
  if rsp_valid[l] & lanes[l].state != FLUSHING then
    found := false;
    for s: slot_t do
      if !found & s < lanes[l].used then
        if lanes[l].flights[s].issued & lanes[l].flights[s].rsp = NO_RSP then
          found := true;
          assert lanes[l].flights[s].cw = rsp_cw[l] "response bound to the wrong request";
          if rsp_apply[l] then
            lanes[l].flights[s].rsp := RSP_APPLY;
            lanes[l].flights[s].tag := rsp_tag[l];
          else
            lanes[l].flights[s].rsp := RSP_SKIP;
          endif;
          if lanes[l].flights[s].kind = POISON_REQ then
            lanes[l].prev_poison_applied := rsp_apply[l];
          endif;
        endif;
      endif;
    endfor;
    assert found "response without an outstanding request";
  endif;
end;

procedure shift(l: lane_t);
var t: tag_t;
var c: cw_t;
begin
  for s: slot_t do
    if s < lanes[l].used then
      if lanes[l].flights[s].issued & !lanes[l].flights[s].applied
         & lanes[l].flights[s].apply_due = 0 then
        assert lanes[l].flights[s].rsp != NO_RSP "no response when the adjustment point reaches the shifter";
        lanes[l].flights[s].applied := true;
        if lanes[l].flights[s].rsp = RSP_APPLY then
          t := lanes[l].flights[s].tag;
          assert !isundefined(lanes[l].dec[t].cw) "apply without a decision";
          assert lanes[l].dec[t].cw = lanes[l].flights[s].cw "decision of another ordered set applied";
          lanes[l].flights[s].value := lanes[l].dec[t].value;
        endif;
      endif;
    endif;
  endfor;

  -- codeword leaves the shifter
  if lanes[l].used > 0 then
    if lanes[l].flights[0].end_due = 0 then
      assert lanes[l].flights[0].kind = NO_REQ | lanes[l].flights[0].applied "request left unapplied";
      c := lanes[l].flights[0].cw;
      if !isundefined(ledger[c].compare) then
        ledger[c].done[l] := true;
        ledger[c].value[l] := lanes[l].flights[0].value;
        if ledger[c].done[0] & ledger[c].done[1] then
          assert ledger[c].value[0] = ledger[c].value[1] "paired lanes adjusted one ordered set differently";
          undefine ledger[c];
        endif;
      endif;

      -- a decision is dead once its codeword has left the shifter
      for t: tag_t do
        if !isundefined(lanes[l].dec[t].cw) then
          if lanes[l].dec[t].cw = c then
            undefine lanes[l].dec[t];
          endif;
        endif;
      endfor;
      for s: slot_t do
        if s + 1 < lanes[l].used then
          lanes[l].flights[s] := lanes[l].flights[s + 1];
        endif;
      endfor;
      lanes[l].used := lanes[l].used - 1;
      undefine lanes[l].flights[lanes[l].used];
    endif;
  endif;
end;

procedure count_down(l: lane_t);
begin
  for s: slot_t do
    if s < lanes[l].used then
      if !lanes[l].flights[s].issued & lanes[l].flights[s].request_due > 0 then
        lanes[l].flights[s].request_due := lanes[l].flights[s].request_due - 1;
      endif;
      if lanes[l].flights[s].apply_due > 0 then
        lanes[l].flights[s].apply_due := lanes[l].flights[s].apply_due - 1;
      endif;
      lanes[l].flights[s].end_due := lanes[l].flights[s].end_due - 1;
    endif;
  endfor;
end;

-- one step of the pair
procedure step(generate: boolean; run: run_t; poison0: boolean; poison1: boolean; v: adj_t);
begin
  -- far end
  if generate then
    for l: lane_t do
      lanes[l].incoming.valid := true;
      lanes[l].incoming.cw := next_cw;
      lanes[l].incoming.run := run;
      lanes[l].incoming.tail := run_back1 = RUN_CROSS;
    endfor;
    lanes[0].incoming.poison := poison0;
    lanes[1].incoming.poison := poison1;
    undefine ledger[next_cw];
    if paired & active(0) & active(1) then
      ledger[next_cw].done[0] := false;
      ledger[next_cw].done[1] := false;
      ledger[next_cw].compare := true;
    endif;
    run_back2 := run_back1;
    run_back1 := run;
    next_cw := (next_cw + 1) % 4;
  endif;

  -- receive side and lookahead
  for l: lane_t do
    if phase = lanes[l].delay & !isundefined(lanes[l].incoming.valid) then
      take_codeword(l);
    endif;
    issue_requests(l);
    rsp_valid[l] := false;
    undefine rsp_apply[l];
    undefine rsp_tag[l];
    undefine rsp_cw[l];
  endfor;

  arbitrate(v);

  for l: lane_t do
    take_response(l);
    shift(l);
    count_down(l);
    if lanes[l].state = FLUSHING then
      lanes[l].state := FILLING;
    endif;
  endfor;

  for l: lane_t do
    undefine req[l];
    undefine req_cw[l];
    undefine rsp_valid[l];
    undefine rsp_apply[l];
    undefine rsp_tag[l];
    undefine rsp_cw[l];
  endfor;
  phase := (phase + 1) % TICKS_PER_CODEWORD;
end;

procedure reset_all(d0: skew_t; d1: skew_t; look0: boolean; look1: boolean);
begin
  undefine lanes;
  undefine ledger;
  phase := 0;
  next_cw := 0;
  run_back1 := NO_RUN;
  run_back2 := NO_RUN;
  lanes[0].delay := d0;
  lanes[1].delay := d1;
  for l: lane_t do
    lanes[l].state := FLUSHING;
    lanes[l].prev_poison := false;
    lanes[l].prev_last_flagged := false;
    clear_flights(l);
  endfor;
  if look0 then lanes[0].look := LOOK_LONG; else lanes[0].look := LOOK_SHORT; endif;
  if look1 then lanes[1].look := LOOK_LONG; else lanes[1].look := LOOK_SHORT; endif;
  paired := false;
  mode := IDLE;
  undefine opener;
  undefine timer;
  undefine stored_tag;
  undefine stored_cw;
  undefine waiting_cw;
  tag_counter := 0;
  undefine req;
  undefine req_cw;
  undefine rsp_valid;
  undefine rsp_apply;
  undefine rsp_tag;
  undefine rsp_cw;
end;

ruleset d0: skew_t; d1: skew_t; look0: boolean; look1: boolean do
  startstate "power on"
    reset_all(d0, d1, look0, look1);
  end;
end;

-- runs start at least two codewords apart, and two codewords on no earlier in the codeword
ruleset run: run_t; poison0: boolean; poison1: boolean; v: adj_t do
  rule "codeword from the far end"
    phase = 0 & (run = NO_RUN | (run_back1 = NO_RUN & start_byte(run) >= start_byte(run_back2))) ==>
  begin
    step(true, run, poison0, poison1, v);
  end;
end;

ruleset v: adj_t do
  rule "step"
    phase != 0 ==>
  begin
    step(false, NO_RUN, false, false, v);
  end;
end;

ruleset l: lane_t do
  rule "restart"
    lanes[l].state != FLUSHING ==>
  begin
    restart(l);
  end;

  rule "enter run"
    lanes[l].state = FILLING & phase = 0 ==>
  begin
    lanes[l].state := RUNNING;
  end;
end;

rule "tx reset"
  phase = 0 ==>
var d0: skew_t;
var d1: skew_t;
var look0: boolean;
var look1: boolean;
begin
  d0 := lanes[0].delay;
  d1 := lanes[1].delay;
  look0 := lanes[0].look = LOOK_LONG;
  look1 := lanes[1].look = LOOK_LONG;
  reset_all(d0, d1, look0, look1);
end;
