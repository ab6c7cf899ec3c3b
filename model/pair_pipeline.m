const
  CODEWORD: 32;
  FIXED_PLACE: 28;
  WINDOW: 15;
  LOOK_MIN: 6;
  -- 59 words of occupancy plus 28 to the fixed place span three framing gaps, so 96 cycles in all
  LOOK_MAX: 68;
  FLUSH_MIN: 5;
  QUEUE_DEPTH: 4;
  BOUND: 5;

type
  lane_t: 0..1;
  phase_t: 0..CODEWORD - 1;
  due_t: 0..127;
  timer_t: 0..15;
  age_t: 0..7;
  cw_t: 0..3;
  tag_t: 0..3;
  slot_t: 0..QUEUE_DEPTH - 1;
  fill_t: 0..QUEUE_DEPTH;

  kind_t: enum { NO_REQ, OS_EARLY, OS_LATE, POISON };
  lane_state_t: enum { RUNNING, FLUSHING, FILLING };
  mode_t: enum { IDLE, OS_WINDOW, POISON_WINDOW, JOIN_WINDOW };
  rsp_t: enum { NO_RSP, RSP_APPLY, RSP_SKIP };

  entry_t: record
    cw: cw_t;
    poison: boolean;
    apply_due: due_t;
    rsp: rsp_t;
    tag: tag_t;
  end;

  -- request, decision and response as they sit in one register stage
  req_reg_t: record
    valid: boolean;
    poison: boolean;
    cw: cw_t;
  end;

  dec_reg_t: record
    valid: boolean;
    tag: tag_t;
    cw: cw_t;
    age: age_t;
  end;

  rsp_reg_t: record
    valid: boolean;
    apply: boolean;
    tag: tag_t;
    cw: cw_t;
  end;

  lane_rec_t: record
    state: lane_state_t;
    flush_count: 0..FLUSH_MIN;
    skew: phase_t;
    look: due_t;
    pending: kind_t;
    pending_cw: cw_t;
    queue: array [slot_t] of entry_t;
    used: fill_t;
    dec: array [tag_t] of cw_t;

    pin_req: req_reg_t;
    pin_active: boolean;
    in_req: req_reg_t;
    in_active: boolean;
    out_dec: dec_reg_t;
    out_rsp: rsp_reg_t;
    slice_dec: dec_reg_t;
    slice_rsp: rsp_reg_t;
  end;

var
  phase: phase_t;
  next_cw: cw_t;
  os_back1: boolean;
  lanes: array [lane_t] of lane_rec_t;

  paired: boolean;
  mode: mode_t;
  opener: lane_t;
  timer: timer_t;
  stored_tag: tag_t;
  stored_cw: cw_t;
  waiting_cw: cw_t;
  tag_counter: tag_t;

function other(l: lane_t): lane_t;
begin
  return 1 - l;
end;

-- arbiter, from its input registers to its decision registers
procedure decide(to0: boolean; to1: boolean; cw: cw_t);
begin
  stored_tag := tag_counter;
  stored_cw := cw;
  if to0 then
    assert !lanes[0].out_dec.valid "two decisions to one slice in one cycle";
    lanes[0].out_dec.valid := true;
    lanes[0].out_dec.tag := tag_counter;
    lanes[0].out_dec.cw := cw;
    lanes[0].out_dec.age := 2;
  endif;
  if to1 then
    assert !lanes[1].out_dec.valid "two decisions to one slice in one cycle";
    lanes[1].out_dec.valid := true;
    lanes[1].out_dec.tag := tag_counter;
    lanes[1].out_dec.cw := cw;
    lanes[1].out_dec.age := 2;
  endif;
  tag_counter := (tag_counter + 1) % 4;
end;

procedure respond(l: lane_t; apply: boolean; tag: tag_t; cw: cw_t);
begin
  assert !lanes[l].out_rsp.valid "two responses to one slice in one cycle";
  lanes[l].out_rsp.valid := true;
  lanes[l].out_rsp.apply := apply;
  lanes[l].out_rsp.tag := tag;
  lanes[l].out_rsp.cw := cw;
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

function is_os(l: lane_t): boolean;
begin
  return lanes[l].in_req.valid & !lanes[l].in_req.poison;
end;

function is_poison(l: lane_t): boolean;
begin
  return lanes[l].in_req.valid & lanes[l].in_req.poison;
end;

procedure arbitrate();
var x: lane_t;
var y: lane_t;
var a0: boolean;
var a1: boolean;
begin
  for l: lane_t do
    lanes[l].out_dec.valid := false;
    undefine lanes[l].out_dec.tag;
    undefine lanes[l].out_dec.cw;
    undefine lanes[l].out_dec.age;
    lanes[l].out_rsp.valid := false;
    undefine lanes[l].out_rsp.apply;
    undefine lanes[l].out_rsp.tag;
    undefine lanes[l].out_rsp.cw;
  endfor;
  a0 := lanes[0].in_active;
  a1 := lanes[1].in_active;

  -- lane leaves
  if !(a0 & a1) then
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
      if lanes[0].in_req.valid & lanes[1].in_req.valid then
        if is_os(0) | is_os(1) then
          if is_os(0) then
            decide(true, true, lanes[0].in_req.cw);
          else
            decide(true, true, lanes[1].in_req.cw);
          endif;
          respond(0, true, stored_tag, lanes[0].in_req.cw);
          respond(1, true, stored_tag, lanes[1].in_req.cw);
        else
          respond(0, false, 0, lanes[0].in_req.cw);
          respond(1, false, 0, lanes[1].in_req.cw);
        endif;
      elsif lanes[0].in_req.valid | lanes[1].in_req.valid then
        if lanes[0].in_req.valid then x := 0; else x := 1; endif;
        if is_os(x) then
          decide(true, true, lanes[x].in_req.cw);
          respond(x, true, stored_tag, lanes[x].in_req.cw);
          open_window(OS_WINDOW, x);
        else
          open_window(POISON_WINDOW, x);
          waiting_cw := lanes[x].in_req.cw;
        endif;
      endif;

    elsif mode = OS_WINDOW then
      x := opener;
      y := other(x);
      assert !lanes[x].in_req.valid "second request from the lane that opened the window";
      if lanes[y].in_req.valid then
        respond(y, true, stored_tag, lanes[y].in_req.cw);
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
      assert !lanes[x].in_req.valid "second request from the lane that opened the window";
      if is_os(y) then
        decide(true, true, lanes[y].in_req.cw);
        respond(x, true, stored_tag, waiting_cw);
        respond(y, true, stored_tag, lanes[y].in_req.cw);
        close_window();
      elsif is_poison(y) then
        respond(x, false, 0, waiting_cw);
        respond(y, false, 0, lanes[y].in_req.cw);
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
      if is_os(l) then
        decide(l = 0, l = 1, lanes[l].in_req.cw);
        respond(l, true, stored_tag, lanes[l].in_req.cw);
      elsif is_poison(l) then
        respond(l, false, 0, lanes[l].in_req.cw);
      endif;
    endfor;

    -- joining
    if a0 & a1 then
      if mode = JOIN_WINDOW then
        x := opener;
        y := other(x);
        assert !lanes[x].in_req.valid "second request from the lane that opened the window";
        if is_os(y) then
          paired := true;
          close_window();
        else
          timer := timer - 1;
          if timer = 0 then
            close_window();
          endif;
        endif;
      elsif is_os(0) & is_os(1) then
        paired := true;
      elsif is_os(0) then
        open_window(JOIN_WINDOW, 0);
      elsif is_os(1) then
        open_window(JOIN_WINDOW, 1);
      endif;
    endif;
  endif;

  if mode = IDLE then
    undefine stored_tag;
    undefine stored_cw;
  endif;
end;

-- slice decision registers and queue
procedure take_decision(l: lane_t);
var found: boolean;
begin
  if lanes[l].slice_dec.valid then
    assert lanes[l].slice_dec.age <= BOUND "decision later than the bound";
    lanes[l].dec[lanes[l].slice_dec.tag] := lanes[l].slice_dec.cw;
  endif;

  if lanes[l].slice_rsp.valid then
    found := false;
    for s: slot_t do
      if !found & s < lanes[l].used then
        if lanes[l].queue[s].rsp = NO_RSP then
          found := true;
          assert lanes[l].queue[s].cw = lanes[l].slice_rsp.cw "response bound to the wrong request";
          if lanes[l].slice_rsp.apply then
            lanes[l].queue[s].rsp := RSP_APPLY;
            lanes[l].queue[s].tag := lanes[l].slice_rsp.tag;
          else
            lanes[l].queue[s].rsp := RSP_SKIP;
          endif;
        endif;
      endif;
    endfor;
    assert found "response without an outstanding request";
  endif;
end;

procedure pop(l: lane_t);
begin
  for s: slot_t do
    if s + 1 < lanes[l].used then
      lanes[l].queue[s] := lanes[l].queue[s + 1];
    endif;
  endfor;
  lanes[l].used := lanes[l].used - 1;
  undefine lanes[l].queue[lanes[l].used];
end;

procedure shift(l: lane_t);
var t: tag_t;
var keep: boolean;
begin
  if lanes[l].used > 0 then
    if lanes[l].queue[0].apply_due = 0 then
      if lanes[l].queue[0].poison then
        assert lanes[l].queue[0].rsp != NO_RSP "poisoned codeword at its fixed place without a response";
      else
        assert lanes[l].queue[0].rsp != NO_RSP "ordered set at the shifter without a response";
      endif;
      if lanes[l].queue[0].rsp = RSP_APPLY then
        t := lanes[l].queue[0].tag;
        assert !isundefined(lanes[l].dec[t]) "apply without a decision";
        assert lanes[l].dec[t] = lanes[l].queue[0].cw "decision of another ordered set applied";
        undefine lanes[l].dec[t];
      endif;
      pop(l);
    endif;
  endif;
  -- a decision for no queued or coming request is dead
  for t: tag_t do
    if !isundefined(lanes[l].dec[t]) then
      keep := false;
      for s: slot_t do
        if s < lanes[l].used then
          if lanes[l].queue[s].cw = lanes[l].dec[t] then
            keep := true;
          endif;
        endif;
      endfor;
      if !isundefined(lanes[l].pending_cw) then
        if lanes[l].pending_cw = lanes[l].dec[t] then
          keep := true;
        endif;
      endif;
      if !keep then
        undefine lanes[l].dec[t];
      endif;
    endif;
  endfor;

  for s: slot_t do
    if s < lanes[l].used then
      assert lanes[l].queue[s].apply_due > 0 "queue out of stream order";
      lanes[l].queue[s].apply_due := lanes[l].queue[s].apply_due - 1;
    endif;
  endfor;
end;

procedure sample(l: lane_t);
var slot: slot_t;
begin
  lanes[l].pin_req.valid := false;
  undefine lanes[l].pin_req.poison;
  undefine lanes[l].pin_req.cw;
  if phase = lanes[l].skew & !isundefined(lanes[l].pending) then
    if lanes[l].pending != NO_REQ & lanes[l].state != FLUSHING then
      assert lanes[l].used < QUEUE_DEPTH "decision queue overflow";
      slot := lanes[l].used;
      lanes[l].used := lanes[l].used + 1;
      lanes[l].queue[slot].cw := lanes[l].pending_cw;
      lanes[l].queue[slot].poison := lanes[l].pending = POISON;
      lanes[l].queue[slot].rsp := NO_RSP;
      switch lanes[l].pending
        case POISON: lanes[l].queue[slot].apply_due := lanes[l].look + FIXED_PLACE;
        case OS_LATE: lanes[l].queue[slot].apply_due := lanes[l].look + FIXED_PLACE;
        else lanes[l].queue[slot].apply_due := lanes[l].look;
      endswitch;
      lanes[l].pin_req.valid := true;
      lanes[l].pin_req.poison := lanes[l].pending = POISON;
      lanes[l].pin_req.cw := lanes[l].pending_cw;
    endif;
    undefine lanes[l].pending;
    undefine lanes[l].pending_cw;
  endif;
end;

procedure flush(l: lane_t);
begin
  lanes[l].state := FLUSHING;
  lanes[l].flush_count := 0;
  undefine lanes[l].queue;
  lanes[l].used := 0;
  undefine lanes[l].dec;
end;

-- one transmit cycle, every register at once
procedure cycle(os: boolean; late: boolean; poison0: boolean; poison1: boolean; generate: boolean);
begin
  -- slice decision registers, cycle 3
  for l: lane_t do
    if lanes[l].state != FLUSHING then
      take_decision(l);
    endif;
    shift(l);
  endfor;

  for l: lane_t do
    lanes[l].slice_dec := lanes[l].out_dec;
    if lanes[l].slice_dec.valid then
      lanes[l].slice_dec.age := lanes[l].slice_dec.age + 1;
    endif;
    lanes[l].slice_rsp := lanes[l].out_rsp;
  endfor;

  -- decision registers, cycle 2
  arbitrate();

  -- arbiter input registers, cycle 1
  for l: lane_t do
    lanes[l].in_req := lanes[l].pin_req;
    lanes[l].in_active := lanes[l].pin_active;
  endfor;

  -- far end and lookahead, cycle 0
  if generate then
    for l: lane_t do
      lanes[l].pending_cw := next_cw;
      if os then
        if late then lanes[l].pending := OS_LATE; else lanes[l].pending := OS_EARLY; endif;
      else
        lanes[l].pending := NO_REQ;
      endif;
    endfor;
    if poison0 then lanes[0].pending := POISON; endif;
    if poison1 then lanes[1].pending := POISON; endif;
    os_back1 := os;
    next_cw := (next_cw + 1) % 4;
  endif;

  for l: lane_t do
    sample(l);
    lanes[l].pin_active := lanes[l].state = RUNNING;
    if lanes[l].state = FLUSHING then
      if lanes[l].flush_count + 1 >= FLUSH_MIN then
        lanes[l].state := FILLING;
        undefine lanes[l].flush_count;
      else
        lanes[l].flush_count := lanes[l].flush_count + 1;
      endif;
    endif;
  endfor;

  phase := (phase + 1) % CODEWORD;
end;

procedure clear_regs(l: lane_t);
begin
  lanes[l].pin_req.valid := false;
  lanes[l].pin_active := false;
  lanes[l].in_req.valid := false;
  lanes[l].in_active := false;
  lanes[l].out_dec.valid := false;
  lanes[l].out_rsp.valid := false;
  lanes[l].slice_dec.valid := false;
  lanes[l].slice_rsp.valid := false;
end;

procedure reset_all(skew0: phase_t; skew1: phase_t; look0: due_t; look1: due_t);
begin
  undefine lanes;
  phase := 0;
  next_cw := 0;
  os_back1 := false;
  lanes[0].skew := skew0;
  lanes[1].skew := skew1;
  lanes[0].look := look0;
  lanes[1].look := look1;
  for l: lane_t do
    flush(l);
    clear_regs(l);
  endfor;
  paired := false;
  mode := IDLE;
  undefine opener;
  undefine timer;
  undefine stored_tag;
  undefine stored_cw;
  undefine waiting_cw;
  tag_counter := 0;
end;

-- the arbiter treats the lanes alike, so only lane 1 runs late
ruleset skewed: boolean; long: boolean do
  startstate "power on"
  var skew0: phase_t;
  var skew1: phase_t;
  var look0: due_t;
  var look1: due_t;
  begin
    skew0 := 0;
    skew1 := 0;
    if skewed then
      skew1 := WINDOW - 1;
    endif;
    if long then look0 := LOOK_MAX; else look0 := LOOK_MIN; endif;
    look1 := look0;
    reset_all(skew0, skew1, look0, look1);
  end;
end;

ruleset os: boolean; late: boolean; poison0: boolean; poison1: boolean do
  rule "codeword"
    phase = 0 & (os | !late) & !(os & os_back1) ==>
  begin
    cycle(os, late, poison0, poison1, true);
  end;
end;

rule "cycle"
  phase != 0 ==>
begin
  cycle(false, false, false, false, false);
end;

ruleset l: lane_t do
  rule "restart"
    lanes[l].state != FLUSHING ==>
  begin
    flush(l);
  end;

  rule "enter run"
    lanes[l].state = FILLING & phase = lanes[l].skew ==>
  begin
    lanes[l].state := RUNNING;
  end;
end;
