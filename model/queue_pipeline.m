-- Queue manager pipeline, one rule firing per core clock cycle
--
-- Two flows, four descriptors in two macros, the write buffers at their RTL
-- depth and a free cache scaled down so that the free lists are used. Each
-- firing chooses the pop request and the frame that arrive in that cycle.
-- Every register is computed from the old state o, as the flops of the RTL
-- are. The request queue and the ports' ready logic are in the messages
-- model; here the oldest request waits in one candidate register.

const
  FLOWS: 2;
  MACROS: 2;
  PER_MACRO: 2;
  DESCS: 4;
  WB_DEPTH: 4;
  WB_STALL: 3;
  CACHE_DEPTH: 4;
  SPILL_LEVEL: 2;
  DRAIN_CYCLES: 16;

  -- seeded faults, each of which the check must find
  FAULT_NEXT_ONLY_FORWARD: false;
  FAULT_NO_HOLD: false;
  FAULT_FREE_AT_DECODE: false;
  FAULT_POP_HEAD_WINS: false;
  FAULT_STALE_HEAD: false;

type
  flow_t: scalarset(FLOWS);
  macro_t: 0..MACROS-1;
  desc_t: 0..DESCS-1;
  -- handle and length of a frame; one value is enough, because a free
  -- descriptor's word is undefined (see canonicalize) and any read of it
  -- is reported, so a pop that returns anything but its own frame fails
  handle_t: 0..0;
  wb_count_t: 0..WB_DEPTH;
  wb_pos_t: 0..WB_DEPTH-1;
  cache_count_t: 0..CACHE_DEPTH;
  cache_pos_t: 0..CACHE_DEPTH-1;
  desc_count_t: 0..DESCS;
  per_count_t: 0..PER_MACRO;
  refill_t: 0..2;

  owner_t: enum { UNUSED, CACHED, LISTED, QUEUED, POPPING };

  word_t: record
    handle: handle_t;
    next: desc_t;
  end;

  write_t: record
    addr: desc_t;
    full: boolean;
    handle: handle_t;
    next: desc_t;
  end;

  wbuf_t: record
    count: wb_count_t;
    entry: array [wb_pos_t] of write_t;
  end;

  cache_t: record
    count: cache_count_t;
    entry: array [cache_pos_t] of desc_t;
  end;

  -- pop pipeline register: RD, WAIT and DATA stages
  stage_t: record
    valid: boolean;
    flow: flow_t;
    empty: boolean;
    more: boolean;
    chain: boolean;
    addr: desc_t;
    match: array [wb_pos_t] of boolean;
    next_hit: boolean;
    next: desc_t;
    data_hit: boolean;
    handle: handle_t;
    expect_desc: desc_t;
    expect_handle: handle_t;
  end;

  ghost_entry_t: record
    desc: desc_t;
    handle: handle_t;
  end;

  ghost_queue_t: record
    count: desc_count_t;
    entry: array [0..DESCS-1] of ghost_entry_t;
  end;

  state_t: record
    -- oldest pop request not yet decoded
    cand_valid: boolean;
    cand_flow: flow_t;
    -- pop pipeline
    rd: stage_t;
    wt: stage_t;
    dt: stage_t;
    -- flow tables
    head: array [flow_t] of desc_t;
    tail: array [flow_t] of desc_t;
    count: array [flow_t] of desc_count_t;
    -- free descriptors
    free_count: desc_count_t;
    high_water: array [macro_t] of per_count_t;
    cache: array [macro_t] of cache_t;
    list_head: array [macro_t] of desc_t;
    list_count: array [macro_t] of per_count_t;
    refill: array [macro_t] of refill_t;
    toggle: macro_t;
    -- macros
    wb: array [macro_t] of wbuf_t;
    mem: array [desc_t] of word_t;
    dout: array [macro_t] of word_t;
    cap: array [macro_t] of word_t;
    -- decision stage
    frame_valid: boolean;
    frame_flow: flow_t;
    frame_handle: handle_t;
    -- ghost
    gq: array [flow_t] of ghost_queue_t;
    owner: array [desc_t] of owner_t;
  end;

var
  s: state_t;

function macro_of(d: desc_t): macro_t;
begin
  return d / PER_MACRO;
end;

function b2i(b: boolean): 0..1;
begin
  if b then
    return 1;
  else
    return 0;
  end;
end;

-- next pointer of the pop in the DATA stage, waiting write first
function data_next(o: state_t): desc_t;
begin
  if o.dt.next_hit then
    return o.dt.next;
  else
    return o.cap[macro_of(o.dt.addr)].next;
  end;
end;

-- pops and refills that will still push into the cache of macro m
function reserved(o: state_t; m: macro_t): 0..4;
var
  n: 0..4;
begin
  n := 0;
  if o.rd.valid & !o.rd.empty then
    if o.rd.chain then
      n := n + 1;
    elsif macro_of(o.rd.addr) = m then
      n := n + 1;
    end;
  end;
  if o.wt.valid & !o.wt.empty then
    if macro_of(o.wt.addr) = m then
      n := n + 1;
    end;
  end;
  if o.dt.valid & !o.dt.empty then
    if macro_of(o.dt.addr) = m then
      n := n + 1;
    end;
  end;
  if o.refill[m] != 0 then
    n := n + 1;
  end;
  return n;
end;

procedure undefine_stage(var st: stage_t);
begin
  undefine st;
  st.valid := false;
end;

procedure wb_append(var w: wbuf_t; e: write_t);
begin
  assert w.count < WB_DEPTH "write buffer overflow";
  w.entry[w.count] := e;
  w.count := w.count + 1;
end;

-- one cycle of the queue manager with the pop request and the frame that
-- arrive at its end
procedure cycle(var st: state_t; pop_valid: boolean; var pop_flow: flow_t;
                frame_valid: boolean; var frame_flow: flow_t; frame_handle: handle_t);
var
  o: state_t;
  rd_active: boolean;
  rd_addr: desc_t;
  busy: array [macro_t] of boolean;
  do_read: array [macro_t] of boolean;
  do_write: array [macro_t] of boolean;
  do_refill: array [macro_t] of boolean;
  e: write_t;
  mm: macro_t;
  i: 0..WB_DEPTH;
  handle: handle_t;
  push_valid: array [macro_t] of boolean;
  push_desc: array [macro_t] of desc_t;
  pull: array [macro_t] of boolean;
  pulled: array [macro_t] of desc_t;
  ins_count: array [macro_t] of 0..2;
  ins: array [macro_t] of array [0..1] of write_t;
  have: boolean;
  pf: flow_t;
  ff: flow_t;
  hold: boolean;
  empty: boolean;
  chain: boolean;
  bypass: boolean;
  addr: desc_t;
  ok: boolean;
  issue: boolean;
  pop_same: boolean;
  cnt_post: desc_count_t;
  decided: boolean;
  committed: boolean;
  source: 0..4;
  c: desc_t;
  p: macro_t;
  q: macro_t;
  link: boolean;
  t: desc_t;
  need: array [macro_t] of 0..2;
  room: boolean;
  free_delta: -1..1;
  spill: array [macro_t] of boolean;
  w: wbuf_t;
  g: ghost_entry_t;
begin
  o := st;
  for m: macro_t do
    push_valid[m] := false;
    pull[m] := false;
    ins_count[m] := 0;
    spill[m] := false;
    undefine push_desc[m];
    undefine pulled[m];
  end;
  free_delta := 0;

  -- RD stage: address, macro use, forward compare
  rd_active := o.rd.valid & !o.rd.empty;
  if rd_active then
    if o.rd.chain then
      assert o.dt.valid & !o.dt.empty & o.dt.flow = o.rd.flow & o.dt.more "chained pop without a source";
      rd_addr := data_next(o);
    else
      rd_addr := o.rd.addr;
    end;
    assert rd_addr = o.rd.expect_desc "pop reads a descriptor that is not the head of its flow";
  else
    undefine rd_addr;
  end;

  -- a chained read takes only the macro its pointer names; decode held both
  for m: macro_t do
    do_read[m] := false;
    if rd_active then
      do_read[m] := macro_of(rd_addr) = m;
    end;
    busy[m] := do_read[m];
    do_write[m] := !busy[m] & o.wb[m].count > 0;
    do_refill[m] := !busy[m] & !do_write[m] & o.refill[m] = 0
                    & o.cache[m].count = 0 & o.list_count[m] > 0
                    & o.high_water[m] = PER_MACRO & o.wb[m].count = 0
                    & o.cache[m].count + reserved(o, m) + 1 <= CACHE_DEPTH;
  end;

  st.wt := o.rd;
  if rd_active then
    st.wt.addr := rd_addr;
    st.wt.chain := false;
    mm := macro_of(rd_addr);
    for k: wb_pos_t do
      st.wt.match[k] := false;
      if k < o.wb[mm].count then
        st.wt.match[k] := o.wb[mm].entry[k].addr = rd_addr;
      end;
    end;
  end;

  -- macro ports: one access each, capture flops load every cycle
  for m: macro_t do
    st.cap[m] := o.dout[m];
    if do_read[m] then
      st.dout[m] := o.mem[rd_addr];
    end;
    if do_refill[m] then
      st.dout[m] := o.mem[o.list_head[m]];
      st.refill[m] := 1;
    end;
    if do_write[m] then
      e := o.wb[m].entry[0];
      if isundefined(e.next) then
        undefine st.mem[e.addr].next;
      else
        st.mem[e.addr].next := e.next;
      end;
      if e.full then
        st.mem[e.addr].handle := e.handle;
      end;
    end;
  end;

  -- WAIT stage: select the forwarded fields, newest entry last
  st.dt := o.wt;
  if o.wt.valid & !o.wt.empty then
    mm := macro_of(o.wt.addr);
    st.dt.next_hit := false;
    st.dt.data_hit := false;
    undefine st.dt.next;
    undefine st.dt.handle;
    for k: wb_pos_t do
      if o.wt.match[k] then
        assert k < o.wb[mm].count "forwarded entry has left the buffer";
        e := o.wb[mm].entry[k];
        assert e.addr = o.wt.addr "forwarded entry has moved";
        st.dt.next_hit := true;
        if isundefined(e.next) then
          undefine st.dt.next;
        else
          st.dt.next := e.next;
        end;
        if e.full & !FAULT_NEXT_ONLY_FORWARD then
          st.dt.data_hit := true;
          st.dt.handle := e.handle;
        end;
      end;
    end;
  end;

  -- DATA stage: response, head update, descriptor freed
  if o.dt.valid & !o.dt.empty then
    mm := macro_of(o.dt.addr);
    if o.dt.data_hit then
      handle := o.dt.handle;
    else
      handle := o.cap[mm].handle;
    end;
    assert handle = o.dt.expect_handle "pop returns the wrong handle";
    -- a chained pop in RD has already taken this pointer
    if o.dt.more & !(o.rd.valid & !o.rd.empty & o.rd.flow = o.dt.flow & !FAULT_STALE_HEAD) then
      st.head[o.dt.flow] := data_next(o);
    end;
    if !FAULT_FREE_AT_DECODE then
      push_valid[mm] := true;
      push_desc[mm] := o.dt.addr;
      assert o.owner[o.dt.addr] = POPPING "returned descriptor was not popping";
      st.owner[o.dt.addr] := CACHED;
      free_delta := free_delta + 1;
    end;
  end;

  -- refill: list head moves into the cache
  for m: macro_t do
    if o.refill[m] = 1 then
      st.refill[m] := 2;
    end;
    if o.refill[m] = 2 then
      st.refill[m] := 0;
      assert !push_valid[m] "two pushes into one cache";
      push_valid[m] := true;
      push_desc[m] := o.list_head[m];
      assert o.owner[o.list_head[m]] = LISTED "refilled descriptor was not on the list";
      st.owner[o.list_head[m]] := CACHED;
      if o.list_count[m] > 1 then
        st.list_head[m] := o.cap[m].next;
      else
        undefine st.list_head[m];
      end;
      st.list_count[m] := o.list_count[m] - 1;
    end;
  end;

  -- pop decode
  have := o.cand_valid;
  issue := false;
  empty := false;
  undefine pf;
  if have then
    pf := o.cand_flow;
    hold := o.rd.valid & o.rd.flow = pf & !FAULT_NO_HOLD;
    empty := o.count[pf] = 0;
    assert empty = (o.gq[pf].count = 0) "count disagrees with the queue";
    if !hold then
      if empty then
        issue := true;
        undefine_stage(st.rd);
        st.rd.valid := true;
        st.rd.flow := pf;
        st.rd.empty := true;
        st.rd.more := false;
        st.rd.chain := false;
      else
        chain := o.wt.valid & !o.wt.empty & o.wt.flow = pf & o.wt.more;
        bypass := o.dt.valid & !o.dt.empty & o.dt.flow = pf & o.dt.more;
        assert !(chain & bypass) "chain and bypass at once";
        if chain then
          undefine addr;
          ok := true;
          for m: macro_t do
            ok := ok & o.wb[m].count < WB_STALL
                  & o.cache[m].count + reserved(o, m) + 1 <= CACHE_DEPTH;
          end;
        else
          if bypass then
            addr := data_next(o);
          else
            addr := o.head[pf];
          end;
          mm := macro_of(addr);
          ok := o.wb[mm].count < WB_STALL
                & o.cache[mm].count + reserved(o, mm) + 1 <= CACHE_DEPTH;
        end;
        if ok then
          issue := true;
          undefine_stage(st.rd);
          st.rd.valid := true;
          st.rd.flow := pf;
          st.rd.empty := false;
          st.rd.more := o.count[pf] > 1;
          st.rd.chain := chain;
          if !chain then
            st.rd.addr := addr;
          end;
          g := o.gq[pf].entry[0];
          st.rd.expect_desc := g.desc;
          st.rd.expect_handle := g.handle;
          if !chain then
            assert addr = g.desc "decode takes a descriptor that is not the head";
          end;
          assert o.owner[g.desc] = QUEUED "popped descriptor was not queued";
          st.owner[g.desc] := POPPING;
          for k: 0..DESCS-2 do
            st.gq[pf].entry[k] := o.gq[pf].entry[k+1];
          end;
          undefine st.gq[pf].entry[DESCS-1];
          st.gq[pf].count := o.gq[pf].count - 1;
          st.count[pf] := o.count[pf] - 1;
          if FAULT_FREE_AT_DECODE then
            push_valid[macro_of(g.desc)] := true;
            push_desc[macro_of(g.desc)] := g.desc;
            st.owner[g.desc] := CACHED;
            free_delta := free_delta + 1;
          end;
        end;
      end;
    end;
  end;
  if !issue then
    undefine_stage(st.rd);
  end;

  -- the next request waits until the candidate has been decoded
  if issue then
    st.cand_valid := false;
    undefine st.cand_flow;
  end;
  if pop_valid & !st.cand_valid then
    st.cand_valid := true;
    st.cand_flow := pop_flow;
  end;

  -- enqueue decision, after the pop of the same cycle
  decided := false;
  committed := false;
  for m: macro_t do
    need[m] := 0;
  end;
  if o.frame_valid then
    ff := o.frame_flow;
    pop_same := false;
    if issue & !empty then
      pop_same := pf = ff;
    end;
    cnt_post := o.count[ff] - b2i(pop_same);
    if o.free_count = 0 then
      decided := true;
    else
      p := o.toggle;
      q := 1 - o.toggle;
      source := 0;
      if o.cache[p].count > 0 then
        source := 1;
        c := o.cache[p].entry[o.cache[p].count - 1];
      elsif o.high_water[p] < PER_MACRO then
        source := 2;
        c := p * PER_MACRO + o.high_water[p];
      elsif o.cache[q].count > 0 then
        source := 3;
        c := o.cache[q].entry[o.cache[q].count - 1];
      elsif o.high_water[q] < PER_MACRO then
        source := 4;
        c := q * PER_MACRO + o.high_water[q];
      else
        undefine c;
      end;
      link := cnt_post > 0;
      for m: macro_t do
        need[m] := 0;
      end;
      if source != 0 then
        need[macro_of(c)] := 1;
        if link then
          t := o.tail[ff];
          need[macro_of(t)] := need[macro_of(t)] + 1;
        end;
      end;
      room := true;
      for m: macro_t do
        room := room & o.wb[m].count + need[m] <= WB_DEPTH;
      end;
      if source != 0 & room then
        decided := true;
        committed := true;
      end;
    end;
  end;

  if committed then
    if source = 1 then
      pull[p] := true;
      pulled[p] := c;
    elsif source = 2 then
      st.high_water[p] := o.high_water[p] + 1;
    elsif source = 3 then
      pull[q] := true;
      pulled[q] := c;
    else
      st.high_water[q] := o.high_water[q] + 1;
    end;
    assert o.owner[c] = CACHED | o.owner[c] = UNUSED "allocated descriptor was not free";
    st.owner[c] := QUEUED;
    free_delta := free_delta - 1;
    st.toggle := 1 - o.toggle;
    st.tail[ff] := c;
    if !link then
      if !(FAULT_POP_HEAD_WINS & o.dt.valid & !o.dt.empty & o.dt.more & o.dt.flow = ff) then
        st.head[ff] := c;
      end;
    end;
    st.count[ff] := cnt_post + 1;
    -- full descriptor write
    mm := macro_of(c);
    undefine e;
    e.addr := c;
    e.full := true;
    e.handle := o.frame_handle;
    ins[mm][ins_count[mm]] := e;
    ins_count[mm] := ins_count[mm] + 1;
    -- link behind the old tail
    if link then
      mm := macro_of(t);
      undefine e;
      e.addr := t;
      e.full := false;
      e.next := c;
      ins[mm][ins_count[mm]] := e;
      ins_count[mm] := ins_count[mm] + 1;
    end;
    g.desc := c;
    g.handle := o.frame_handle;
    st.gq[ff].entry[st.gq[ff].count] := g;
    st.gq[ff].count := st.gq[ff].count + 1;
  end;
  if decided then
    st.frame_valid := false;
    undefine st.frame_flow;
    undefine st.frame_handle;
  end;

  -- spill: cache top onto the free list unless this cycle's enqueue uses
  -- the macro, while the buffer is short of the level at which pops wait
  for m: macro_t do
    if !(committed & need[m] > 0) & o.cache[m].count >= SPILL_LEVEL & o.refill[m] = 0
       & o.wb[m].count < WB_STALL - 1 then
      spill[m] := true;
      c := o.cache[m].entry[o.cache[m].count - 1];
      pull[m] := true;
      pulled[m] := c;
      undefine e;
      e.addr := c;
      e.full := false;
      if o.list_count[m] > 0 then
        e.next := o.list_head[m];
      end;
      ins[m][ins_count[m]] := e;
      ins_count[m] := ins_count[m] + 1;
      st.list_head[m] := c;
      st.list_count[m] := o.list_count[m] + 1;
      assert o.owner[c] = CACHED "spilled descriptor was not cached";
      st.owner[c] := LISTED;
    end;
  end;

  -- caches: one pull and one push per cycle at most
  for m: macro_t do
    if pull[m] & push_valid[m] then
      st.cache[m].entry[o.cache[m].count - 1] := push_desc[m];
    elsif pull[m] then
      undefine st.cache[m].entry[o.cache[m].count - 1];
      st.cache[m].count := o.cache[m].count - 1;
    elsif push_valid[m] then
      assert o.cache[m].count < CACHE_DEPTH "free cache overflow";
      st.cache[m].entry[o.cache[m].count] := push_desc[m];
      st.cache[m].count := o.cache[m].count + 1;
    end;
  end;

  -- write buffers: the head leaves when written, inserts append
  for m: macro_t do
    w := o.wb[m];
    if do_write[m] then
      for k: 0..WB_DEPTH-2 do
        w.entry[k] := o.wb[m].entry[k+1];
      end;
      undefine w.entry[WB_DEPTH-1];
      w.count := w.count - 1;
    end;
    for k: 0..1 do
      if k < ins_count[m] then
        wb_append(w, ins[m][k]);
      end;
    end;
    st.wb[m] := w;
  end;

  st.free_count := o.free_count + free_delta;

  -- frame arriving from the policer
  if !st.frame_valid & frame_valid then
    st.frame_valid := true;
    st.frame_flow := frame_flow;
    st.frame_handle := frame_handle;
  end;
end;

-- drop what no later cycle can read, so that equal machines are one state
procedure canonicalize(var st: state_t);
var
  last: desc_t;
begin
  for f: flow_t do
    if st.count[f] = 0 then
      undefine st.head[f];
      undefine st.tail[f];
    end;
  end;
  for m: macro_t do
    if st.list_count[m] = 0 then
      undefine st.list_head[m];
    end;
    for k: wb_pos_t do
      if k >= st.wb[m].count then
        undefine st.wb[m].entry[k];
      end;
    end;
    for k: cache_pos_t do
      if k >= st.cache[m].count then
        undefine st.cache[m].entry[k];
      end;
    end;
  end;
  for d: desc_t do
    if st.owner[d] = UNUSED | st.owner[d] = CACHED then
      undefine st.mem[d];
    elsif st.owner[d] = LISTED then
      undefine st.mem[d].handle;
    end;
  end;
  -- fields that a waiting write will overwrite
  for m: macro_t do
    for k: wb_pos_t do
      if k < st.wb[m].count then
        if st.wb[m].entry[k].full then
          undefine st.mem[st.wb[m].entry[k].addr];
        else
          undefine st.mem[st.wb[m].entry[k].addr].next;
        end;
      end;
    end;
  end;
  -- a descriptor that has been read is not read again
  if st.wt.valid & !st.wt.empty then
    undefine st.mem[st.wt.addr];
  end;
  if st.dt.valid & !st.dt.empty then
    undefine st.mem[st.dt.addr];
  end;
  -- the head is replaced by the latest pop of the flow if it takes more
  for f: flow_t do
    if st.rd.valid & !st.rd.empty & st.rd.flow = f then
      if st.rd.more then
        undefine st.head[f];
      end;
    elsif st.wt.valid & !st.wt.empty & st.wt.flow = f then
      if st.wt.more then
        undefine st.head[f];
      end;
    elsif st.dt.valid & !st.dt.empty & st.dt.flow = f then
      if st.dt.more then
        undefine st.head[f];
      end;
    end;
  end;
  -- the next pointer is used only while the flow has more
  if st.dt.valid & !st.dt.empty & !st.dt.more then
    undefine st.dt.next;
    undefine st.dt.next_hit;
  end;
  -- the tail's next pointer is not linked yet
  for f: flow_t do
    if st.gq[f].count > 0 then
      last := st.gq[f].entry[st.gq[f].count - 1].desc;
      undefine st.mem[last].next;
    end;
  end;
  -- capture flops and macro outputs that no stage will use
  for m: macro_t do
    if !((st.dt.valid & !st.dt.empty & macro_of(st.dt.addr) = m) | st.refill[m] = 2) then
      undefine st.cap[m];
    end;
    if !((st.wt.valid & !st.wt.empty & macro_of(st.wt.addr) = m) | st.refill[m] = 1) then
      undefine st.dout[m];
    end;
  end;
end;

rule "idle cycle"
  var
    none: flow_t;
  begin
    undefine none;
    cycle(s, false, none, false, none, 0);
    canonicalize(s);
  end;

ruleset pf: flow_t do
  rule "pop request"
  var
    flow: flow_t;
    none: flow_t;
  begin
    flow := pf;
    undefine none;
    cycle(s, true, flow, false, none, 0);
    canonicalize(s);
  end;
end;

ruleset ff: flow_t; h: handle_t do
  rule "frame"
  var
    flow: flow_t;
    none: flow_t;
  begin
    flow := ff;
    undefine none;
    cycle(s, false, none, true, flow, h);
    canonicalize(s);
  end;
end;

ruleset pf: flow_t; ff: flow_t; h: handle_t do
  rule "pop request and frame"
  var
    pflow: flow_t;
    fflow: flow_t;
  begin
    pflow := pf;
    fflow := ff;
    cycle(s, true, pflow, true, fflow, h);
    canonicalize(s);
  end;
end;

startstate "reset"
begin
  undefine s;
  s.cand_valid := false;
  undefine_stage(s.rd);
  undefine_stage(s.wt);
  undefine_stage(s.dt);
  for f: flow_t do
    s.count[f] := 0;
    s.gq[f].count := 0;
  end;
  s.free_count := DESCS;
  for m: macro_t do
    s.high_water[m] := 0;
    s.cache[m].count := 0;
    s.list_count[m] := 0;
    s.refill[m] := 0;
    s.wb[m].count := 0;
  end;
  s.toggle := 0;
  s.frame_valid := false;
  for d: desc_t do
    s.owner[d] := UNUSED;
  end;
end;

-- free-list successor: the newest waiting write, else the macro
function list_next(x: desc_t): desc_t;
var
  m: macro_t;
  found: boolean;
  y: desc_t;
begin
  m := macro_of(x);
  found := false;
  for k: wb_pos_t do
    if k < s.wb[m].count then
      if s.wb[m].entry[k].addr = x then
        found := true;
        y := s.wb[m].entry[k].next;
      end;
    end;
  end;
  if found then
    return y;
  else
    return s.mem[x].next;
  end;
end;

-- every descriptor is in exactly one place, the one its owner names
function placed_once(): boolean;
var
  seen: array [desc_t] of 0..8;
  where: array [desc_t] of owner_t;
  x: desc_t;
  ok: boolean;
  free: desc_count_t;
begin
  for d: desc_t do
    seen[d] := 0;
    undefine where[d];
    if d % PER_MACRO >= s.high_water[macro_of(d)] then
      seen[d] := 1;
      where[d] := UNUSED;
    end;
  end;
  for m: macro_t do
    for k: cache_pos_t do
      if k < s.cache[m].count then
        x := s.cache[m].entry[k];
        seen[x] := seen[x] + 1;
        where[x] := CACHED;
      end;
    end;
    if s.list_count[m] > 0 then
      x := s.list_head[m];
      for k: 0..PER_MACRO-1 do
        if k < s.list_count[m] then
          seen[x] := seen[x] + 1;
          where[x] := LISTED;
          if k + 1 < s.list_count[m] then
            x := list_next(x);
          end;
        end;
      end;
    end;
  end;
  for f: flow_t do
    for k: 0..DESCS-1 do
      if k < s.gq[f].count then
        x := s.gq[f].entry[k].desc;
        seen[x] := seen[x] + 1;
        where[x] := QUEUED;
      end;
    end;
  end;
  if s.rd.valid & !s.rd.empty then
    seen[s.rd.expect_desc] := seen[s.rd.expect_desc] + 1;
    where[s.rd.expect_desc] := POPPING;
  end;
  if s.wt.valid & !s.wt.empty then
    seen[s.wt.addr] := seen[s.wt.addr] + 1;
    where[s.wt.addr] := POPPING;
  end;
  if s.dt.valid & !s.dt.empty then
    seen[s.dt.addr] := seen[s.dt.addr] + 1;
    where[s.dt.addr] := POPPING;
  end;
  ok := true;
  free := 0;
  for d: desc_t do
    ok := ok & seen[d] = 1;
    if seen[d] = 1 then
      ok := ok & where[d] = s.owner[d];
      if where[d] = UNUSED | where[d] = CACHED | where[d] = LISTED then
        free := free + 1;
      end;
    end;
  end;
  return ok & free = s.free_count;
end;

invariant "every descriptor is in exactly one place and counted"
  placed_once();

invariant "count and tail follow the queue"
  forall f: flow_t do
    s.count[f] = s.gq[f].count
    & (s.count[f] > 0 -> s.tail[f] = s.gq[f].entry[s.gq[f].count - 1].desc)
  endforall;

function quiescent(st: state_t): boolean;
begin
  return !st.cand_valid & !st.rd.valid & !st.wt.valid & !st.dt.valid
         & !st.frame_valid
         & (forall m: macro_t do st.wb[m].count = 0 & st.refill[m] = 0 endforall);
end;

-- no deadlock: with nothing more arriving, the machine drains
function drains(): boolean;
var
  t: state_t;
  none: flow_t;
begin
  t := s;
  undefine none;
  for k: 1..DRAIN_CYCLES do
    if !quiescent(t) then
      cycle(t, false, none, false, none, 0);
    end;
  end;
  return quiescent(t);
end;

invariant "an idle machine drains"
  drains();
