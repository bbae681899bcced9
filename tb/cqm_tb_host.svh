// Register host, resets and the script's longer steps

// Register crossing stages. A request passes two control flops, then six core edges (two
// synchronizer stages, bus request, decode, done and acknowledge), and the acknowledge passes
// two synchronizer stages and the acknowledge flop before the host samples it at the next edge.
localparam int REQUEST_CTL_STAGES = 2;
localparam int CORE_STAGES = 6;
localparam int ACK_CTL_EDGES = 3;

// a rule command's done waits for a pass that has just started, the commit slot and one more flop
localparam int COMMAND_WAIT_CYCLES = 69;

// two reset synchronizer stages and the 15 cycles in which the core ignores requests
localparam int SETTLE_CYCLES = 17;

logic [11:0] host_addr = 12'd0;
logic [31:0] host_wdata = 32'd0;
longint unsigned host_start = 0;
longint unsigned host_end = 0;
longint unsigned write_start = 0;
longint unsigned write_end = 0;
int ack_edges = 0;
bit acked_before_reset = 1'b0;
bit raise_at_once = 1'b0;
bit access_exempt = 1'b0;
longint unsigned core_release_cycle = 0;

task automatic reg_start(input bit we, input logic [11:0] addr, input logic [31:0] wdata);
  // right after a control reset the request goes up at once, in the first cycle after the release
  if (!raise_at_once) begin
    @(posedge ctl_clk);
    while (reg_ack !== 1'b0) begin
      @(posedge ctl_clk);
    end
  end
  // the first access after a reset has its own timing, which the script checks
  access_exempt = raise_at_once;
  raise_at_once = 1'b0;
  // drive just after the edge, since the script runs outside the clocked processes
  #1;
  reg_req = 1'b1;
  reg_we = we;
  reg_addr = addr;
  reg_wdata = wdata;
  host_we = we;
  host_addr = addr;
  host_wdata = wdata;
  host_start = cycle;
  acked_before_reset = 1'b0;
  queue_page_start();
endtask

task automatic reg_finish(output logic [31:0] rdata);
  logic [63:0] junk;
  ack_edges = 0;
  do begin
    @(posedge ctl_clk);
    ack_edges++;
  end while (reg_ack !== 1'b1);
  rdata = reg_rdata;
  junk = noise();
  #1;
  reg_req = 1'b0;
  reg_we = junk[44];
  reg_addr = junk[43:32];
  reg_wdata = junk[31:0];
  do begin
    @(posedge ctl_clk);
  end while (reg_ack !== 1'b0);
  host_end = cycle;
  if (host_we) begin
    write_start = host_start;
    write_end = host_end;
  end
  check_ack_time();
  queue_page_finish(rdata);
endtask

// Control edge, counted from the request's rise, at which the host first sees an acknowledge
// that the core raised core_ns after the request flop changed.
function automatic int ack_edge(input real core_ns);
  return REQUEST_CTL_STAGES + int'($floor(core_ns / ctl_period)) + 1 + ACK_CTL_EDGES;
endfunction

// The core's synchronizer takes the request at its first edge after the change, or at the
// second if that edge resolves the old level, and so does the control side's. Simulation never
// takes the later edge, so its window is narrower.
function automatic int ack_first();
  return ack_edge(real'(CORE_STAGES - 1) * core_period);
endfunction

function automatic int ack_last(input int wait_cycles);
  return ack_edge(real'(CORE_STAGES + 1 + wait_cycles) * core_period) + 1;
endfunction

function automatic int ack_last_simulated(input int wait_cycles);
  return ack_edge(real'(CORE_STAGES + wait_cycles) * core_period);
endfunction

task automatic show_ack_window();
  $display("%s: reg_ack first seen %0d to %0d control edges after the request, %0d to %0d in simulation, rule commands by %0d (%0d in simulation)",
           test_name, ack_first(), ack_last(0), ack_first(), ack_last_simulated(0),
           ack_last(COMMAND_WAIT_CYCLES), ack_last_simulated(COMMAND_WAIT_CYCLES));
endtask

task automatic check_ack_time();
  int wait_cycles;
  if (access_exempt) begin
    return;
  end
  wait_cycles = (host_addr == REG_RULE_CMD && host_we) ? COMMAND_WAIT_CYCLES : 0;
  // a failed rule command is acknowledged at once, so commands have no lower bound
  if (wait_cycles != 0 && ack_edges > ack_last(wait_cycles)) begin
    fail($sformatf("rule command acknowledged %0d control edges after the request, the interface allows %0d",
                   ack_edges, ack_last(wait_cycles)));
  end else if (wait_cycles == 0 && (ack_edges < ack_first() || ack_edges > ack_last(0))) begin
    fail($sformatf("access to 0x%03h acknowledged %0d control edges after the request, the interface allows %0d to %0d",
                   host_addr, ack_edges, ack_first(), ack_last(0)));
  end else if (host_start >= core_release_cycle + SETTLE_CYCLES && ack_edges > ack_last_simulated(wait_cycles)) begin
    fail($sformatf("access to 0x%03h acknowledged %0d control edges after the request, at most %0d in simulation",
                   host_addr, ack_edges, ack_last_simulated(wait_cycles)));
  end
endtask

task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
  reg_start(we, addr, wdata);
  reg_finish(rdata);
endtask

// The queue page against the level's depth. Every read must fit its field, and REG_QLIMIT must read
// what was written or its reset value. While the queue manager stands still through a read, which
// the frames, pops and releases seen by the bench tell, the free count, frame counts and backlogs
// must be those of the frames held. A read that a reset overlaps may see either side of it.
localparam int QUIET_CYCLES = 3 * 64 + CLASSIFY_CYCLES;

int resets_seen = 0;
int start_resets = 0;
int start_events = 0;
bit start_quiet = 1'b0;
int held_total = 0;
int queue_reads_judged = 0;
int held_count [16];
longint held_bytes [16];
bit held_open [16];

function automatic bit queue_limit_address(input logic [11:0] addr);
  return addr[11:4] == REG_QLIMIT[11:4];
endfunction

// headers taken long enough ago for their passes and decisions, no pop in flight, releases all taken
function automatic bit queues_quiet();
  return core_rst_n === 1'b1 && header_source_idle() && pop_source_idle() && release_mode == 1
      && pop_rel_valid === 1'b0 && (!headers_since_reset || cycle >= last_header_cycle + QUIET_CYCLES);
endfunction

task automatic queue_page_start();
  start_quiet = queues_quiet();
  start_events = queue_events;
  start_resets = resets_seen;
  if (host_we && queue_limit_address(host_addr)) begin
    qlimit_known[host_addr[3:0]] = 1'b0;
    qlimit_busy[host_addr[3:0]] = 1'b1;
  end
endtask

// frames held per flow; a flow is open when a held frame may be of it or of another
task automatic count_held();
  logic [3:0] fate;
  held_total = 0;
  for (int f = 0; f < 16; f++) begin
    held_count[f] = 0;
    held_bytes[f] = 0;
    held_open[f] = 1'b0;
  end
  for (int k = 0; k < frame_count; k++) begin
    fate = frame_fate(k);
    if (frame_state[k] != FRAME_SENT || !fate[0]) begin
      continue;
    end
    held_total++;
    if (one_hot(arrival_flows[k])) begin
      held_count[flow_of(arrival_flows[k])]++;
      held_bytes[flow_of(arrival_flows[k])] += longint'(frame_length(k));
    end else begin
      for (int f = 0; f < 16; f++) begin
        held_open[f] |= arrival_flows[k][f];
      end
    end
  end
endtask

task automatic queue_page_finish(input logic [31:0] data);
  int f;
  bit settled;
  f = int'(host_addr[3:0]);
  settled = start_resets == resets_seen;
  if (host_we) begin
    if (queue_limit_address(host_addr)) begin
      qlimit_busy[f] = 1'b0;
      if (settled) begin
        qlimit_shadow[f] = host_wdata[COUNT_BITS-1:0];
        qlimit_known[f] = 1'b1;
        qlimit_cycle[f] = cycle;
      end
    end
    return;
  end
  if (host_addr[11:6] != REG_FREE_COUNT[11:6]) begin
    return;
  end

  // fields
  if (host_addr[5:4] == REG_BACKLOG[5:4] && longint'(data) > BACKLOG_LIMIT) begin
    fail($sformatf("read 0x%03h: 0x%08h, more than %0d descriptors of 2,047 bytes hold", host_addr, data, DESCRIPTORS));
  end else if (host_addr[5:4] == REG_QLIMIT[5:4] && data >= 32'(1) << COUNT_BITS) begin
    fail($sformatf("read 0x%03h: 0x%08h, wider than the %0d bits of a limit at %0d descriptors", host_addr, data, COUNT_BITS, DESCRIPTORS));
  end else if ((host_addr == REG_FREE_COUNT || host_addr[5:4] == REG_QCOUNT[5:4]) && data > 32'(DESCRIPTORS)) begin
    fail($sformatf("read 0x%03h: %0d, more than the %0d descriptors", host_addr, data, DESCRIPTORS));
  end
  if (!settled) begin
    return;
  end
  if (queue_limit_address(host_addr) && qlimit_known[f] && data !== 32'(qlimit_shadow[f])) begin
    fail($sformatf("read 0x%03h: %0d, but the limit of flow %0d is %0d", host_addr, data, f, qlimit_shadow[f]));
  end

  // counts while the queue manager stood still
  if (!start_quiet || queue_events != start_events || !queues_quiet()) begin
    return;
  end
  count_held();
  queue_reads_judged++;
  if (host_addr == REG_FREE_COUNT && data !== 32'(DESCRIPTORS - held_total)) begin
    fail($sformatf("read 0x%03h: free count %0d, expected %0d of %0d descriptors with %0d frames held",
                   host_addr, data, DESCRIPTORS - held_total, DESCRIPTORS, held_total));
  end else if (host_addr[5:4] == REG_QCOUNT[5:4] && !held_open[f] && data !== 32'(held_count[f])) begin
    fail($sformatf("read 0x%03h: flow %0d holds %0d frames, expected %0d", host_addr, f, data, held_count[f]));
  end else if (host_addr[5:4] == REG_BACKLOG[5:4] && !held_open[f] && longint'(data) != held_bytes[f]) begin
    fail($sformatf("read 0x%03h: flow %0d holds %0d bytes, expected %0d", host_addr, f, data, held_bytes[f]));
  end
endtask

// rule commands, for the throughput figure with rule traffic
task automatic note_commit(input logic [11:0] addr, input logic [31:0] data);
  if (addr == REG_RULE_CMD && data[9:8] != 2'd0 && data[7:0] < 8'd192 && commits_in_log < 1024) begin
    commit_cycle[commits_in_log] = host_end;
    commit_op[commits_in_log] = data[9:8];
    commits_in_log++;
  end
endtask

// tokens after a refill rate was written: the bench bounds the number of refills from the two accesses' times
task automatic read_refill(input logic [11:0] addr, input logic [31:0] base, input logic [31:0] rate_burst);
  logic [31:0] data;
  longint unsigned rate;
  longint unsigned cap;
  longint unsigned low;
  longint unsigned high;
  longint refills_low;
  longint refills_high;
  rate = longint'(rate_burst[15:0]);
  cap = longint'(rate_burst[31:16]) << 8;
  reg_access(1'b0, addr, 32'd0, data);
  refills_low = (longint'(host_start) - longint'(write_end)) / 16 - 1;
  refills_high = (longint'(host_end) - longint'(write_start)) / 16 + 1;
  if (refills_low < 0) begin
    refills_low = 0;
  end
  low = longint'(base) + rate * longint'(refills_low);
  high = longint'(base) + rate * longint'(refills_high);
  if (low > cap) begin
    low = cap;
  end
  if (high > cap) begin
    high = cap;
  end
  if (longint'(data) < low || longint'(data) > high || (longint'(data) != cap && rate != 0 && (longint'(data) - longint'(base)) % rate != 0)) begin
    fail($sformatf("read 0x%03h: tokens 0x%06h, expected 0x%06h to 0x%06h in steps of 0x%0h", addr, data, low, high, rate));
  end
endtask

// reads where either of two outcomes is allowed, the same one throughout
task automatic read_choice(input logic [7:0] op, input logic [11:0] addr, input logic [31:0] data, input logic [31:0] first, input logic [31:0] second);
  if (op == OP_READ_CHOOSE) begin
    if (data == first) begin
      choice = 0;
    end else if (data == second) begin
      choice = 1;
      // an access whose acknowledge was seen before a core reset is not done again after it
      if (acked_before_reset) begin
        fail($sformatf("read 0x%03h: 0x%08h, but the access before the core reset was acknowledged, so 0x%08h", addr, data, first));
      end
    end else begin
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h or 0x%08h", addr, data, first, second));
    end
  end else if (op == OP_READ_EITHER) begin
    if (!(data == first || (choice == 1 && data == second))) begin
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h%s", addr, data, first,
                     choice == 1 ? $sformatf(" or 0x%08h", second) : ""));
    end
  end else begin
    if (!((choice == 0 && data == first) || (choice == 1 && data == second))) begin
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h (outcome %0d)", addr, data, choice == 0 ? first : second, choice));
    end
  end
endtask

// Resets, asserted and released between clock edges. A core reset comes 0.37 of a period after
// the edge, or phase thousandths where given. Where the rule macros' pins are watched, it is
// counted when some rule macro was set to write at the coming edge, or else to read, so that a
// script can tell that its resets met commit slots and passes.
int resets_in_writes = 0;
int resets_in_reads = 0;

task automatic core_reset_assert(input int phase);
  @(posedge core_clk);
  #(core_period * ((phase == 0) ? 0.37 : real'(phase) / 1000.0));
  core_reset_fall();
endtask

task automatic core_reset_fall();
`ifdef CQM_PIN_WATCH
  if (cqm_tb_pins::writing > 0) begin
    resets_in_writes++;
  end else if (cqm_tb_pins::reading > 0) begin
    resets_in_reads++;
  end
`endif
  acked_before_reset = (reg_req === 1'b1 && reg_ack === 1'b1);
  access_exempt = 1'b1;
  core_rst_n = 1'b0;
  scoreboard_core_reset();
  resets_seen++;
  queue_events++;
  headers_since_reset = 1'b0;
  for (int f = 0; f < 16; f++) begin
    qlimit_shadow[f] = COUNT_BITS'(DESCRIPTORS);
    qlimit_known[f] = !qlimit_busy[f];
    qlimit_cycle[f] = cycle;
  end
endtask

task automatic core_reset_release(input int header_cycles, input int pop_cycles);
  @(posedge core_clk);
  #(core_period * 0.41);
  core_reset_rise(header_cycles, pop_cycles);
endtask

task automatic core_reset_rise(input int header_cycles, input int pop_cycles);
  core_rst_n = 1'b1;
  core_release_cycle = cycle;
  raise_at_once = 1'b1;
  fork
    watch_release(header_cycles, pop_cycles);
  join_none
endtask

// Core reset pulse within one core_clk period, low from fall to rise thousandths of the period
// after the edge, so that no edge sees it. The header and pop sources look at core_rst_n only on
// edges, so both must be idle.
task automatic core_reset_pulse(input int fall, input int rise, input int header_cycles, input int pop_cycles);
  if (fall < 1 || rise <= fall || rise > 999) begin
    fail($sformatf("core reset pulse from %0d to %0d thousandths does not fit between two edges", fall, rise));
    return;
  end
  if (!header_source_idle() || !pop_source_idle()) begin
    fail("core reset pulse with a header or a pop in flight");
  end
  @(posedge core_clk);
  #(core_period * real'(fall) / 1000.0);
  core_reset_fall();
  #(core_period * real'(rise - fall) / 1000.0);
  core_reset_rise(header_cycles, pop_cycles);
endtask

// first cycles after a core reset in which each port accepts
task automatic watch_release(input int header_cycles, input int pop_cycles);
  int edges = 0;
  int header_seen = 0;
  int pop_seen = 0;
  while ((header_seen == 0 || pop_seen == 0) && edges < 64) begin
    @(posedge core_clk);
    edges++;
    if (header_seen == 0 && hdr_tready === 1'b1) begin
      header_seen = edges;
    end
    if (pop_seen == 0 && pop_req_ready === 1'b1) begin
      pop_seen = edges;
    end
  end
  $display("%s: after core reset, hdr_tready high at edge %0d, pop_req_ready at edge %0d", test_name, header_seen, pop_seen);
  if (header_cycles != 0 && header_seen != header_cycles) begin
    fail($sformatf("hdr_tready first high %0d edges after core reset, expected %0d", header_seen, header_cycles));
  end
  if (pop_cycles != 0 && pop_seen != pop_cycles) begin
    fail($sformatf("pop_req_ready first high %0d edges after core reset, expected %0d", pop_seen, pop_cycles));
  end
endtask

task automatic ctl_reset_assert();
  @(posedge ctl_clk);
  #(ctl_period * 0.3);
  ctl_rst_n = 1'b0;
  reg_req = 1'b0;
  access_exempt = 1'b1;
  // a write cut short here may still be done by the core
  resets_seen++;
  for (int f = 0; f < 16; f++) begin
    if (qlimit_busy[f]) begin
      qlimit_busy[f] = 1'b0;
      qlimit_known[f] = 1'b0;
    end
  end
endtask

task automatic ctl_reset_release();
  @(posedge ctl_clk);
  #(ctl_period * 0.45);
  ctl_rst_n = 1'b1;
  raise_at_once = 1'b1;
endtask

// Test mode with scan_en low: the logic runs on, but the SRAM enables are held off. It also takes
// both resets straight from the pins, which stay high.
task automatic test_mode_set(input bit level);
  @(posedge core_clk);
  #(core_period * 0.3);
  if (core_rst_n !== 1'b1 || ctl_rst_n !== 1'b1) begin
    fail("test mode changed while a reset is low");
  end
  test_mode = level;
endtask

// frames and pops all done, then a quiet time after which both ports must take transfers again
task automatic settle(input int quiet_cycles);
  while (!header_source_idle() || !pop_source_idle()) begin
    @(posedge core_clk);
  end
  repeat (quiet_cycles) begin
    @(posedge core_clk);
  end
  if (release_mode == 1 && core_rst_n === 1'b1) begin
    if (hdr_tready !== 1'b1) begin
      fail("hdr_tready low with no frame waiting for classification");
    end
    if (pop_req_ready !== 1'b1) begin
      fail("pop_req_ready low with no pop or frame in progress");
    end
  end
endtask

task automatic wait_pops();
  while (!pop_source_idle()) begin
    @(posedge core_clk);
  end
endtask

task automatic single_pop(input logic [3:0] flow, input logic [7:0] flags, input logic [7:0] latency, input logic [31:0] handle, input logic [31:0] empty_length);
  pop_req_t r;
  wait_pops();
  r = '0;
  r.flow = flow;
  r.flags = flags;
  r.latency = latency;
  r.expect_valid = 1'b1;
  r.expect_empty = empty_length[31];
  r.expect_handle = handle;
  r.expect_length = empty_length[10:0];
  pop_pending.push_back(r);
  wait_pops();
endtask

// pop every flow until it answers empty, then every frame must be popped or released
task automatic drain();
  bit busy [16];
  int empties [16];
  int rounds = 0;
  int expected;
  bit any;
  pop_req_t r;
  for (int f = 0; f < 16; f++) begin
    busy[f] = 1'b1;
  end
  any = 1'b1;
  while (any && rounds < 1000) begin
    rounds++;
    wait_pops();
    any = 1'b0;
    expected = pops_answered;
    for (int f = 0; f < 16; f++) begin
      empties[f] = empty_answers[f];
      if (busy[f]) begin
        any = 1'b1;
        for (int n = 0; n < 4; n++) begin
          r = '0;
          r.flow = f[3:0];
          pop_pending.push_back(r);
          expected++;
        end
      end
    end
    while (pops_answered < expected) begin
      @(posedge core_clk);
    end
    for (int f = 0; f < 16; f++) begin
      if (empty_answers[f] != empties[f]) begin
        busy[f] = 1'b0;
      end
    end
  end
  repeat (64) begin
    @(posedge core_clk);
  end
  for (int k = 0; k < frame_count; k++) begin
    if (frame_state[k] == FRAME_SENDING || frame_state[k] == FRAME_SENT) begin
      fail($sformatf("frame %0d (handle 0x%08h) was neither popped nor released", k, frame_handle(k)));
    end
  end
  for (int f = 0; f < 16; f++) begin
    if (certain_popped[f] != certain_count[f]) begin
      fail($sformatf("flow %0d: %0d of %0d queued frames popped", f, certain_popped[f], certain_count[f]));
    end
  end
endtask

// Two pops of a flow two cycles apart, pushed a set number of cycles after a frame's last beat
// was taken. At light load a frame's decision follows its last beat after a fixed time, so a sweep
// of the delay puts the pops at every point around that decision.
task automatic timed_pops(input logic [3:0] flow, input bit count_second, input int k, input int delay);
  pop_req_t r;
  while (frames_done <= k) begin
    @(posedge core_clk);
  end
  while (cycle < last_beat_cycle[k] + longint'(delay)) begin
    @(posedge core_clk);
  end
  r = '0;
  r.flow = flow;
  r.flags[POP_READY] = 1'b1;
  pop_pending.push_back(r);
  r.gap = 8'd1;
  r.flags[POP_COUNT] = count_second;
  pop_pending.push_back(r);
  fork
    watch_lone_frame(k);
  join_none
endtask

// A lone frame's backlog rises a fixed time after its last beat: the classification latency that
// the bench was built for, and 6 cycles of the policer and queue manager, the same at every level.
// A bench built for another latency than the design's fails here.
localparam int QUEUE_CYCLES = 6;
int lone_frames = 0;
longint unsigned lone_cycles = 0;

task automatic watch_lone_frame(input int k);
  longint unsigned lateness;
  repeat (CLASSIFY_CYCLES + 40) begin
    @(posedge core_clk);
    if (queued_cycle[k] != 0 || frame_state[k] == FRAME_RELEASED || frame_state[k] == FRAME_POPPED) begin
      break;
    end
  end
  if (queued_cycle[k] == 0) begin
    return;
  end
  lateness = queued_cycle[k] - last_beat_cycle[k];
  if (lateness != longint'(CLASSIFY_CYCLES + QUEUE_CYCLES)) begin
    fail($sformatf("lone frame %0d queued %0d cycles after its last beat, expected %0d: %0d of classification and %0d in the queue manager",
                   k, lateness, CLASSIFY_CYCLES + QUEUE_CYCLES, CLASSIFY_CYCLES, QUEUE_CYCLES));
  end
  if (lone_frames > 0 && lateness != lone_cycles) begin
    fail($sformatf("lone frame %0d queued %0d cycles after its last beat, earlier lone frames after %0d", k, lateness, lone_cycles));
  end
  lone_cycles = lateness;
  lone_frames++;
endtask

task automatic check_resets(input int writes, input int reads);
`ifdef CQM_PIN_WATCH
  $display("%s: %0d core resets between edges met a rule macro write, %0d a pass or read-back", test_name,
           resets_in_writes, resets_in_reads);
  if (resets_in_writes < writes || resets_in_reads < reads) begin
    fail($sformatf("%0d core resets met a rule macro write and %0d a read, at least %0d and %0d expected: the sweep missed",
                   resets_in_writes, resets_in_reads, writes, reads));
  end
`endif
  resets_in_writes = 0;
  resets_in_reads = 0;
endtask

task automatic check_counted(input int expected);
  if (counted_pops != expected) begin
    fail($sformatf("%0d counted pops returned a frame, expected %0d", counted_pops, expected));
  end
  counted_pops = 0;
endtask

// pops accepted per cycle since the last batch of background pops started, in thousandths
task automatic pop_rate(input int low, input int high);
  real rate;
  if (accepted_pops < 2) begin
    fail("pop rate: fewer than two pops accepted");
    return;
  end
  rate = real'(accepted_pops - 1) / real'(last_accept_cycle - first_accept_cycle);
  $display("%s: %0d pops accepted in %0d cycles, %0.3f per cycle", test_name, accepted_pops,
           last_accept_cycle - first_accept_cycle + 1, rate);
  if (rate * 1000.0 < real'(low) || rate * 1000.0 > real'(high)) begin
    fail($sformatf("pop rate %0.3f per cycle, expected %0.3f to %0.3f", rate, real'(low) / 1000.0, real'(high) / 1000.0));
  end
endtask

// Pop figures against the specification's targets. The spacing is taken between responses,
// because the request queue takes a second request of a flow in the cycle after the first and
// holds it there, so acceptances can be one cycle apart while the pops are not.
task automatic pop_figures();
  if (quiet_pops == 0 || pressed_pops == 0) begin
    fail($sformatf("pop figures: %0d pops without contention and %0d pressed pops, both must be seen", quiet_pops, pressed_pops));
    return;
  end
  $display("%s: %0d pops without contention answered %0d to %0d cycles after acceptance", test_name, quiet_pops,
           quiet_latency_low, quiet_latency_high);
  $display("%s: %0d pressed pops answered at least %0d cycles after the flow's previous response, accepted %0d or more cycles apart",
           test_name, pressed_pops, pressed_spacing, pressed_accept_spacing);
  $display("FIGURE pop_latency_cycles %0d", quiet_latency_high);
  if (lone_frames > 0) begin
    $display("%s: %0d lone frames queued %0d cycles after their last beat", test_name, lone_frames, lone_cycles);
    $display("FIGURE lone_frame_cycles %0d", lone_cycles);
  end
  $display("FIGURE pop_spacing_cycles %0d", pressed_spacing);
  if (quiet_latency_high > POP_LATENCY_LIMIT) begin
    fail($sformatf("pop latency %0d cycles without contention, the specification allows %0d", quiet_latency_high, POP_LATENCY_LIMIT));
  end
  if (pressed_spacing > POP_SPACING_LIMIT) begin
    fail($sformatf("one flow popped at best every %0d cycles, the specification gives every %0d", pressed_spacing, POP_SPACING_LIMIT));
  end
endtask

// The FIFO is full and ready has been low. Ready then stays high from edge t, and the first count
// releases must be taken at edges t to t + count - 1, one a cycle.
task automatic release_burst(input int count);
  string taken;
  int spacing;
  if (count < 1 || count > RELEASE_FIFO) begin
    fail($sformatf("release burst of %0d, the FIFO holds %0d", count, RELEASE_FIFO));
    return;
  end
  burst_size = count;
  burst_taken = 0;
  burst_started = 1'b0;
  release_mode = 1;
  while (!burst_started || (burst_taken < count && cycle <= burst_start + longint'(4 * count))) begin
    @(posedge core_clk);
  end
  taken = "";
  spacing = 0;
  for (int n = 0; n < burst_taken; n++) begin
    if (n > 0) begin
      taken = {taken, ","};
    end
    taken = {taken, $sformatf(" t + %0d", burst_cycle[n] - burst_start)};
    if (n > 0 && int'(burst_cycle[n] - burst_cycle[n - 1]) > spacing) begin
      spacing = int'(burst_cycle[n] - burst_cycle[n - 1]);
    end
  end
  $display("%s: ready high from cycle t = %0d, releases taken at%s", test_name, burst_start, taken);
  burst_size = 0;
  if (burst_taken < count) begin
    fail($sformatf("%0d of %0d waiting releases taken in the %0d cycles after ready rose", burst_taken, count, 4 * count));
    return;
  end
  $display("FIGURE release_spacing_cycles %0d", spacing);
  for (int n = 0; n < count; n++) begin
    if (burst_cycle[n] != burst_start + longint'(n)) begin
      fail($sformatf("waiting releases taken at%s, expected one a cycle from t", taken));
      return;
    end
  end
endtask

task automatic check_bklg(input logic [3:0] flow, input logic [31:0] value);
  @(posedge core_clk);
  if (bklg_bytes[20 * flow +: 20] !== value[19:0]) begin
    fail($sformatf("bklg_bytes of flow %0d is %0d, expected %0d", flow, bklg_bytes[20 * flow +: 20], value[19:0]));
  end
endtask

// Two queued frames must show on the backlog bus between limits[15:0] and limits[31:16] cycles apart.
// Gaps above the lower limit are counted, so that a script can require that its sweep met a stall.
int gaps_stretched = 0;

task automatic check_gap(input int first, input int second, input logic [31:0] limits);
  longint gap;
  if (queued_cycle[first] == 0 || queued_cycle[second] == 0) begin
    fail($sformatf("frames %0d and %0d not both seen queued", first, second));
    return;
  end
  gap = longint'(queued_cycle[second]) - longint'(queued_cycle[first]);
  if (gap > longint'(limits[15:0])) begin
    gaps_stretched++;
  end
  if (gap < longint'(limits[15:0]) || gap > longint'(limits[31:16])) begin
    fail($sformatf("frame %0d queued at cycle %0d and frame %0d at cycle %0d, expected %0d to %0d cycles apart",
                   first, queued_cycle[first], second, queued_cycle[second], limits[15:0], limits[31:16]));
  end
endtask

task automatic check_stretched(input int least);
  if (gaps_stretched < least) begin
    fail($sformatf("%0d frame gaps above their lower limit, at least %0d expected: the sweep met no stall", gaps_stretched, least));
  end
  gaps_stretched = 0;
endtask

// two frames whose fates are open must both be released or both be queued
task automatic check_same_fate(input int first, input int second);
  bit first_released;
  bit second_released;
  first_released = (frame_state[first] == FRAME_RELEASED);
  second_released = (frame_state[second] == FRAME_RELEASED);
  if (first_released && !second_released) begin
    fail($sformatf("frame %0d was released but frame %0d was queued", first, second));
  end else if (!first_released && second_released) begin
    fail($sformatf("frame %0d was queued but frame %0d was released", first, second));
  end
endtask

// Mean spacing of classification results at the ports. A classified frame becomes visible when the
// queue manager decides it: a queued frame raises its flow's bklg_bytes in the cycle after the
// decision, and a released one appears on the release port. Passes deliver their D results in
// consecutive cycles, so the window runs from one result to the one a whole number of passes
// later. The header port is not the measure, but in steady state it takes frames at the same rate,
// which cross-checks the backlog bookkeeping.
task automatic figure(input logic [23:0] name_slot, input logic [31:0] skip, input logic [31:0] intervals);
  real mean;
  real accepted_mean;
  real expected;
  real tolerance;
  longint unsigned first;
  longint unsigned last;
  int commits = 0;
  int slot_cycles = 0;
  string name;
  name = (name_slot[7:0] == 8'd0) ? "frame_cycles" : "frame_cycles_commits";
  if (results_count < int'(skip + intervals + 1)) begin
    fail($sformatf("%s: only %0d results seen, %0d needed", name, results_count, skip + intervals + 1));
    return;
  end
  first = result_cycle[skip];
  last = result_cycle[skip + intervals];
  mean = real'(last - first) / real'(intervals);
  $display("FIGURE %s %0.2f", name, mean);
  // in steady state the header port takes frames at the rate that results leave
  if (accepts_count < int'(skip + intervals + 1)) begin
    fail($sformatf("%s: only %0d headers accepted, %0d needed", name, accepts_count, skip + intervals + 1));
    return;
  end
  accepted_mean = real'(accept_cycle[skip + intervals] - accept_cycle[skip]) / real'(intervals);
  $display("%s: headers accepted every %0.2f cycles over the same count", test_name, accepted_mean);
  if (accepted_mean > mean + 0.1 || accepted_mean < mean - 0.1) begin
    fail($sformatf("%s: results every %0.2f cycles but headers accepted every %0.2f", name, mean, accepted_mean));
  end
  if (name_slot[7:0] == 8'd0) begin
    // the measured window, for the power analysis of this run
    $display("FIGURE stream_start_ns %0.1f", real'(first) * core_period);
    $display("FIGURE stream_end_ns %0.1f", real'(last) * core_period);
    if (mean > 64.0 / DESC_PER_PASS) begin
      fail($sformatf("%s %0.2f, the specification gives %0.2f", name, mean, 64.0 / DESC_PER_PASS));
    end
    return;
  end
  // commits take slots of name_slot[15:8] cycles, invalidates and read-backs name_slot[23:16]
  for (int n = 0; n < commits_in_log; n++) begin
    if (commit_cycle[n] >= first && commit_cycle[n] < last) begin
      commits++;
      slot_cycles += (commit_op[n] == 2'd1) ? int'(name_slot[15:8]) : int'(name_slot[23:16]);
    end
  end
  expected = (64.0 / DESC_PER_PASS) + real'(slot_cycles) / real'(intervals);
  $display("%s: %0d rule commands (%0d slot cycles) in %0d results, expected %0.2f cycles per frame",
           test_name, commits, slot_cycles, intervals, expected);
  // a command either side of the window may fall in or out of it
  tolerance = real'(2 * name_slot[15:8] + 2) / real'(intervals);
  if (mean > expected + tolerance || mean < expected - tolerance) begin
    fail($sformatf("%s %0.2f, expected %0.2f with %0d slot cycles", name, mean, expected, slot_cycles));
  end
endtask
