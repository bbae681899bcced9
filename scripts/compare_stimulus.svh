// Stimulus of the comparison testbenches, included in the module body after
// SIDES, TAG, HOST_NOISE and noise_state

  // clocks as the bench makes them
  longint core_period = 8700;
  longint ctl_period = 20000;
  longint ctl_start = 3100;

  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;

  // inputs that every design shares
  logic core_rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic pop_rel_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;

  // each design's own header and pop source, which follow its own ready
  logic hdr_tvalid [SIDES] = '{default: 1'b0};
  logic [63:0] hdr_tdata [SIDES] = '{default: 64'd0};
  logic [7:0] hdr_tkeep [SIDES] = '{default: 8'd0};
  logic hdr_tlast [SIDES] = '{default: 1'b0};
  logic [42:0] hdr_tuser [SIDES] = '{default: 43'd0};
  logic pop_req_valid [SIDES] = '{default: 1'b0};
  logic [3:0] pop_req_flow [SIDES] = '{default: 4'd0};

  logic [7:0] scan_out [SIDES];
  logic hdr_tready [SIDES];
  logic pop_req_ready [SIDES];
  logic pop_rsp_valid [SIDES];
  logic pop_rsp_empty [SIDES];
  logic [3:0] pop_rsp_flow [SIDES];
  logic [31:0] pop_rsp_handle [SIDES];
  logic [10:0] pop_rsp_length [SIDES];
  logic pop_rel_valid [SIDES];
  logic [31:0] pop_rel_handle [SIDES];
  logic [1:0] pop_rel_cause [SIDES];
  logic [319:0] bklg_bytes [SIDES];
  logic reg_ack [SIDES];
  logic [31:0] reg_rdata [SIDES];

`define COMPARE_DESIGN_PORTS(side) \
    .core_clk(core_clk), \
    .ctl_clk(ctl_clk), \
    .core_rst_n(core_rst_n), \
    .ctl_rst_n(ctl_rst_n), \
    .test_mode(test_mode), \
    .scan_en(scan_en), \
    .scan_in(scan_in), \
    .scan_out(scan_out[side]), \
    .hdr_tvalid(hdr_tvalid[side]), \
    .hdr_tready(hdr_tready[side]), \
    .hdr_tdata(hdr_tdata[side]), \
    .hdr_tkeep(hdr_tkeep[side]), \
    .hdr_tlast(hdr_tlast[side]), \
    .hdr_tuser(hdr_tuser[side]), \
    .pop_req_valid(pop_req_valid[side]), \
    .pop_req_ready(pop_req_ready[side]), \
    .pop_req_flow(pop_req_flow[side]), \
    .pop_rsp_valid(pop_rsp_valid[side]), \
    .pop_rsp_empty(pop_rsp_empty[side]), \
    .pop_rsp_flow(pop_rsp_flow[side]), \
    .pop_rsp_handle(pop_rsp_handle[side]), \
    .pop_rsp_length(pop_rsp_length[side]), \
    .pop_rel_valid(pop_rel_valid[side]), \
    .pop_rel_ready(pop_rel_ready), \
    .pop_rel_handle(pop_rel_handle[side]), \
    .pop_rel_cause(pop_rel_cause[side]), \
    .bklg_bytes(bklg_bytes[side]), \
    .reg_req(reg_req), \
    .reg_we(reg_we), \
    .reg_addr(reg_addr), \
    .reg_wdata(reg_wdata), \
    .reg_ack(reg_ack[side]), \
    .reg_rdata(reg_rdata[side])

  longint unsigned cycle = 0;
  longint unsigned ctl_edge = 0;

  initial begin
    fork
      forever begin
        #(core_period / 2);
        core_clk = ~core_clk;
      end
      begin
        #(ctl_start);
        forever begin
          #(ctl_period / 2);
          ctl_clk = ~ctl_clk;
        end
      end
    join_none
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ctl_clk) begin
    ctl_edge <= ctl_edge + 1;
  end

  function automatic logic [63:0] noise(input int which);
    logic [63:0] x;
    x = noise_state[which];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    noise_state[which] = x;
    return x;
  endfunction

  // replay of a recording

  localparam int SOURCE_HEADER = 0;
  localparam int SOURCE_POP = 1;

  // Transfers taken by each design, as note_transfers finds them. A replay
  // waits on the count, because the simulator does not wake a wait on a
  // queue's size more than once. Queues kept per design are declared for two
  // designs whatever SIDES is, because the simulator loses pushes to a queue
  // in an array of one.
  longint taken_ps [2][2][$];
  int taken_count [SIDES][2];

  task automatic note_transfers();
    for (int s = 0; s < SIDES; s++) begin
      if (hdr_tvalid[s] === 1'b1 && hdr_tready[s] === 1'b1) begin
        taken_ps[s][SOURCE_HEADER].push_back($time);
        taken_count[s][SOURCE_HEADER] <= taken_count[s][SOURCE_HEADER] + 1;
      end
      if (pop_req_valid[s] === 1'b1 && pop_req_ready[s] === 1'b1) begin
        taken_ps[s][SOURCE_POP].push_back($time);
        taken_count[s][SOURCE_POP] <= taken_count[s][SOURCE_POP] + 1;
      end
    end
  endtask

  task automatic apply(input int group, input int side, input logic [127:0] value);
    case (group)
      0: {hdr_tvalid[side], hdr_tlast[side], hdr_tkeep[side], hdr_tuser[side], hdr_tdata[side]} <= value[116:0];
      1: {reg_req, reg_we, reg_addr, reg_wdata} = value[45:0];
      2: {core_rst_n, ctl_rst_n, test_mode, scan_en, scan_in} = value[11:0];
      3: {pop_req_valid[side], pop_req_flow[side]} <= value[4:0];
      4: pop_rel_ready = value[0];
      default: ;
    endcase
  endtask

  // Every change is applied 1 ps after its recorded time, so that a change made by a clocked
  // process at an edge still reaches the design after that edge, as it did in the recording.
  // With taken_group, the header or pop source of the first design is replayed as a valid/ready
  // source: a change that the source made after a transfer waits until this design has taken
  // that transfer, and keeps its distance from it. This keeps the stream intact when a design
  // takes a beat later.
  task automatic replay(input string path, input int first_group, input int last_group, input int taken_group,
                        input longint delay, input bit finish, input longint finish_delay,
                        input longint extra = 0, input longint extra_from = -1);
    int file;
    int fields;
    longint stamp;
    int group;
    logic [127:0] value;
    longint anchor_recorded;
    longint anchor_replay;
    int transfers;
    int source;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("%s: cannot read the trace %s", TAG, path);
      $finish;
      return;
    end
    anchor_recorded = 0;
    anchor_replay = delay;
    transfers = 0;
    forever begin
      fields = $fscanf(file, "%d %d %h\n", stamp, group, value);
      if (fields != 3) begin
        $display("%s: trace %s ends without its end mark", TAG, path);
        $finish;
        return;
      end
      if (group == 9) begin
        $fclose(file);
        if (!finish) begin
          return;
        end
        stamp = stamp + finish_delay;
        if (stamp > $time) begin
          #(stamp - $time);
        end
        $finish;
        return;
      end
      if (group == taken_group) begin
        transfers++;
        source = group == 5 ? SOURCE_HEADER : SOURCE_POP;
        wait (taken_count[0][source] >= transfers);
        anchor_replay = taken_ps[0][source][transfers - 1];
        anchor_recorded = stamp;
        continue;
      end
      if (group < first_group || group > last_group) begin
        continue;
      end
      // from extra_from on, changes come extra later still
      if (extra_from >= 0 && stamp >= extra_from) begin
        anchor_replay += extra;
        extra_from = -1;
      end
      if (stamp > 0) begin
        stamp = anchor_replay + stamp - anchor_recorded;
      end
      if (stamp + 1 > $time) begin
        #(stamp + 1 - $time);
      end
      apply(group, 0, value);
    end
  endtask

  // random traffic from a schedule

  localparam int MAX_FRAMES = 65536;
  localparam int MAX_POPS = 262144;
  localparam int MAX_ACCESSES = 65536;
  localparam int MAX_READY = 65536;
  localparam int MAX_EVENTS = 1024;

  typedef struct packed {
    longint not_before;
    int gap;
    logic [7:0] bubbles;
    logic [31:0] handle;
    logic [10:0] length;
    int beats;
    logic [7:0] keep_last;
  } frame_t;

  frame_t frames [MAX_FRAMES];
  logic [63:0] frame_data [MAX_FRAMES][8];
  int frame_count = 0;

  longint pop_cycle [MAX_POPS];
  logic [3:0] pop_flow [MAX_POPS];
  int pop_count = 0;

  longint drain_cycle [MAX_EVENTS];
  int drain_count = 0;

  longint access_edge [MAX_ACCESSES];
  int access_hold [MAX_ACCESSES];
  logic access_we [MAX_ACCESSES];
  logic [11:0] access_addr [MAX_ACCESSES];
  logic [31:0] access_wdata [MAX_ACCESSES];
  int access_count = 0;

  longint ready_cycle [MAX_READY];
  int ready_mode [MAX_READY];
  int ready_count = 0;

  longint core_reset_cycle [MAX_EVENTS];
  int core_reset_hold [MAX_EVENTS];
  int core_reset_count = 0;

  longint ctl_reset_edge [MAX_EVENTS];
  int ctl_reset_hold [MAX_EVENTS];
  int ctl_reset_count = 0;

  longint idle_cycle [MAX_EVENTS];
  int idle_frames [MAX_EVENTS];
  int idle_count = 0;

  longint end_cycle = 0;
  bit driving = 1'b0;

  task automatic load_schedule(input string path);
    int file;
    string kind;
    int fields;
    longint a;
    longint b;
    longint c;
    longint d;
    longint e;
    logic [63:0] beat;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("%s: cannot read the schedule %s", TAG, path);
      $finish;
      return;
    end
    while ($fscanf(file, "%s", kind) == 1) begin
      if (frame_count == MAX_FRAMES || pop_count == MAX_POPS || access_count == MAX_ACCESSES || ready_count == MAX_READY
          || core_reset_count == MAX_EVENTS || ctl_reset_count == MAX_EVENTS || drain_count == MAX_EVENTS
          || idle_count == MAX_EVENTS) begin
        $display("%s: the schedule %s is longer than the tables of this testbench", TAG, path);
        $finish;
        return;
      end
      case (kind)
        "F": begin
          frame_t f;
          longint beats;
          logic [7:0] keep_last;
          fields = $fscanf(file, "%d %d %h %h %d %d %h", a, b, c, d, e, beats, keep_last);
          f.beats = int'(beats);
          f.keep_last = keep_last;
          f.not_before = a;
          f.gap = int'(b);
          f.bubbles = c[7:0];
          f.handle = d[31:0];
          f.length = e[10:0];
          for (int w = 0; w < 8; w++) begin
            fields = $fscanf(file, "%h", beat);
            frame_data[frame_count][w] = beat;
          end
          frames[frame_count] = f;
          frame_count++;
        end
        "P": begin
          fields = $fscanf(file, "%d %d", a, b);
          pop_cycle[pop_count] = a;
          pop_flow[pop_count] = b[3:0];
          pop_count++;
        end
        "D": begin
          fields = $fscanf(file, "%d", a);
          drain_cycle[drain_count] = a;
          drain_count++;
        end
        "L": begin
          fields = $fscanf(file, "%d %d", a, b);
          ready_cycle[ready_count] = a;
          ready_mode[ready_count] = int'(b);
          ready_count++;
        end
        "R": begin
          fields = $fscanf(file, "%d %d %d %h %h", a, b, c, d, e);
          access_edge[access_count] = a;
          access_hold[access_count] = int'(b);
          access_we[access_count] = c[0];
          access_addr[access_count] = d[11:0];
          access_wdata[access_count] = e[31:0];
          access_count++;
        end
        "C": begin
          fields = $fscanf(file, "%d %d", a, b);
          core_reset_cycle[core_reset_count] = a;
          core_reset_hold[core_reset_count] = int'(b);
          core_reset_count++;
        end
        "T": begin
          fields = $fscanf(file, "%d %d", a, b);
          ctl_reset_edge[ctl_reset_count] = a;
          ctl_reset_hold[ctl_reset_count] = int'(b);
          ctl_reset_count++;
        end
        "I": begin
          fields = $fscanf(file, "%d %d", a, b);
          idle_cycle[idle_count] = a;
          idle_frames[idle_count] = int'(b);
          idle_count++;
        end
        "E": begin
          fields = $fscanf(file, "%d", a);
          end_cycle = a;
        end
        default: begin
          $display("%s: unknown schedule line %s in %s", TAG, kind, path);
          $finish;
        end
      endcase
    end
    $fclose(file);
  endtask

  // Descriptors that a design may have in use, 0 for any number: frames
  // started since its last core reset less the frames that it popped or
  // released, as its ports show them.
  int descriptor_limit = 0;
  int in_use [SIDES] = '{default: 0};
  int most_in_use [SIDES] = '{default: 0};

  // Header sources, as the bench's: one beat presented until taken, noise
  // while idle, and a new frame only while the design has a descriptor left.
  typedef struct {
    int frame;
    int beat;
    int gap;
    bit gap_loaded;
    bit presenting;
    bit bubble_done;
  } header_source_t;

  header_source_t header [SIDES];
  longint held_cycles [SIDES] = '{default: 0};

  task automatic count_in_use(input int s);
    if (core_rst_n !== 1'b1) begin
      in_use[s] = 0;
      return;
    end
    if (hdr_tvalid[s] === 1'b1 && hdr_tready[s] === 1'b1 && header[s].beat == 0) in_use[s]++;
    if (pop_rsp_valid[s] === 1'b1 && pop_rsp_empty[s] === 1'b0) in_use[s]--;
    if (pop_rel_valid[s] === 1'b1 && pop_rel_ready === 1'b1) in_use[s]--;
    if (in_use[s] > most_in_use[s]) most_in_use[s] = in_use[s];
  endtask

  task automatic header_idle(input int s);
    logic [63:0] junk;
    junk = noise(s);
    hdr_tvalid[s] <= 1'b0;
    hdr_tdata[s] <= noise(s);
    hdr_tkeep[s] <= junk[7:0];
    hdr_tlast[s] <= junk[8];
    hdr_tuser[s] <= {junk[63:53], noise(s)};
  endtask

  task automatic header_present(input int s, input int k, input int b);
    logic [63:0] data;
    logic [63:0] junk;
    logic [7:0] keep;
    bit last;
    last = (b == frames[k].beats - 1);
    keep = last ? frames[k].keep_last : 8'hFF;
    data = (b < 8) ? frame_data[k][b] : noise(s);
    junk = noise(s);
    for (int i = 0; i < 8; i++) begin
      if (!keep[i]) begin
        data[8 * i +: 8] = junk[8 * i +: 8];
      end
    end
    hdr_tvalid[s] <= 1'b1;
    hdr_tdata[s] <= data;
    hdr_tkeep[s] <= keep;
    hdr_tlast[s] <= last;
    hdr_tuser[s] <= (b == 0) ? {frames[k].length, frames[k].handle} : {junk[10:0], junk[63:32]};
    header[s].presenting = 1'b1;
  endtask

  task automatic header_step(input int s);
    if (hdr_tvalid[s] === 1'b1 && hdr_tready[s] === 1'b1) begin
      header[s].presenting = 1'b0;
      header[s].beat++;
      if (header[s].beat == frames[header[s].frame].beats) begin
        header[s].frame++;
        header[s].beat = 0;
        header[s].gap_loaded = 1'b0;
      end
    end
    if (core_rst_n !== 1'b1) begin
      if (header[s].beat > 0) begin
        header[s].frame++;
        header[s].beat = 0;
        header[s].gap_loaded = 1'b0;
      end
      header[s].presenting = 1'b0;
      header_idle(s);
      return;
    end
    if (header[s].presenting) begin
      return;
    end
    if (header[s].beat > 0) begin
      if (header[s].beat < 8 && frames[header[s].frame].bubbles[header[s].beat] && !header[s].bubble_done) begin
        header[s].bubble_done = 1'b1;
        header_idle(s);
        return;
      end
      header[s].bubble_done = 1'b0;
      header_present(s, header[s].frame, header[s].beat);
      return;
    end
    if (header[s].frame < frame_count && longint'(cycle) >= frames[header[s].frame].not_before) begin
      if (!header[s].gap_loaded) begin
        header[s].gap = frames[header[s].frame].gap;
        header[s].gap_loaded = 1'b1;
      end
      if (header[s].gap > 0) begin
        header[s].gap--;
        header_idle(s);
        return;
      end
      if (descriptor_limit > 0 && in_use[s] >= descriptor_limit) begin
        held_cycles[s]++;
        header_idle(s);
        return;
      end
      header_present(s, header[s].frame, 0);
      return;
    end
    header_idle(s);
  endtask

  // Pop sources: requests due by their cycle, one at a time and held until
  // taken. From a drain's cycle on, each flow is popped in turn until a pop
  // of the drain answers empty, and the scheduled pops wait.
  typedef struct {
    int done;
    bit presenting;
    bit draining;
    int drain_next;
    bit [15:0] drain_left;
    bit [3:0] drain_flow;
    longint drain_started;
    bit presented_in_drain;
  } pop_source_t;

  pop_source_t pop [SIDES];
  bit pop_of_drain [2][$];
  longint drain_cycles [SIDES] = '{default: 0};
  int drains_done [SIDES] = '{default: 0};

  task automatic pop_step(input int s);
    logic [63:0] junk;
    if (pop_rsp_valid[s] === 1'b1 && pop_of_drain[s].size() > 0) begin
      if (pop_of_drain[s].pop_front() && pop_rsp_empty[s] === 1'b1) begin
        pop[s].drain_left[pop_rsp_flow[s]] = 1'b0;
      end
    end
    if (pop_req_valid[s] === 1'b1 && pop_req_ready[s] === 1'b1) begin
      pop[s].presenting = 1'b0;
      pop_of_drain[s].push_back(pop[s].presented_in_drain);
      if (!pop[s].presented_in_drain) pop[s].done++;
    end
    if (core_rst_n !== 1'b1) begin
      pop_of_drain[s].delete();
      if (pop[s].draining) begin
        pop[s].drain_left = '0;
      end
    end
    if (pop[s].draining && pop[s].drain_left == 16'd0 && pop_of_drain[s].size() == 0 && !pop[s].presenting) begin
      pop[s].draining = 1'b0;
      drains_done[s]++;
      drain_cycles[s] += longint'(cycle) - pop[s].drain_started;
    end
    if (!pop[s].draining && pop[s].drain_next < drain_count && longint'(cycle) >= drain_cycle[pop[s].drain_next]
        && !pop[s].presenting) begin
      pop[s].drain_next++;
      pop[s].draining = 1'b1;
      pop[s].drain_left = 16'hFFFF;
      pop[s].drain_started = longint'(cycle);
    end
    if (pop[s].presenting) begin
      return;
    end
    if (pop[s].draining && pop[s].drain_left != 16'd0) begin
      for (int i = 1; i <= 16; i++) begin
        logic [3:0] f;
        f = pop[s].drain_flow + 4'(i);
        if (pop[s].drain_left[f]) begin
          pop[s].drain_flow = f;
          break;
        end
      end
      pop_req_valid[s] <= 1'b1;
      pop_req_flow[s] <= pop[s].drain_flow;
      pop[s].presenting = 1'b1;
      pop[s].presented_in_drain = 1'b1;
      return;
    end
    if (!pop[s].draining && pop[s].done < pop_count && longint'(cycle) >= pop_cycle[pop[s].done]) begin
      pop_req_valid[s] <= 1'b1;
      pop_req_flow[s] <= pop_flow[pop[s].done];
      pop[s].presenting = 1'b1;
      pop[s].presented_in_drain = 1'b0;
      return;
    end
    junk = noise(s);
    pop_req_valid[s] <= 1'b0;
    pop_req_flow[s] <= junk[3:0];
  endtask

  // the other designs' inputs set to the first one's, while all are in reset
  task automatic align_inputs();
    for (int s = 1; s < SIDES; s++) begin
      hdr_tvalid[s] <= hdr_tvalid[0];
      hdr_tdata[s] <= hdr_tdata[0];
      hdr_tkeep[s] <= hdr_tkeep[0];
      hdr_tlast[s] <= hdr_tlast[0];
      hdr_tuser[s] <= hdr_tuser[0];
      pop_req_valid[s] <= pop_req_valid[0];
      pop_req_flow[s] <= pop_req_flow[0];
    end
  endtask

  // At each core reset the other designs' sources take up the first one's
  // place, because what all had in flight is gone and from there on all must
  // see the same inputs again.
  task automatic align_sources();
    for (int s = 1; s < SIDES; s++) begin
      header[s] = header[0];
      pop[s] = pop[0];
      pop_of_drain[s] = pop_of_drain[0];
      noise_state[s] = noise_state[0];
    end
    align_inputs();
  endtask

  // release ready: 0 low, 1 high, 2 about half the cycles, 3 about one in eight
  int ready_index = 0;
  int release_mode = 1;

  task automatic release_step();
    logic [63:0] junk;
    while (ready_index < ready_count && longint'(cycle) >= ready_cycle[ready_index]) begin
      release_mode = ready_mode[ready_index];
      ready_index++;
    end
    junk = noise(HOST_NOISE);
    case (release_mode)
      0: pop_rel_ready <= 1'b0;
      1: pop_rel_ready <= 1'b1;
      2: pop_rel_ready <= junk[20];
      default: pop_rel_ready <= (junk[22:20] == 3'd0);
    endcase
  endtask

  logic previous_drive_reset = 1'b1;

  // The release ready, the pops and then the headers take their noise in
  // this order, which a single generator for every input makes part of the
  // stimulus.
  always @(posedge core_clk) begin
    if (driving) begin
      if (core_rst_n !== 1'b1 && previous_drive_reset === 1'b1) begin
        align_sources();
      end
      release_step();
      for (int s = 0; s < SIDES; s++) begin
        count_in_use(s);
        pop_step(s);
        header_step(s);
      end
    end
    previous_drive_reset = core_rst_n;
  end

  // Register host. Each access rises and falls at fixed control edges,
  // whatever the acknowledge does, so that every design gets it at the same
  // time.
  task automatic register_host();
    logic [63:0] junk;
    for (int n = 0; n < access_count; n++) begin
      while (longint'(ctl_edge) < access_edge[n]) begin
        @(posedge ctl_clk);
      end
      #1000;
      if (ctl_rst_n === 1'b1) begin
        reg_req = 1'b1;
        reg_we = access_we[n];
        reg_addr = access_addr[n];
        reg_wdata = access_wdata[n];
      end
      while (longint'(ctl_edge) < access_edge[n] + longint'(access_hold[n])) begin
        @(posedge ctl_clk);
      end
      #1000;
      junk = noise(HOST_NOISE);
      reg_req = 1'b0;
      reg_we = junk[44];
      reg_addr = junk[43:32];
      reg_wdata = junk[31:0];
    end
  endtask

  // resets, between edges as the bench places them
  task automatic core_resets();
    for (int n = 0; n < core_reset_count; n++) begin
      while (longint'(cycle) < core_reset_cycle[n]) begin
        @(posedge core_clk);
      end
      #(core_period * 37 / 100);
      core_rst_n = 1'b0;
      repeat (core_reset_hold[n]) @(posedge core_clk);
      #(core_period * 41 / 100);
      core_rst_n = 1'b1;
    end
  endtask

  task automatic ctl_resets();
    for (int n = 0; n < ctl_reset_count; n++) begin
      while (longint'(ctl_edge) < ctl_reset_edge[n]) begin
        @(posedge ctl_clk);
      end
      #(ctl_period * 3 / 10);
      ctl_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (ctl_reset_hold[n]) @(posedge ctl_clk);
      #(ctl_period * 45 / 100);
      ctl_rst_n = 1'b1;
    end
  endtask

  // the loaded schedule from its first cycle to its end
  task automatic run_schedule();
    void'($value$plusargs("descriptor_limit=%d", descriptor_limit));
    // both resets low for a while from a few cycles in, as the bench does
    repeat (12) @(posedge core_clk);
    #(core_period * 3 / 10);
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    driving = 1'b1;
    repeat (12) @(posedge core_clk);
    #(core_period * 3 / 10);
    ctl_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #(core_period * 4 / 10);
    core_rst_n = 1'b1;
    fork
      register_host();
      core_resets();
      ctl_resets();
    join_none
    while (longint'(cycle) < end_cycle) begin
      @(posedge core_clk);
    end
  endtask
