// Header source, pop source and release handshake

// header source
int send_limit = 0;
int source_frame = 0;
int source_beat = 0;
int source_gap = 0;
bit source_gap_loaded = 1'b0;
bit source_presenting = 1'b0;
bit source_bubble_done = 1'b0;
int frames_done = 0;
int last_beat_frame = -1;
int last_beat_index = -1;

// the last beat taken, and whether one was taken since the last core reset
longint unsigned last_header_cycle = 0;
bit headers_since_reset = 1'b0;

task automatic header_idle();
  logic [63:0] junk;
  junk = noise();
  hdr_tvalid <= 1'b0;
  hdr_tdata <= noise();
  hdr_tkeep <= junk[7:0];
  hdr_tlast <= junk[8];
  hdr_tuser <= {junk[63:53], noise()};
endtask

// bytes outside tkeep and tuser after the first beat carry noise, which the parser must ignore
task automatic header_present(int k, int b);
  logic [63:0] data;
  logic [63:0] junk;
  logic [7:0] keep;
  bit last;
  last = (b == frame_beats(k) - 1);
  keep = last ? frame_keep(k) : 8'hFF;
  data = (b < 8) ? frame_word(k, 2 + b) : noise();
  junk = noise();
  if (!frame_tail(k)) begin
    for (int i = 0; i < 8; i++) begin
      if (!keep[i]) begin
        data[8 * i +: 8] = junk[8 * i +: 8];
      end
    end
  end
  hdr_tvalid <= 1'b1;
  hdr_tdata <= data;
  hdr_tkeep <= keep;
  hdr_tlast <= last;
  if (b == 0) begin
    hdr_tuser <= {frame_length(k), frame_handle(k)};
  end else begin
    hdr_tuser <= {junk[10:0], junk[63:32]};
  end
  source_presenting = 1'b1;
endtask

task automatic header_source_step();
  logic [7:0] bubbles;
  if (hdr_tvalid === 1'b1 && hdr_tready === 1'b1) begin
    if (source_beat == 0) begin
      frame_arrived(source_frame);
    end
    last_beat_frame = source_frame;
    last_beat_index = source_beat;
    last_header_cycle = cycle;
    headers_since_reset = 1'b1;
    source_presenting = 1'b0;
    source_beat++;
    if (source_beat == frame_beats(source_frame)) begin
      last_beat_cycle[source_frame] = cycle;
      pops_at_beat[source_frame] = pops_returned;
      flow_pops_at_beat[source_frame] = one_hot(arrival_flows[source_frame]) ? flow_pops_returned[flow_of(arrival_flows[source_frame])] : 0;
      frame_state[source_frame] = FRAME_SENT;
      source_frame++;
      frames_done = source_frame;
      source_beat = 0;
      source_gap_loaded = 1'b0;
    end
  end

  // a core reset drops a header that is part way through; the next one starts after it
  if (core_rst_n !== 1'b1) begin
    if (source_beat > 0) begin
      frame_state[source_frame] = FRAME_LOST;
      source_frame++;
      frames_done = source_frame;
      source_beat = 0;
      source_gap_loaded = 1'b0;
    end
    source_presenting = 1'b0;
    header_idle();
    return;
  end

  if (source_presenting) begin
    return;
  end
  if (source_beat > 0) begin
    bubbles = frame_bubbles(source_frame);
    if (source_beat < 8 && bubbles[source_beat] && !source_bubble_done) begin
      source_bubble_done = 1'b1;
      header_idle();
      return;
    end
    source_bubble_done = 1'b0;
    header_present(source_frame, source_beat);
    return;
  end
  if (source_frame < send_limit && source_frame < frame_count) begin
    if (!source_gap_loaded) begin
      source_gap = frame_gap(source_frame);
      source_gap_loaded = 1'b1;
    end
    if (source_gap > 0) begin
      source_gap--;
      header_idle();
      return;
    end
    header_present(source_frame, 0);
    return;
  end
  header_idle();
endtask

always @(posedge core_clk) begin
  if (bench_started) begin
    header_source_step();
  end
end

function automatic bit header_source_idle();
  return !source_presenting && source_beat == 0 && (source_frame >= send_limit || source_frame >= frame_count);
endfunction

// pop source: requests from the pop file and from the script, one at a time in order
int pops_limit = 0;
int pops_fed = 0;
pop_req_t pop_pending [$];
bit pop_presenting = 1'b0;
bit pop_first_cycle = 1'b0;
int pop_gap = 0;
bit pop_gap_loaded = 1'b0;

function automatic pop_req_t pop_entry(int n);
  pop_req_t r;
  logic [31:0] w = pop_mem[1 + n];
  r = '0;
  r.flow = w[3:0];
  r.gap = w[15:8];
  r.flags = w[23:16];
  r.latency = w[31:24];
  return r;
endfunction

task automatic pop_source_step();
  logic [63:0] junk;
  if (pop_req_valid === 1'b1 && pop_req_ready === 1'b1) begin
    pop_presenting = 1'b0;
    pop_gap_loaded = 1'b0;
  end else if (pop_presenting && pop_first_cycle && core_rst_n === 1'b1 && pop_presented.flags[POP_READY]) begin
    fail($sformatf("pop_req_ready low for a pop of flow %0d that must be taken at once", pop_presented.flow));
  end
  pop_first_cycle = 1'b0;
  while (pops_fed < pops_limit && pops_fed < pop_count) begin
    pop_pending.push_back(pop_entry(pops_fed));
    pops_fed++;
  end
  if (pop_presenting) begin
    return;
  end
  if (pop_pending.size() != 0) begin
    if (!pop_gap_loaded) begin
      pop_gap = int'(pop_pending[0].gap);
      pop_gap_loaded = 1'b1;
    end
    if (pop_gap > 0) begin
      pop_gap--;
    end else begin
      pop_presented <= pop_pending[0];
      pop_req_valid <= 1'b1;
      pop_req_flow <= pop_pending[0].flow;
      void'(pop_pending.pop_front());
      pop_presenting = 1'b1;
      pop_first_cycle = 1'b1;
      return;
    end
  end
  junk = noise();
  pop_req_valid <= 1'b0;
  pop_req_flow <= junk[3:0];
endtask

always @(posedge core_clk) begin
  if (bench_started) begin
    pop_source_step();
  end
end

function automatic bit pop_source_idle();
  return !pop_presenting && pop_pending.size() == 0 && (pops_fed >= pops_limit || pops_fed >= pop_count) && pop_waiting.size() == 0;
endfunction

// release handshake: 0 held off, 1 always ready, 2 ready about half the time, 3 ready one cycle
// in four, 4 ready about one cycle in eight, 5 ready registered from the valid of the cycle before
int release_mode = 1;

always @(posedge core_clk) begin
  logic [63:0] junk;
  junk = noise();
  case (release_mode)
    0: pop_rel_ready <= 1'b0;
    1: pop_rel_ready <= 1'b1;
    2: pop_rel_ready <= junk[20];
    3: pop_rel_ready <= (cycle[1:0] == 2'd3);
    4: pop_rel_ready <= (junk[22:20] == 3'd0);
    default: pop_rel_ready <= (pop_rel_valid === 1'b1);
  endcase
end
