-- Queue manager messages at its ports, one rule firing per core clock cycle
--
-- Frames come from the policer (pol_valid/pol_ready), pop requests and
-- responses and releases go to the burst builder. The inside of the queue
-- manager is reduced to one queue of handles per flow, and the internal
-- stalls that the pipeline model checks are free choices here. The burst
-- builder side keeps its own view, built only from what it sees at the
-- pins, and any message that this view does not expect is an error.

const
  FLOWS: 2;
  HANDLES: 3;
  DESCS: 2;
  QLIMIT: 2;
  REQ_DEPTH: 2;
  FRAME_DEPTH: 2;
  REL_DEPTH: 4;
  PIPE: 3;
  DRAIN_CYCLES: 24;

  -- seeded faults, each of which the check must find
  FAULT_READY_NO_FLIGHT: false;
  FAULT_REGISTERED_READY: false;
  FAULT_RELEASE_NO_STAT: false;

type
  flow_t: scalarset(FLOWS);
  handle_t: scalarset(HANDLES);
  cause_t: enum { NONCONFORMING, NO_DESCRIPTOR, QUEUE_LIMIT };
  desc_count_t: 0..DESCS;
  req_count_t: 0..REQ_DEPTH;
  frame_count_t: 0..FRAME_DEPTH;
  rel_count_t: 0..REL_DEPTH;
  handle_count_t: 0..HANDLES;

  frame_t: record
    flow: flow_t;
    handle: handle_t;
    conform: boolean;
  end;

  release_t: record
    handle: handle_t;
    cause: cause_t;
  end;

  pop_t: record
    valid: boolean;
    flow: flow_t;
    empty: boolean;
    handle: handle_t;
  end;

  hqueue_t: record
    count: handle_count_t;
    entry: array [0..HANDLES-1] of handle_t;
  end;

  state_t: record
    -- pop request port
    req_ready: boolean;
    in_valid: boolean;
    in_flow: flow_t;
    req_count: req_count_t;
    req_flow: array [0..REQ_DEPTH-1] of flow_t;
    pipe: array [1..PIPE] of pop_t;
    rsp: pop_t;
    -- frames from the policer
    pol: record valid: boolean; frame: frame_t; end;
    pol_ready: boolean;
    frame_count: frame_count_t;
    frames: array [0..FRAME_DEPTH-1] of frame_t;
    stat: record valid: boolean; accepted: boolean; flow: flow_t; end;
    -- the queues, reduced
    queue: array [flow_t] of hqueue_t;
    free_count: desc_count_t;
    -- release channel
    rel_count: rel_count_t;
    rel: array [0..REL_DEPTH-1] of release_t;
    rel_valid: boolean;
    rel_out: release_t;
    -- registered offer and ready, used by FAULT_REGISTERED_READY only
    rel_offered: boolean;
    rel_ready_q: boolean;
    -- what the burst builder has seen
    owned: array [handle_t] of boolean;
    sent: hqueue_t;
    sent_flow: array [0..HANDLES-1] of flow_t;
    queued: array [flow_t] of hqueue_t;
    released: hqueue_t;
    outstanding: record count: 0..REQ_DEPTH+PIPE+3; flow: array [0..REQ_DEPTH+PIPE+2] of flow_t; end;
  end;

var
  s: state_t;

function b2i(b: boolean): 0..1;
begin
  if b then
    return 1;
  else
    return 0;
  end;
end;

procedure hq_push(var q: hqueue_t; h: handle_t);
begin
  assert q.count < HANDLES "handle queue overflow";
  q.entry[q.count] := h;
  q.count := q.count + 1;
end;

procedure hq_pop(var q: hqueue_t);
begin
  for k: 0..HANDLES-2 do
    if k + 1 < q.count then
      q.entry[k] := q.entry[k+1];
    else
      undefine q.entry[k];
    end;
  end;
  undefine q.entry[HANDLES-1];
  q.count := q.count - 1;
end;

-- the burst builder receives a pop response
procedure see_response(var st: state_t; r: pop_t);
var
  f: flow_t;
begin
  assert st.outstanding.count > 0 "pop response without a request";
  f := st.outstanding.flow[0];
  assert r.flow = f "pop response out of order";
  for k: 0..REQ_DEPTH+PIPE+1 do
    if k + 1 < st.outstanding.count then
      st.outstanding.flow[k] := st.outstanding.flow[k+1];
    else
      undefine st.outstanding.flow[k];
    end;
  end;
  undefine st.outstanding.flow[REQ_DEPTH+PIPE+2];
  st.outstanding.count := st.outstanding.count - 1;
  if !r.empty then
    assert !st.owned[r.handle] "pop returns a handle that the burst builder holds";
    assert st.queued[f].count > 0 & st.queued[f].entry[0] = r.handle "pop response is not the oldest frame of its flow";
    hq_pop(st.queued[f]);
    st.owned[r.handle] := true;
  end;
end;

-- one cycle; the arguments are what the neighbours and the internal stalls do
procedure cycle(var st: state_t;
                pop_valid: boolean; var pop_flow: flow_t;
                frame_valid: boolean; var frame: frame_t;
                rel_ready: boolean; pop_stall: boolean; decide_stall: boolean);
var
  o: state_t;
  f: flow_t;
  have: boolean;
  issue: boolean;
  n: 0..REQ_DEPTH+1;
  hold: boolean;
  fr: frame_t;
  pop_same: boolean;
  cnt_post: handle_count_t;
  decided: boolean;
  release: boolean;
  cause: cause_t;
  taken: boolean;
  push_frame: boolean;
  m: 0..FRAME_DEPTH+1;
  r: release_t;
  rc: 0..REL_DEPTH+1;
begin
  o := st;

  -- burst builder side of the pins in this cycle
  if o.rsp.valid then
    see_response(st, o.rsp);
  end;
  if o.stat.valid then
    assert st.sent.count > 0 "decision without a frame";
    if o.stat.accepted then
      hq_push(st.queued[o.stat.flow], st.sent.entry[0]);
    else
      hq_push(st.released, st.sent.entry[0]);
    end;
    assert st.sent_flow[0] = o.stat.flow "decision reports another flow";
    for k: 0..HANDLES-2 do
      if k + 1 < st.sent.count then
        st.sent_flow[k] := st.sent_flow[k+1];
      else
        undefine st.sent_flow[k];
      end;
    end;
    undefine st.sent_flow[HANDLES-1];
    hq_pop(st.sent);
  end;
  if o.rel_valid then
    assert st.released.count > 0 & st.released.entry[0] = o.rel_out.handle "release offer is not the oldest release";
  end;
  if o.rel_valid & rel_ready then
    assert !st.owned[o.rel_out.handle] "release of a handle that the burst builder holds";
    assert st.released.count > 0 & st.released.entry[0] = o.rel_out.handle "release out of decision order";
    hq_pop(st.released);
    st.owned[o.rel_out.handle] := true;
  end;

  -- pop pipeline: fixed latency, in order
  st.rsp := o.pipe[PIPE];
  for k: 2..PIPE do
    st.pipe[k] := o.pipe[k-1];
  end;

  -- pop decode from the request queue
  n := o.req_count;
  have := n > 0 | o.in_valid;
  issue := false;
  undefine f;
  undefine st.pipe[1];
  st.pipe[1].valid := false;
  if have then
    if n > 0 then
      f := o.req_flow[0];
    else
      f := o.in_flow;
    end;
    hold := o.pipe[1].valid & o.pipe[1].flow = f;
    if !hold then
      if o.queue[f].count = 0 then
        issue := true;
        st.pipe[1].valid := true;
        st.pipe[1].flow := f;
        st.pipe[1].empty := true;
      elsif !pop_stall then
        issue := true;
        st.pipe[1].valid := true;
        st.pipe[1].flow := f;
        st.pipe[1].empty := false;
        st.pipe[1].handle := o.queue[f].entry[0];
        hq_pop(st.queue[f]);
      end;
    end;
  end;
  if n > 0 & issue then
    for k: 0..REQ_DEPTH-2 do
      if k + 1 < n then
        st.req_flow[k] := o.req_flow[k+1];
      else
        undefine st.req_flow[k];
      end;
    end;
    undefine st.req_flow[REQ_DEPTH-1];
    n := n - 1;
  end;
  if o.in_valid & !(issue & o.req_count = 0) then
    assert n < REQ_DEPTH "pop request arrives at a full request queue";
    st.req_flow[n] := o.in_flow;
    n := n + 1;
  end;
  st.req_count := n;

  -- pop_req_ready leaves room for the request still on the wires
  if FAULT_READY_NO_FLIGHT then
    st.req_ready := n < REQ_DEPTH;
  else
    st.req_ready := o.req_count + b2i(o.in_valid) - b2i(issue) + b2i(o.req_ready) + 1 <= REQ_DEPTH;
  end;
  if pop_valid & o.req_ready then
    st.in_valid := true;
    st.in_flow := pop_flow;
    assert st.outstanding.count < REQ_DEPTH+PIPE+3 "too many requests outstanding";
    st.outstanding.flow[st.outstanding.count] := pop_flow;
    st.outstanding.count := st.outstanding.count + 1;
  else
    st.in_valid := false;
    undefine st.in_flow;
  end;

  -- decision on the oldest frame, after the pop of this cycle
  decided := false;
  release := false;
  undefine cause;
  st.stat.valid := false;
  undefine st.stat.accepted;
  undefine st.stat.flow;
  if o.frame_count > 0 then
    fr := o.frames[0];
    pop_same := false;
    if issue then
      pop_same := !st.pipe[1].empty & f = fr.flow;
    end;
    cnt_post := o.queue[fr.flow].count - b2i(pop_same);
    if !fr.conform then
      release := true;
      cause := NONCONFORMING;
    elsif cnt_post >= QLIMIT then
      release := true;
      cause := QUEUE_LIMIT;
    elsif o.free_count = 0 then
      release := true;
      cause := NO_DESCRIPTOR;
    end;
    if release then
      decided := o.rel_count < REL_DEPTH;
    else
      decided := !decide_stall;
    end;
  end;
  if decided & !(FAULT_RELEASE_NO_STAT & release) then
    st.stat.valid := true;
    st.stat.accepted := !release;
    st.stat.flow := fr.flow;
    if !release then
      hq_push(st.queue[fr.flow], fr.handle);
      st.free_count := o.free_count - 1;
    end;
  end;
  if issue then
    if !st.pipe[1].empty then
      st.free_count := st.free_count + 1;
    end;
  end;

  -- release channel: the head is offered until an edge with ready, and the
  -- next entry follows in the next cycle
  if FAULT_REGISTERED_READY then
    taken := o.rel_offered & o.rel_ready_q;
  else
    taken := o.rel_valid & rel_ready;
  end;
  rc := o.rel_count;
  for k: 0..REL_DEPTH-1 do
    st.rel[k] := o.rel[k];
  end;
  if taken then
    for k: 0..REL_DEPTH-2 do
      if k + 1 < rc then
        st.rel[k] := o.rel[k+1];
      else
        undefine st.rel[k];
      end;
    end;
    undefine st.rel[REL_DEPTH-1];
    rc := rc - 1;
  end;
  if rc > 0 then
    st.rel_valid := true;
    st.rel_out := st.rel[0];
  else
    st.rel_valid := false;
    undefine st.rel_out;
  end;

  -- an offer that was not taken stays, with its handle and cause
  if o.rel_valid & !rel_ready then
    assert st.rel_valid & st.rel_out.handle = o.rel_out.handle & st.rel_out.cause = o.rel_out.cause
           "release offer withdrawn or changed before it was taken";
  end;

  if decided & release then
    assert rc < REL_DEPTH "release queue overflow";
    r.handle := fr.handle;
    r.cause := cause;
    st.rel[rc] := r;
    rc := rc + 1;
  end;
  st.rel_count := rc;
  if FAULT_REGISTERED_READY then
    st.rel_offered := o.rel_valid;
    st.rel_ready_q := rel_ready;
  end;

  -- frame queue from the policer with a registered pol_ready
  m := o.frame_count;
  if decided then
    for k: 0..FRAME_DEPTH-2 do
      if k + 1 < m then
        st.frames[k] := o.frames[k+1];
      else
        undefine st.frames[k];
      end;
    end;
    undefine st.frames[FRAME_DEPTH-1];
    m := m - 1;
  end;
  push_frame := o.pol.valid & o.pol_ready;
  if push_frame then
    assert m < FRAME_DEPTH "frame arrives at a full frame queue";
    st.frames[m] := o.pol.frame;
    m := m + 1;
    st.pol.valid := false;
    undefine st.pol.frame;
  end;
  st.frame_count := m;
  st.pol_ready := m < FRAME_DEPTH;

  -- the policer presents a frame with a handle that the burst builder gave up
  if frame_valid & !st.pol.valid then
    assert st.owned[frame.handle] "frame with a handle that is not free";
    st.owned[frame.handle] := false;
    st.pol.valid := true;
    st.pol.frame := frame;
    hq_push(st.sent, frame.handle);
    st.sent_flow[st.sent.count - 1] := frame.flow;
  end;
end;

function quiescent(st: state_t): boolean;
begin
  return !st.in_valid & st.req_count = 0 & !st.rsp.valid
         & (forall k: 1..PIPE do !st.pipe[k].valid endforall)
         & !st.pol.valid & st.frame_count = 0 & !st.stat.valid
         & st.rel_count = 0 & !st.rel_valid & st.outstanding.count = 0;
end;

-- no deadlock: with nothing new arriving and releases taken, all settles
function drains(): boolean;
var
  t: state_t;
  none: flow_t;
  nf: frame_t;
begin
  t := s;
  undefine none;
  undefine nf;
  for k: 1..DRAIN_CYCLES do
    if !quiescent(t) then
      cycle(t, false, none, false, nf, true, false, false);
    end;
  end;
  return quiescent(t);
end;

invariant "an idle port drains"
  drains();

invariant "every handle is held once"
  forall h: handle_t do
    s.owned[h]
    | (exists f: flow_t do exists k: 0..HANDLES-1 do k < s.queue[f].count & s.queue[f].entry[k] = h endexists endexists)
    | (exists k: 1..PIPE do s.pipe[k].valid & !s.pipe[k].empty & s.pipe[k].handle = h endexists)
    | (s.rsp.valid & !s.rsp.empty & s.rsp.handle = h)
    | (exists k: 0..FRAME_DEPTH-1 do k < s.frame_count & s.frames[k].handle = h endexists)
    | (s.pol.valid & s.pol.frame.handle = h)
    | (exists k: 0..REL_DEPTH-1 do k < s.rel_count & s.rel[k].handle = h endexists)
  endforall;

function queued_count(): 0..DESCS+HANDLES;
var
  n: 0..DESCS+HANDLES;
begin
  n := 0;
  for f: flow_t do
    n := n + s.queue[f].count;
  end;
  return n;
end;

invariant "descriptors are counted"
  s.free_count + queued_count() = DESCS;

ruleset rr: boolean; ps: boolean; ds: boolean do

  rule "nothing arrives"
  var
    none: flow_t;
    nf: frame_t;
  begin
    undefine none;
    undefine nf;
    cycle(s, false, none, false, nf, rr, ps, ds);
  end;

  ruleset pf: flow_t do
    rule "pop request"
    var
      flow: flow_t;
      nf: frame_t;
    begin
      flow := pf;
      undefine nf;
      cycle(s, true, flow, false, nf, rr, ps, ds);
    end;
  end;

  ruleset ff: flow_t; h: handle_t; c: boolean do
    rule "frame"
      s.owned[h]
    ==>
    var
      none: flow_t;
      fr: frame_t;
    begin
      undefine none;
      fr.flow := ff;
      fr.handle := h;
      fr.conform := c;
      cycle(s, false, none, true, fr, rr, ps, ds);
    end;
  end;

  ruleset pf: flow_t; ff: flow_t; h: handle_t; c: boolean do
    rule "pop request and frame"
      s.owned[h]
    ==>
    var
      flow: flow_t;
      fr: frame_t;
    begin
      flow := pf;
      fr.flow := ff;
      fr.handle := h;
      fr.conform := c;
      cycle(s, true, flow, true, fr, rr, ps, ds);
    end;
  end;

end;

startstate "reset"
begin
  undefine s;
  s.req_ready := false;
  s.in_valid := false;
  s.req_count := 0;
  for k: 1..PIPE do
    s.pipe[k].valid := false;
  end;
  s.rsp.valid := false;
  s.pol.valid := false;
  s.pol_ready := false;
  s.frame_count := 0;
  s.stat.valid := false;
  for f: flow_t do
    s.queue[f].count := 0;
    s.queued[f].count := 0;
  end;
  s.free_count := DESCS;
  s.rel_count := 0;
  s.rel_valid := false;
  s.rel_offered := false;
  s.rel_ready_q := false;
  for h: handle_t do
    s.owned[h] := true;
  end;
  s.sent.count := 0;
  s.released.count := 0;
  s.outstanding.count := 0;
end;
