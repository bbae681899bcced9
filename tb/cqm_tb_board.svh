// Case data, scoreboard and output monitors

localparam int FRAME_UNSENT = 0;
localparam int FRAME_SENDING = 1;
localparam int FRAME_SENT = 2;
localparam int FRAME_POPPED = 3;
localparam int FRAME_RELEASED = 4;
localparam int FRAME_LOST = 5;

localparam logic [19:0] BACKLOG_MAX = 20'hFFFFF;

// queue page fields at the level's depth: counts from 0 to DESCRIPTORS, and a backlog of at most
// DESCRIPTORS frames of 2,047 bytes
localparam int COUNT_BITS = $clog2(DESCRIPTORS) + 1;
localparam longint BACKLOG_LIMIT = longint'(DESCRIPTORS) * 2047;

localparam int POP_TIMEOUT = 48;
localparam int DESC_PER_PASS = 4;
localparam int RELEASE_FIFO = 4;

// the specification's pop targets: latency without contention, and one flow every other cycle
localparam int POP_LATENCY_LIMIT = 5;
localparam int POP_SPACING_LIMIT = 2;

typedef struct packed {
  logic [3:0] flow;
  logic [7:0] gap;
  logic [7:0] flags;
  logic [7:0] latency;
  logic expect_valid;
  logic expect_empty;
  logic [31:0] expect_handle;
  logic [10:0] expect_length;
} pop_req_t;

typedef struct packed {
  pop_req_t request;
  logic [63:0] accepted;
  logic [31:0] visible;
  logic pressed;
} pop_wait_t;

pop_req_t pop_presented;

// case files
logic [95:0] script_mem [MAX_SCRIPT];
logic [63:0] frame_mem [MAX_FRAMES * FRAME_WORDS + 1];
logic [31:0] pop_mem [MAX_POPS + 1];
int frame_count = 0;
int pop_count = 0;
int handle_frame [logic [31:0]];

// frame states
int frame_state [MAX_FRAMES];
logic [15:0] arrival_flows [MAX_FRAMES];
int frames_seen = 0;
int epoch = 0;
int arrival_epoch [MAX_FRAMES];
longint unsigned last_beat_cycle [MAX_FRAMES];
longint unsigned queued_cycle [MAX_FRAMES];

// per flow: frames whose flow and queueing are certain, in arrival order
int certain_count [16];
int certain_frame [16][MAX_FRAMES];
longint certain_sum [16][MAX_FRAMES + 1];
int certain_popped [16];
int data_pops [16];
int visible [16];
bit ambiguous [16];
int outstanding [16];
int last_pop_frame [16];
int last_release_frame = -1;

// Frames returned by pops, in all and per flow, and their counts at each frame's last beat. They
// bound what the queue manager held when it decided a frame.
int pops_returned = 0;
int flow_pops_returned [16] = '{default: 0};
int pops_at_beat [MAX_FRAMES];
int flow_pops_at_beat [MAX_FRAMES];

// arrivals, pops, responses, releases and core resets so far: an access with none in its span saw
// the queue manager standing still
int queue_events = 0;
int causes_judged = 0;

// REG_QLIMIT as the host wrote it, DESCRIPTORS after a core reset; unknown while a write to it is in
// flight or after one that a reset cut short. qlimit_cycle is when the value last changed.
logic [COUNT_BITS-1:0] qlimit_shadow [16] = '{default: COUNT_BITS'(DESCRIPTORS)};
bit qlimit_known [16] = '{default: 1'b1};
bit qlimit_busy [16] = '{default: 1'b0};
longint unsigned qlimit_cycle [16] = '{default: 0};

// pops waiting for their response
pop_wait_t pop_waiting [$];
int pops_answered = 0;
int accepted_pops = 0;
longint unsigned first_accept_cycle = 0;
longint unsigned last_accept_cycle = 0;
int empty_answers [16] = '{default: 0};
int counted_pops = 0;

// Pop figures. A pop is pressed when a request for its flow was on the pins at the edge before
// its acceptance, so that the design and not the host sets its spacing from the pop before.
int quiet_pops = 0;
int quiet_latency_low = 0;
int quiet_latency_high = 0;
int pressed_pops = 0;
int pressed_spacing = 0;
int pressed_accept_spacing = 0;
logic previous_pop_valid = 1'b0;
logic [3:0] previous_pop_flow = 4'd0;
bit response_seen [16];
longint unsigned response_cycle [16];
bit accept_seen [16];
longint unsigned flow_accept_cycle [16];

// release channel
int releases_seen = 0;
bit offer_waiting = 1'b0;
longint unsigned waiting_cycle = 0;
logic [31:0] waiting_handle = 32'd0;
logic [1:0] waiting_cause = 2'd0;

// releases of a burst, taken from the first edge with ready high
int burst_size = 0;
int burst_taken = 0;
bit burst_started = 1'b0;
longint unsigned burst_start = 0;
longint unsigned burst_cycle [RELEASE_FIFO];

// headers held up: hdr_tready low with a header on the pins, in cycles
int stall_limit = 0;
int stall_run = 0;

// classification results seen at the ports, for the throughput figures
longint unsigned result_cycle [MAX_RESULTS];
int results_count = 0;
longint unsigned accept_cycle [MAX_RESULTS];
int accepts_count = 0;
longint unsigned commit_cycle [1024];
logic [1:0] commit_op [1024];
int commits_in_log = 0;

int core_reset_edges = 0;

function automatic logic [63:0] frame_word(int k, int w);
  return frame_mem[1 + k * FRAME_WORDS + w];
endfunction

function automatic logic [31:0] frame_handle(int k);
  logic [63:0] w = frame_word(k, 0);
  return w[31:0];
endfunction

function automatic logic [10:0] frame_length(int k);
  logic [63:0] w = frame_word(k, 0);
  return w[42:32];
endfunction

function automatic bit frame_tail(int k);
  logic [63:0] w = frame_word(k, 0);
  return w[43];
endfunction

function automatic int frame_beats(int k);
  logic [63:0] w = frame_word(k, 0);
  return int'(w[55:48]);
endfunction

function automatic logic [7:0] frame_keep(int k);
  logic [63:0] w = frame_word(k, 0);
  return w[63:56];
endfunction

function automatic logic [15:0] frame_mask(int k, bit after);
  logic [63:0] w = frame_word(k, 1);
  return after ? w[31:16] : w[15:0];
endfunction

function automatic int frame_epoch(int k);
  logic [63:0] w = frame_word(k, 1);
  return int'(w[39:36]);
endfunction

function automatic logic [3:0] frame_fate(int k);
  logic [63:0] w = frame_word(k, 1);
  return w[35:32];
endfunction

function automatic int frame_gap(int k);
  logic [63:0] w = frame_word(k, 1);
  return int'(w[55:40]);
endfunction

function automatic logic [7:0] frame_bubbles(int k);
  logic [63:0] w = frame_word(k, 1);
  return w[63:56];
endfunction

function automatic bit one_hot(logic [15:0] mask);
  return mask != 16'd0 && (mask & (mask - 16'd1)) == 16'd0;
endfunction

function automatic int flow_of(logic [15:0] mask);
  for (int f = 0; f < 16; f++) begin
    if (mask[f]) begin
      return f;
    end
  end
  return -1;
endfunction

task automatic load_cases(input string base);
  logic [95:0] head;
  script_mem[0] = '1;
  frame_mem[0] = '1;
  pop_mem[0] = '1;
  $readmemh({base, ".script.hex"}, script_mem);
  $readmemh({base, ".frames.hex"}, frame_mem);
  $readmemh({base, ".pops.hex"}, pop_mem);
  head = script_mem[0];
  if (head[95:88] !== OP_WATCHDOG) begin
    $display("ERROR %s: no script in %s.script.hex", test_name, base);
    $display("BENCH FAIL: case files missing for %s", test_name);
    finished = 1'b1;
    $finish;
    return;
  end
  if ($isunknown(frame_mem[0]) || frame_mem[0] > MAX_FRAMES || $isunknown(pop_mem[0]) || pop_mem[0] > MAX_POPS) begin
    $display("ERROR %s: frame or pop file of %s unreadable", test_name, base);
    $display("BENCH FAIL: case files missing for %s", test_name);
    finished = 1'b1;
    $finish;
    return;
  end
  frame_count = int'(frame_mem[0]);
  pop_count = int'(pop_mem[0]);
  for (int k = 0; k < frame_count; k++) begin
    if (handle_frame.exists(frame_handle(k))) begin
      $display("ERROR %s: handle 0x%08h used twice in the cases", test_name, frame_handle(k));
      $display("BENCH FAIL: bad case file for %s", test_name);
      finished = 1'b1;
      $finish;
      return;
    end
    handle_frame[frame_handle(k)] = k;
    frame_state[k] = FRAME_UNSENT;
    queued_cycle[k] = 0;
    arrival_flows[k] = 16'd0;
    arrival_epoch[k] = 0;
  end
  clear_flows();
endtask

task automatic clear_flows();
  for (int f = 0; f < 16; f++) begin
    certain_count[f] = 0;
    certain_sum[f][0] = 0;
    certain_popped[f] = 0;
    data_pops[f] = 0;
    visible[f] = 0;
    ambiguous[f] = 1'b0;
    outstanding[f] = 0;
    last_pop_frame[f] = -1;
    response_seen[f] = 1'b0;
    accept_seen[f] = 1'b0;
  end
  last_release_frame = -1;
  offer_waiting = 1'b0;
  stall_run = 0;
  pop_waiting.delete();
endtask

// called by the header source when a frame's first beat is accepted
task automatic frame_arrived(int k);
  logic [15:0] mask;
  logic [3:0] fate;
  int f;
  arrival_epoch[k] = epoch;
  mask = frame_mask(k, frame_epoch(k) != 0 && epoch >= frame_epoch(k));
  fate = frame_fate(k);
  arrival_flows[k] = mask;
  frame_state[k] = FRAME_SENDING;
  frames_seen++;
  queue_events++;
  if (accepts_count < MAX_RESULTS) begin
    accept_cycle[accepts_count] = cycle;
    accepts_count++;
  end
  if (one_hot(mask) && fate == FATE_QUEUED) begin
    f = flow_of(mask);
    certain_frame[f][certain_count[f]] = k;
    certain_sum[f][certain_count[f] + 1] = certain_sum[f][certain_count[f]] + longint'(frame_length(k));
    certain_count[f]++;
  end else if (fate[0]) begin
    for (int g = 0; g < 16; g++) begin
      if (mask[g]) begin
        ambiguous[g] = 1'b1;
      end
    end
  end
endtask

// core reset: everything in flight is gone
task automatic scoreboard_core_reset();
  for (int k = 0; k < frame_count; k++) begin
    if (frame_state[k] == FRAME_SENDING || frame_state[k] == FRAME_SENT) begin
      frame_state[k] = FRAME_LOST;
    end
  end
  clear_flows();
endtask

task automatic log_result();
  if (results_count < MAX_RESULTS) begin
    result_cycle[results_count] = cycle;
    results_count++;
  end
endtask

// outputs while the core is in reset
task automatic check_core_reset_outputs();
  if (hdr_tready !== 1'b0) fail("hdr_tready not low in core reset");
  if (pop_req_ready !== 1'b0) fail("pop_req_ready not low in core reset");
  if (pop_rsp_valid !== 1'b0) fail("pop_rsp_valid not low in core reset");
  if (pop_rel_valid !== 1'b0) fail("pop_rel_valid not low in core reset");
  if (bklg_bytes !== 320'd0) fail("bklg_bytes not zero in core reset");
  check_pop_idle();
  check_release_idle();
endtask

// a response's fields outside a response
task automatic check_pop_idle();
  if (pop_rsp_empty !== 1'b0 || pop_rsp_flow !== 4'd0 || pop_rsp_handle !== 32'd0 || pop_rsp_length !== 11'd0) begin
    fail($sformatf("pop response fields not zero without pop_rsp_valid (empty %b flow %0d handle 0x%08h length %0d)",
                   pop_rsp_empty, pop_rsp_flow, pop_rsp_handle, pop_rsp_length));
  end
endtask

task automatic check_release_idle();
  if (pop_rel_handle !== 32'd0 || pop_rel_cause !== 2'd0) begin
    fail($sformatf("release fields not zero without pop_rel_valid (handle 0x%08h cause %0d)", pop_rel_handle, pop_rel_cause));
  end
endtask

// a frame in flight whose length explains a change of a flow's backlog
function automatic string backlog_hint(int f, logic [19:0] seen);
  longint expected = certain_sum[f][visible[f]] - certain_sum[f][data_pops[f]];
  longint change = longint'(seen) - expected;
  for (int k = 0; k < frame_count; k++) begin
    if (frame_state[k] == FRAME_SENT && (longint'(frame_length(k)) == change || longint'(frame_length(k)) == -change)) begin
      return $sformatf("; frame %0d (handle 0x%08h, length %0d, flows 0x%04h) would explain it", k, frame_handle(k), frame_length(k), arrival_flows[k]);
    end
  end
  return "";
endfunction

// backlog: each flow's value must be the bytes of a window of its queued frames
task automatic monitor_backlog();
  for (int f = 0; f < 16; f++) begin
    logic [19:0] seen;
    bit found;
    int low_pop;
    int high_pop;
    int high_enq;
    seen = bklg_bytes[20 * f +: 20];
    if ($isunknown(seen)) begin
      fail($sformatf("bklg_bytes of flow %0d unknown", f));
      continue;
    end
    if (ambiguous[f]) begin
      continue;
    end
    // a pop's bytes leave the backlog in the cycle of its response
    low_pop = data_pops[f] + ((pop_rsp_valid === 1'b1 && pop_rsp_empty === 1'b0 && pop_rsp_flow == f) ? 1 : 0);
    high_pop = low_pop;
    high_enq = (seen == BACKLOG_MAX) ? certain_count[f] : visible[f] + 8;
    if (high_enq > certain_count[f]) begin
      high_enq = certain_count[f];
    end
    found = 1'b0;
    for (int e = visible[f]; e <= high_enq && !found; e++) begin
      for (int p = low_pop; p <= high_pop && p <= e && !found; p++) begin
        longint bytes_queued = certain_sum[f][e] - certain_sum[f][p];
        logic [19:0] shown = (bytes_queued > longint'(BACKLOG_MAX)) ? BACKLOG_MAX : bytes_queued[19:0];
        if (shown == seen) begin
          found = 1'b1;
          for (int n = visible[f]; n < e; n++) begin
            log_result();
            queued_cycle[certain_frame[f][n]] = cycle;
          end
          visible[f] = e;
        end
      end
    end
    if (!found) begin
      fail($sformatf("bklg_bytes of flow %0d is %0d: no window of its %0d queued frames (%0d seen queued, %0d popped, %0d pops waiting) gives it%s",
                     f, seen, certain_count[f], visible[f], data_pops[f], outstanding[f], backlog_hint(f, seen)));
    end
  end
endtask

task automatic monitor_pop_accept(input int visible_before [16]);
  pop_wait_t w;
  int f;
  if (pop_req_valid === 1'b1 && pop_req_ready === 1'b1) begin
    f = int'(pop_req_flow);
    w.request = pop_presented;
    w.accepted = cycle;
    w.visible = visible_before[pop_req_flow];
    w.pressed = previous_pop_valid === 1'b1 && previous_pop_flow === pop_req_flow;
    if (pop_presented.flow !== pop_req_flow) begin
      fail("bench: pop request bookkeeping out of step");
    end
    if (w.pressed && accept_seen[f] && (pressed_accept_spacing == 0 || cycle - flow_accept_cycle[f] < longint'(pressed_accept_spacing))) begin
      pressed_accept_spacing = int'(cycle - flow_accept_cycle[f]);
    end
    accept_seen[f] = 1'b1;
    flow_accept_cycle[f] = cycle;
    pop_waiting.push_back(w);
    outstanding[pop_req_flow]++;
    queue_events++;
    if (accepted_pops == 0) begin
      first_accept_cycle = cycle;
    end
    accepted_pops++;
    last_accept_cycle = cycle;
  end
endtask

// The response registers load one edge before the bench samples pop_rsp_valid, so the latency
// that the specification counts is one less than the bench's.
task automatic note_pop_figures(input pop_wait_t w, input longint unsigned latency);
  int f;
  int loaded;
  int spacing;
  f = int'(w.request.flow);
  loaded = int'(latency) - 1;
  if (w.request.flags[POP_QUIET]) begin
    if (quiet_pops == 0 || loaded < quiet_latency_low) begin
      quiet_latency_low = loaded;
    end
    if (quiet_pops == 0 || loaded > quiet_latency_high) begin
      quiet_latency_high = loaded;
    end
    quiet_pops++;
  end
  if (w.pressed && response_seen[f]) begin
    spacing = int'(cycle - response_cycle[f]);
    if (pressed_pops == 0 || spacing < pressed_spacing) begin
      pressed_spacing = spacing;
    end
    pressed_pops++;
  end
  response_seen[f] = 1'b1;
  response_cycle[f] = cycle;
endtask

task automatic monitor_pop_response();
  pop_wait_t w;
  int f;
  int k;
  logic [3:0] fate;
  longint unsigned latency;
  if ($isunknown(pop_rsp_valid)) begin
    fail("pop_rsp_valid unknown");
    return;
  end
  if (pop_rsp_valid !== 1'b1) begin
    check_pop_idle();
    if (pop_waiting.size() != 0 && cycle - pop_waiting[0].accepted > POP_TIMEOUT) begin
      fail($sformatf("pop of flow %0d accepted at cycle %0d has no response", pop_waiting[0].request.flow, pop_waiting[0].accepted));
      void'(pop_waiting.pop_front());
    end
    return;
  end
  if (pop_waiting.size() == 0) begin
    fail("pop_rsp_valid without a request waiting");
    return;
  end
  w = pop_waiting.pop_front();
  f = int'(w.request.flow);
  outstanding[f]--;
  pops_answered++;
  queue_events++;
  if (pop_rsp_empty === 1'b0) begin
    pops_returned++;
    flow_pops_returned[f]++;
  end
  if (pop_rsp_empty === 1'b1) begin
    empty_answers[f]++;
  end
  latency = cycle - w.accepted;
  note_pop_figures(w, latency);
  if ($isunknown({pop_rsp_empty, pop_rsp_flow, pop_rsp_handle, pop_rsp_length})) begin
    fail("pop response fields unknown");
    return;
  end
  if (pop_rsp_flow !== w.request.flow) begin
    fail($sformatf("pop response for flow %0d, request was for flow %0d", pop_rsp_flow, f));
  end
  if (w.request.flags[POP_LATENCY] && latency != longint'(w.request.latency)) begin
    fail($sformatf("pop of flow %0d answered after %0d cycles, expected %0d", f, latency, w.request.latency));
  end
  if (w.request.flags[POP_BOUND] && latency > longint'(w.request.latency)) begin
    fail($sformatf("pop of flow %0d answered after %0d cycles, at most %0d allowed", f, latency, w.request.latency));
  end
  if (w.request.expect_valid) begin
    if (pop_rsp_empty !== w.request.expect_empty || pop_rsp_handle !== w.request.expect_handle || pop_rsp_length !== w.request.expect_length) begin
      fail($sformatf("pop of flow %0d gave empty %b handle 0x%08h length %0d, expected empty %b handle 0x%08h length %0d",
                     f, pop_rsp_empty, pop_rsp_handle, pop_rsp_length,
                     w.request.expect_empty, w.request.expect_handle, w.request.expect_length));
    end
  end
  // a descriptor that was never written returns what it held before: the flow's next frame is gone
  if (w.request.flags[POP_STALE] && pop_rsp_empty === 1'b0) begin
    data_pops[f]++;
    if (certain_popped[f] < certain_count[f]) begin
      k = certain_frame[f][certain_popped[f]];
      certain_popped[f]++;
      frame_state[k] = FRAME_POPPED;
      last_pop_frame[f] = k;
    end
    return;
  end
  if (pop_rsp_empty) begin
    if (pop_rsp_handle !== 32'd0 || pop_rsp_length !== 11'd0) begin
      fail($sformatf("empty pop response of flow %0d with handle 0x%08h length %0d", f, pop_rsp_handle, pop_rsp_length));
    end
    if (!ambiguous[f] && int'(w.visible) > data_pops[f]) begin
      fail($sformatf("pop of flow %0d accepted at cycle %0d came back empty, but frame %0d was queued",
                     f, w.accepted, certain_frame[f][data_pops[f]]));
    end
    return;
  end
  if (!handle_frame.exists(pop_rsp_handle)) begin
    fail($sformatf("pop of flow %0d returned handle 0x%08h, which was never sent", f, pop_rsp_handle));
    return;
  end
  k = handle_frame[pop_rsp_handle];
  data_pops[f]++;
  if (w.request.flags[POP_COUNT]) begin
    counted_pops++;
  end
  if (frame_state[k] != FRAME_SENT) begin
    fail($sformatf("pop of flow %0d returned frame %0d (handle 0x%08h) in state %0d", f, k, pop_rsp_handle, frame_state[k]));
    return;
  end
  frame_state[k] = FRAME_POPPED;
  if (pop_rsp_length !== frame_length(k)) begin
    fail($sformatf("pop of frame %0d: length %0d, expected %0d", k, pop_rsp_length, frame_length(k)));
  end
  fate = frame_fate(k);
  if (!arrival_flows[k][f] || !fate[0]) begin
    fail($sformatf("frame %0d (handle 0x%08h) popped from flow %0d, expected flows 0x%04h fate 0x%0h", k, pop_rsp_handle, f, arrival_flows[k], fate));
  end
  if (k <= last_pop_frame[f]) begin
    fail($sformatf("frame %0d popped from flow %0d after frame %0d", k, f, last_pop_frame[f]));
  end
  last_pop_frame[f] = k;
  if (certain_popped[f] < certain_count[f]) begin
    if (certain_frame[f][certain_popped[f]] < k) begin
      fail($sformatf("flow %0d popped frame %0d before frame %0d", f, k, certain_frame[f][certain_popped[f]]));
    end else if (certain_frame[f][certain_popped[f]] == k) begin
      certain_popped[f]++;
    end
  end
endtask

// A release is taken at an edge where pop_rel_valid and pop_rel_ready are both high, as a pop
// request is. An offer that is not taken stays, with its handle and cause, until an edge with
// ready, and a handle that has been taken is never offered again.
task automatic monitor_release();
  int k;
  logic [3:0] fate;
  bit held;
  if ($isunknown(pop_rel_valid)) begin
    fail("pop_rel_valid unknown");
    return;
  end
  held = offer_waiting;
  offer_waiting = 1'b0;
  if (held) begin
    if (pop_rel_valid !== 1'b1) begin
      fail($sformatf("release of handle 0x%08h cause %0d offered from cycle %0d was withdrawn before it was taken",
                     waiting_handle, waiting_cause, waiting_cycle));
    end else if (pop_rel_handle !== waiting_handle || pop_rel_cause !== waiting_cause) begin
      fail($sformatf("release of handle 0x%08h cause %0d offered from cycle %0d changed to handle 0x%08h cause %0d before it was taken",
                     waiting_handle, waiting_cause, waiting_cycle, pop_rel_handle, pop_rel_cause));
    end
  end
  if (pop_rel_valid !== 1'b1) begin
    check_release_idle();
    return;
  end
  if ($isunknown({pop_rel_handle, pop_rel_cause})) begin
    fail("release fields unknown");
    return;
  end
  if (!handle_frame.exists(pop_rel_handle)) begin
    fail($sformatf("release offer of handle 0x%08h, which was never sent", pop_rel_handle));
    return;
  end
  k = handle_frame[pop_rel_handle];
  if (frame_state[k] == FRAME_RELEASED) begin
    fail($sformatf("release of frame %0d (handle 0x%08h) offered again after it was taken", k, pop_rel_handle));
    return;
  end

  // not taken: the same offer must stand at the next edge
  if (pop_rel_ready !== 1'b1) begin
    if (!held) begin
      waiting_cycle = cycle;
    end
    offer_waiting = 1'b1;
    waiting_handle = pop_rel_handle;
    waiting_cause = pop_rel_cause;
    return;
  end

  releases_seen++;
  queue_events++;
  if (burst_size != 0 && burst_taken < burst_size) begin
    burst_cycle[burst_taken] = cycle;
    burst_taken++;
  end
  if (frame_state[k] != FRAME_SENT) begin
    fail($sformatf("release of frame %0d (handle 0x%08h) in state %0d", k, pop_rel_handle, frame_state[k]));
    return;
  end
  frame_state[k] = FRAME_RELEASED;
  log_result();
  fate = frame_fate(k);
  if (pop_rel_cause == 2'd3 || !fate[int'(pop_rel_cause) + 1]) begin
    fail($sformatf("frame %0d (handle 0x%08h) released with cause %0d, expected fate 0x%0h", k, pop_rel_handle, pop_rel_cause, fate));
  end
  check_release_cause(k, pop_rel_cause);
  if (k <= last_release_frame) begin
    fail($sformatf("frame %0d released after frame %0d", k, last_release_frame));
  end
  last_release_frame = k;
endtask

// Frames that may hold a descriptor: sent, neither popped nor released, and queued by one of their
// fates. With flow f given, only those that may be of that flow.
function automatic int frames_held(int skip, int f);
  int held = 0;
  logic [3:0] fate;
  for (int j = 0; j < frame_count; j++) begin
    fate = frame_fate(j);
    if (j != skip && frame_state[j] == FRAME_SENT && fate[0] && (f < 0 || arrival_flows[j][f])) begin
      held++;
    end
  end
  return held;
endfunction

// A frame released for want of a descriptor met all DESCRIPTORS in use at its decision, and one
// released at its queue limit met its flow holding REG_QLIMIT frames. The frames still held and
// those popped since the frame's last beat are an upper bound of what was held then.
task automatic check_release_cause(int k, logic [1:0] cause);
  int f;
  int held;
  if (cause == CAUSE_NO_DESCRIPTOR) begin
    causes_judged++;
    held = frames_held(k, -1) + pops_returned - pops_at_beat[k];
    if (held < DESCRIPTORS) begin
      fail($sformatf("frame %0d (handle 0x%08h) released for want of a descriptor, but at most %0d of %0d were in use",
                     k, frame_handle(k), held, DESCRIPTORS));
    end
    return;
  end
  if (cause != CAUSE_QUEUE_LIMIT || !one_hot(arrival_flows[k])) begin
    return;
  end
  f = flow_of(arrival_flows[k]);
  if (!qlimit_known[f] || qlimit_busy[f] || qlimit_cycle[f] >= last_beat_cycle[k]) begin
    return;
  end
  causes_judged++;
  held = frames_held(k, f) + flow_pops_returned[f] - flow_pops_at_beat[k];
  if (held < int'(qlimit_shadow[f])) begin
    fail($sformatf("frame %0d (handle 0x%08h) released at the queue limit of flow %0d, %0d, but the flow held at most %0d",
                   k, frame_handle(k), f, qlimit_shadow[f], held));
  end
endtask

// headers held up for longer than the limit mean that classification has stopped
task automatic monitor_stall();
  if (stall_limit == 0 || hdr_tvalid !== 1'b1 || hdr_tready === 1'b1) begin
    stall_run = 0;
    return;
  end
  stall_run++;
  if (stall_run == stall_limit + 1) begin
    fail($sformatf("hdr_tready low for %0d cycles with a header waiting: classification has stopped", stall_run));
  end
endtask

// the start of a burst is the first edge with pop_rel_ready high
task automatic monitor_burst();
  if (burst_size != 0 && !burst_started && pop_rel_ready === 1'b1) begin
    burst_started = 1'b1;
    burst_start = cycle;
  end
endtask

task automatic core_monitor();
  int visible_before [16];
  if (core_rst_n !== 1'b1) begin
    core_reset_edges++;
    check_core_reset_outputs();
    previous_pop_valid = 1'b0;
    return;
  end
  core_reset_edges = 0;
  if ($isunknown({hdr_tready, pop_req_ready})) begin
    fail("hdr_tready or pop_req_ready unknown");
  end
  visible_before = visible;
  monitor_backlog();
  monitor_pop_accept(visible_before);
  monitor_pop_response();
  monitor_burst();
  monitor_release();
  monitor_stall();
  previous_pop_valid = pop_req_valid;
  previous_pop_flow = pop_req_flow;
endtask

always @(posedge core_clk) begin
  if (bench_started) begin
    core_monitor();
  end
end

// register port: four-phase levels, and zero while the control domain is in reset
logic previous_req = 1'b0;
logic previous_ack = 1'b0;
logic [31:0] previous_rdata = 32'd0;
bit host_we = 1'b0;
int core_reset_ctl_edges = 0;

// an acknowledge already on its way through the crossing when the core reset came may still arrive
localparam int RESET_ACK_EDGES = 4;

task automatic ctl_monitor();
  core_reset_ctl_edges = (core_rst_n === 1'b1) ? 0 : core_reset_ctl_edges + 1;
  if (ctl_rst_n !== 1'b1) begin
    if (reg_ack !== 1'b0 || reg_rdata !== 32'd0) begin
      fail($sformatf("reg_ack %b reg_rdata 0x%08h in control reset", reg_ack, reg_rdata));
    end
    previous_req = 1'b0;
    previous_ack = 1'b0;
    previous_rdata = 32'd0;
    return;
  end
  if ($isunknown(reg_ack)) begin
    fail("reg_ack unknown");
  end
  if (reg_ack === 1'b1 && previous_ack === 1'b0 && previous_req !== 1'b1) begin
    fail("reg_ack rose without a request");
  end
  if (reg_ack === 1'b1 && previous_ack === 1'b0 && core_reset_ctl_edges >= RESET_ACK_EDGES) begin
    fail($sformatf("reg_ack rose while the core was in reset (%0d control clock edges)", core_reset_ctl_edges));
  end
  if (reg_ack === 1'b0 && previous_ack === 1'b1 && previous_req !== 1'b0) begin
    fail("reg_ack fell while reg_req was still high");
  end
  if (reg_ack === 1'b1 && previous_ack === 1'b1 && reg_rdata !== previous_rdata) begin
    fail("reg_rdata changed while reg_ack was high");
  end
  if (reg_ack === 1'b1 && host_we && reg_rdata !== 32'd0) begin
    fail($sformatf("reg_rdata 0x%08h after a write", reg_rdata));
  end
  previous_req = reg_req;
  previous_ack = reg_ack;
  previous_rdata = reg_rdata;
endtask

always @(posedge ctl_clk) begin
  if (bench_started) begin
    ctl_monitor();
  end
end
