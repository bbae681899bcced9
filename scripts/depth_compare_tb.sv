// Release 1.1 and the 2,048-descriptor derivative side by side under one stimulus
module depth_compare_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // clocks as the bench makes them
  longint core_period = 8700;
  longint ctl_period = 20000;
  longint ctl_start = 3100;

  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;

  // inputs that both designs share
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

  // Each design has its own header and pop source, which follow its own
  // ready. Index 0 is release 1.1, index 1 the derivative.
  logic hdr_tvalid [2] = '{1'b0, 1'b0};
  logic [63:0] hdr_tdata [2] = '{64'd0, 64'd0};
  logic [7:0] hdr_tkeep [2] = '{8'd0, 8'd0};
  logic hdr_tlast [2] = '{1'b0, 1'b0};
  logic [42:0] hdr_tuser [2] = '{43'd0, 43'd0};
  logic pop_req_valid [2] = '{1'b0, 1'b0};
  logic [3:0] pop_req_flow [2] = '{4'd0, 4'd0};

  logic [7:0] scan_out [2];
  logic hdr_tready [2];
  logic pop_req_ready [2];
  logic pop_rsp_valid [2];
  logic pop_rsp_empty [2];
  logic [3:0] pop_rsp_flow [2];
  logic [31:0] pop_rsp_handle [2];
  logic [10:0] pop_rsp_length [2];
  logic pop_rel_valid [2];
  logic [31:0] pop_rel_handle [2];
  logic [1:0] pop_rel_cause [2];
  logic [319:0] bklg_bytes [2];
  logic reg_ack [2];
  logic [31:0] reg_rdata [2];

  cqm u_base (
    .core_clk(core_clk),
    .ctl_clk(ctl_clk),
    .core_rst_n(core_rst_n),
    .ctl_rst_n(ctl_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out[0]),
    .hdr_tvalid(hdr_tvalid[0]),
    .hdr_tready(hdr_tready[0]),
    .hdr_tdata(hdr_tdata[0]),
    .hdr_tkeep(hdr_tkeep[0]),
    .hdr_tlast(hdr_tlast[0]),
    .hdr_tuser(hdr_tuser[0]),
    .pop_req_valid(pop_req_valid[0]),
    .pop_req_ready(pop_req_ready[0]),
    .pop_req_flow(pop_req_flow[0]),
    .pop_rsp_valid(pop_rsp_valid[0]),
    .pop_rsp_empty(pop_rsp_empty[0]),
    .pop_rsp_flow(pop_rsp_flow[0]),
    .pop_rsp_handle(pop_rsp_handle[0]),
    .pop_rsp_length(pop_rsp_length[0]),
    .pop_rel_valid(pop_rel_valid[0]),
    .pop_rel_ready(pop_rel_ready),
    .pop_rel_handle(pop_rel_handle[0]),
    .pop_rel_cause(pop_rel_cause[0]),
    .bklg_bytes(bklg_bytes[0]),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[0]),
    .reg_rdata(reg_rdata[0])
  );

  d2k_cqm u_derivative (
    .core_clk(core_clk),
    .ctl_clk(ctl_clk),
    .core_rst_n(core_rst_n),
    .ctl_rst_n(ctl_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out[1]),
    .hdr_tvalid(hdr_tvalid[1]),
    .hdr_tready(hdr_tready[1]),
    .hdr_tdata(hdr_tdata[1]),
    .hdr_tkeep(hdr_tkeep[1]),
    .hdr_tlast(hdr_tlast[1]),
    .hdr_tuser(hdr_tuser[1]),
    .pop_req_valid(pop_req_valid[1]),
    .pop_req_ready(pop_req_ready[1]),
    .pop_req_flow(pop_req_flow[1]),
    .pop_rsp_valid(pop_rsp_valid[1]),
    .pop_rsp_empty(pop_rsp_empty[1]),
    .pop_rsp_flow(pop_rsp_flow[1]),
    .pop_rsp_handle(pop_rsp_handle[1]),
    .pop_rsp_length(pop_rsp_length[1]),
    .pop_rel_valid(pop_rel_valid[1]),
    .pop_rel_ready(pop_rel_ready),
    .pop_rel_handle(pop_rel_handle[1]),
    .pop_rel_cause(pop_rel_cause[1]),
    .bklg_bytes(bklg_bytes[1]),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[1]),
    .reg_rdata(reg_rdata[1])
  );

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

  // Noise on idle inputs: one generator for each design's own sources and one
  // for the shared inputs, so both designs see the same values while they
  // take transfers in the same cycles.
  logic [63:0] noise_state [3] = '{64'h2545_F491_4F6C_DD1D, 64'h2545_F491_4F6C_DD1D, 64'h9E37_79B9_7F4A_7C15};

  function automatic logic [63:0] noise(input int which);
    logic [63:0] x;
    x = noise_state[which];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    noise_state[which] = x;
    return x;
  endfunction

  int top_file = 0;

  initial begin
    string base;
    if ($value$plusargs("event_log=%s", base)) begin
      top_file = $fopen({base, ".top"}, "w");
    end
    if (top_file == 0) begin
      $display("DEPTH COMPARE: give +event_log=BASE that can be written");
      $finish;
    end
  end

  // replay of a recording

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

  // The shared inputs are replayed 1 ps after their recorded time, so that a
  // change made by a clocked process at an edge reaches both designs after
  // that edge, as it did in the recording.
  task automatic replay_shared(input string path, input int first_group, input int last_group, input bit finish);
    int file;
    int fields;
    longint stamp;
    int group;
    logic [127:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("DEPTH COMPARE: cannot read the trace %s", path);
      $finish;
      return;
    end
    forever begin
      fields = $fscanf(file, "%d %d %h\n", stamp, group, value);
      if (fields != 3) begin
        $display("DEPTH COMPARE: trace %s ends without its end mark", path);
        $finish;
        return;
      end
      if (group == 9) begin
        $fclose(file);
        if (finish) begin
          if (stamp > $time) begin
            #(stamp - $time);
          end
          $finish;
        end
        return;
      end
      if (group < first_group || group > last_group) begin
        continue;
      end
      if (stamp + 1 > $time) begin
        #(stamp + 1 - $time);
      end
      apply(group, 0, value);
    end
  endtask

  // The header and pop sources of each design are replayed as valid/ready
  // sources. The source changes at core edges only, so each design's part of
  // the trace is stepped at every edge: a change that the source made after a
  // transfer waits until this design has taken that transfer, and keeps its
  // distance from it. At each core reset the derivative's sources take up the
  // place that release 1.1 has reached, because what both had in flight is
  // gone and from there on both must see the same inputs again.
  localparam int SOURCE_HEADER = 0;
  localparam int SOURCE_POP = 1;

  typedef struct {
    longint stamp;
    bit taken;
    logic [116:0] value;
  } trace_event_t;

  trace_event_t source_events [2][$];
  bit replaying = 1'b0;

  int event_index [2][2] = '{'{0, 0}, '{0, 0}};
  int transfers_seen [2][2] = '{'{0, 0}, '{0, 0}};
  longint anchor_recorded [2][2] = '{'{0, 0}, '{0, 0}};
  longint anchor_replay [2][2] = '{'{0, 0}, '{0, 0}};

  // transfers taken by each design, and the count at which its replay starts
  longint taken_ps [2][2][$];
  int taken_base [2][2] = '{'{0, 0}, '{0, 0}};

  task automatic load_sources(input string base);
    string paths [2];
    int file;
    longint stamp;
    int group;
    logic [127:0] value;
    trace_event_t e;
    paths = '{{base, ".up"}, {base, ".down"}};
    foreach (paths[n]) begin
      file = $fopen(paths[n], "r");
      if (file == 0) begin
        $display("DEPTH COMPARE: cannot read the trace %s", paths[n]);
        $finish;
        return;
      end
      while ($fscanf(file, "%d %d %h\n", stamp, group, value) == 3) begin
        e.stamp = stamp;
        e.taken = group == 5 || group == 6;
        e.value = value[116:0];
        if (group == 0 || group == 5) source_events[SOURCE_HEADER].push_back(e);
        if (group == 3 || group == 6) source_events[SOURCE_POP].push_back(e);
      end
      $fclose(file);
    end
  endtask

  task automatic step_source(input int s, input int g);
    while (event_index[s][g] < source_events[g].size()) begin
      trace_event_t e;
      longint due;
      e = source_events[g][event_index[s][g]];
      if (e.taken) begin
        if (taken_ps[s][g].size() - taken_base[s][g] <= transfers_seen[s][g]) begin
          return;
        end
        anchor_replay[s][g] = taken_ps[s][g][taken_base[s][g] + transfers_seen[s][g]];
        anchor_recorded[s][g] = e.stamp;
        transfers_seen[s][g]++;
        event_index[s][g]++;
        continue;
      end
      due = e.stamp > 0 ? anchor_replay[s][g] + e.stamp - anchor_recorded[s][g] : 0;
      if (due > $time) begin
        return;
      end
      apply(g == SOURCE_HEADER ? 0 : 3, s, 128'(e.value));
      event_index[s][g]++;
    end
  endtask

  logic previous_replay_reset = 1'b1;

  always @(posedge core_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (hdr_tvalid[s] === 1'b1 && hdr_tready[s] === 1'b1) taken_ps[s][SOURCE_HEADER].push_back($time);
      if (pop_req_valid[s] === 1'b1 && pop_req_ready[s] === 1'b1) taken_ps[s][SOURCE_POP].push_back($time);
    end
    if (replaying) begin
      if (core_rst_n !== 1'b1 && previous_replay_reset === 1'b1) begin
        for (int g = 0; g < 2; g++) begin
          event_index[1][g] = event_index[0][g];
          transfers_seen[1][g] = transfers_seen[0][g];
          anchor_recorded[1][g] = anchor_recorded[0][g];
          anchor_replay[1][g] = anchor_replay[0][g];
          taken_base[1][g] = taken_ps[1][g].size() - (taken_ps[0][g].size() - taken_base[0][g]);
        end
        align_inputs();
      end
      for (int s = 0; s < 2; s++) begin
        step_source(s, SOURCE_HEADER);
        step_source(s, SOURCE_POP);
      end
    end
    previous_replay_reset = core_rst_n;
  end

  // the derivative's own inputs set to release 1.1's, while both are in reset
  task automatic align_inputs();
    hdr_tvalid[1] <= hdr_tvalid[0];
    hdr_tdata[1] <= hdr_tdata[0];
    hdr_tkeep[1] <= hdr_tkeep[0];
    hdr_tlast[1] <= hdr_tlast[0];
    hdr_tuser[1] <= hdr_tuser[0];
    pop_req_valid[1] <= pop_req_valid[0];
    pop_req_flow[1] <= pop_req_flow[0];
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

  longint end_cycle = 0;
  bit driving = 1'b0;

  // descriptors that a design may have in use: frames started since its last
  // core reset less the frames that it popped or released
  int descriptor_limit = 1024;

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
      $display("DEPTH COMPARE: cannot read the schedule %s", path);
      $finish;
      return;
    end
    while ($fscanf(file, "%s", kind) == 1) begin
      if (frame_count == MAX_FRAMES || pop_count == MAX_POPS || access_count == MAX_ACCESSES || ready_count == MAX_READY
          || core_reset_count == MAX_EVENTS || ctl_reset_count == MAX_EVENTS || drain_count == MAX_EVENTS) begin
        $display("DEPTH COMPARE: the schedule %s is longer than the tables of this testbench", path);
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
        "E": begin
          fields = $fscanf(file, "%d", a);
          end_cycle = a;
        end
        default: begin
          $display("DEPTH COMPARE: unknown schedule line %s in %s", kind, path);
          $finish;
        end
      endcase
    end
    $fclose(file);
    $display("schedule: %0d frames, %0d pops, %0d drains, %0d register accesses, %0d core and %0d control resets, %0d cycles",
             frame_count, pop_count, drain_count, access_count, core_reset_count, ctl_reset_count, end_cycle);
  endtask

  // descriptors in use, as each design's ports show them
  int in_use [2] = '{0, 0};
  int most_in_use [2] = '{0, 0};

  // header sources, as the bench's: one beat presented until taken, noise
  // while idle, and a new frame only while the design has a descriptor left
  int source_frame [2] = '{0, 0};
  int source_beat [2] = '{0, 0};
  int source_gap [2] = '{0, 0};
  bit source_gap_loaded [2] = '{1'b0, 1'b0};
  bit source_presenting [2] = '{1'b0, 1'b0};
  bit source_bubble_done [2] = '{1'b0, 1'b0};
  longint held_cycles [2] = '{0, 0};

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
    source_presenting[s] = 1'b1;
  endtask

  task automatic header_step(input int s);
    if (hdr_tvalid[s] === 1'b1 && hdr_tready[s] === 1'b1) begin
      source_presenting[s] = 1'b0;
      source_beat[s]++;
      if (source_beat[s] == frames[source_frame[s]].beats) begin
        source_frame[s]++;
        source_beat[s] = 0;
        source_gap_loaded[s] = 1'b0;
      end
    end
    if (core_rst_n !== 1'b1) begin
      if (source_beat[s] > 0) begin
        source_frame[s]++;
        source_beat[s] = 0;
        source_gap_loaded[s] = 1'b0;
      end
      source_presenting[s] = 1'b0;
      header_idle(s);
      return;
    end
    if (source_presenting[s]) begin
      return;
    end
    if (source_beat[s] > 0) begin
      if (source_beat[s] < 8 && frames[source_frame[s]].bubbles[source_beat[s]] && !source_bubble_done[s]) begin
        source_bubble_done[s] = 1'b1;
        header_idle(s);
        return;
      end
      source_bubble_done[s] = 1'b0;
      header_present(s, source_frame[s], source_beat[s]);
      return;
    end
    if (source_frame[s] < frame_count && longint'(cycle) >= frames[source_frame[s]].not_before) begin
      if (!source_gap_loaded[s]) begin
        source_gap[s] = frames[source_frame[s]].gap;
        source_gap_loaded[s] = 1'b1;
      end
      if (source_gap[s] > 0) begin
        source_gap[s]--;
        header_idle(s);
        return;
      end
      if (in_use[s] >= descriptor_limit) begin
        held_cycles[s]++;
        header_idle(s);
        return;
      end
      header_present(s, source_frame[s], 0);
      return;
    end
    header_idle(s);
  endtask

  task automatic count_in_use(input int s);
    if (core_rst_n !== 1'b1) begin
      in_use[s] = 0;
      return;
    end
    if (hdr_tvalid[s] === 1'b1 && hdr_tready[s] === 1'b1 && source_beat[s] == 0) in_use[s]++;
    if (pop_rsp_valid[s] === 1'b1 && pop_rsp_empty[s] === 1'b0) in_use[s]--;
    if (pop_rel_valid[s] === 1'b1 && pop_rel_ready === 1'b1) in_use[s]--;
    if (in_use[s] > most_in_use[s]) most_in_use[s] = in_use[s];
  endtask

  // Pop sources: requests due by their cycle, one at a time and held until
  // taken. From a drain's cycle on, each flow is popped in turn until a pop
  // of the drain answers empty, and the scheduled pops wait.
  int pops_done [2] = '{0, 0};
  bit pop_presenting [2] = '{1'b0, 1'b0};
  bit pop_draining [2] = '{1'b0, 1'b0};
  int drain_next [2] = '{0, 0};
  logic [15:0] drain_left [2] = '{16'd0, 16'd0};
  logic [3:0] drain_flow [2] = '{4'd0, 4'd0};
  bit pop_of_drain [2][$];
  bit presented_in_drain [2] = '{1'b0, 1'b0};
  longint drain_started [2] = '{0, 0};
  longint drain_cycles [2] = '{0, 0};
  int drains_done [2] = '{0, 0};

  task automatic pop_step(input int s);
    logic [63:0] junk;
    if (pop_rsp_valid[s] === 1'b1 && pop_of_drain[s].size() > 0) begin
      if (pop_of_drain[s].pop_front() && pop_rsp_empty[s] === 1'b1) begin
        drain_left[s][pop_rsp_flow[s]] = 1'b0;
      end
    end
    if (pop_req_valid[s] === 1'b1 && pop_req_ready[s] === 1'b1) begin
      pop_presenting[s] = 1'b0;
      pop_of_drain[s].push_back(presented_in_drain[s]);
      if (!presented_in_drain[s]) pops_done[s]++;
    end
    if (core_rst_n !== 1'b1) begin
      pop_of_drain[s].delete();
      if (pop_draining[s]) begin
        drain_left[s] = '0;
      end
    end
    if (pop_draining[s] && drain_left[s] == 16'd0 && pop_of_drain[s].size() == 0 && !pop_presenting[s]) begin
      pop_draining[s] = 1'b0;
      drains_done[s]++;
      drain_cycles[s] += longint'(cycle) - drain_started[s];
    end
    if (!pop_draining[s] && drain_next[s] < drain_count && longint'(cycle) >= drain_cycle[drain_next[s]]
        && !pop_presenting[s]) begin
      drain_next[s]++;
      pop_draining[s] = 1'b1;
      drain_left[s] = 16'hFFFF;
      drain_started[s] = longint'(cycle);
    end
    if (pop_presenting[s]) begin
      return;
    end
    if (pop_draining[s] && drain_left[s] != 16'd0) begin
      for (int i = 1; i <= 16; i++) begin
        logic [3:0] f;
        f = drain_flow[s] + 4'(i);
        if (drain_left[s][f]) begin
          drain_flow[s] = f;
          break;
        end
      end
      pop_req_valid[s] <= 1'b1;
      pop_req_flow[s] <= drain_flow[s];
      pop_presenting[s] = 1'b1;
      presented_in_drain[s] = 1'b1;
      return;
    end
    if (!pop_draining[s] && pops_done[s] < pop_count && longint'(cycle) >= pop_cycle[pops_done[s]]) begin
      pop_req_valid[s] <= 1'b1;
      pop_req_flow[s] <= pop_flow[pops_done[s]];
      pop_presenting[s] = 1'b1;
      presented_in_drain[s] = 1'b0;
      return;
    end
    junk = noise(s);
    pop_req_valid[s] <= 1'b0;
    pop_req_flow[s] <= junk[3:0];
  endtask

  // At each core reset the derivative's sources take up release 1.1's place.
  task automatic align_sources();
    source_frame[1] = source_frame[0];
    source_beat[1] = source_beat[0];
    source_gap[1] = source_gap[0];
    source_gap_loaded[1] = source_gap_loaded[0];
    source_presenting[1] = source_presenting[0];
    source_bubble_done[1] = source_bubble_done[0];
    pops_done[1] = pops_done[0];
    pop_presenting[1] = pop_presenting[0];
    pop_draining[1] = pop_draining[0];
    drain_next[1] = drain_next[0];
    drain_left[1] = drain_left[0];
    drain_flow[1] = drain_flow[0];
    drain_started[1] = drain_started[0];
    pop_of_drain[1] = pop_of_drain[0];
    presented_in_drain[1] = presented_in_drain[0];
    noise_state[1] = noise_state[0];
    align_inputs();
  endtask

  logic previous_drive_reset = 1'b1;

  always @(posedge core_clk) begin
    if (driving) begin
      if (core_rst_n !== 1'b1 && previous_drive_reset === 1'b1) begin
        align_sources();
      end
      for (int s = 0; s < 2; s++) begin
        count_in_use(s);
        header_step(s);
        pop_step(s);
      end
    end
    previous_drive_reset = core_rst_n;
  end

  // release ready: 0 low, 1 high, 2 about half the cycles, 3 about one in eight
  int ready_index = 0;
  int release_mode = 1;

  always @(posedge core_clk) begin
    logic [63:0] junk;
    if (driving) begin
      while (ready_index < ready_count && longint'(cycle) >= ready_cycle[ready_index]) begin
        release_mode = ready_mode[ready_index];
        ready_index++;
      end
      junk = noise(2);
      case (release_mode)
        0: pop_rel_ready <= 1'b0;
        1: pop_rel_ready <= 1'b1;
        2: pop_rel_ready <= junk[20];
        default: pop_rel_ready <= (junk[22:20] == 3'd0);
      endcase
    end
  end

  // Register host. Each access rises and falls at fixed control edges,
  // whatever the acknowledge does.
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
      junk = noise(2);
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

  task automatic drive(input string path);
    load_schedule(path);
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
    for (int s = 0; s < 2; s++) begin
      $fwrite(top_file, "S %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", s, frame_count, source_frame[s], pop_count, pops_done[s],
              drains_done[s], drain_cycles[s], most_in_use[s], held_cycles[s]);
    end
    $finish;
  endtask

  // Cycle-equal phase. From the assertion of a core reset until release 1.1
  // first runs out of never-used descriptor indices in a bank, every output is
  // compared in every cycle, except the read data of registers whose value
  // the specification changes. Release 1.1 runs out at its first refill read
  // from a free list, or at an allocation that finds the preferred bank's
  // cache empty and its never-used indices gone, whichever comes first. At
  // more than 1,024 descriptors in use, or a frame that the two revisions'
  // queue limits take apart, the span is cut until the next core reset.

  localparam int PHASE_BEFORE = 0;
  localparam int PHASE_EQUAL = 1;
  localparam int PHASE_ORDER = 2;
  localparam int PHASE_CUT = 3;

  int phase = PHASE_BEFORE;
  longint unsigned equal_cycles = 0;
  longint unsigned equal_edges = 0;
  int mismatches = 0;
  int mismatch_limit = 40;

  logic refill_read;
  logic bank_out;
  logic bank_spent;
  logic overflow;
  logic limit_apart;

  assign refill_read = |u_base.u_queue.do_refill;
  assign bank_out = u_base.u_queue.fr_valid && !u_base.u_queue.discard
                 && u_base.u_queue.cache_count[u_base.u_queue.toggle] == 4'd0
                 && u_base.u_queue.high_water[u_base.u_queue.toggle][9];
  assign bank_spent = u_base.u_queue.high_water[0][9] || u_base.u_queue.high_water[1][9];
  assign overflow = u_base.u_queue.fr_valid && u_base.u_queue.fr_conform && u_base.u_queue.free_count == 11'd0;

  // Queue limits as the writes set them in the derivative, 12 bits wide and
  // 2,048 after a core reset. A decision that these and release 1.1's own
  // limits take apart ends the comparison of the span.
  logic [11:0] derivative_limit [16] = '{default: 12'd2048};
  logic [11:0] decision_count;
  logic [11:0] base_limit;

  assign decision_count = 12'(u_base.u_queue.count_post);
  assign base_limit = 12'(u_base.u_queue.qlimit[u_base.u_queue.fr_flow]);
  assign limit_apart = u_base.u_queue.fr_valid && u_base.u_queue.fr_conform
                    && (decision_count >= base_limit) != (decision_count >= derivative_limit[u_base.u_queue.fr_flow]);

  always @(posedge core_clk) begin
    for (int f = 0; f < 16; f++) begin
      if (core_rst_n !== 1'b1) begin
        derivative_limit[f] <= 12'd2048;
      end else if (u_base.u_queue.rb_req && u_base.u_queue.rb_we && u_base.u_queue.rb_addr == 12'h210 + 12'(f)) begin
        derivative_limit[f] <= u_base.u_queue.rb_wdata[11:0];
      end
    end
  end

  // a limit reads alike in both once a value below 2,048 is written
  function automatic bit limit_alike(input logic [3:0] flow);
    return derivative_limit[flow] < 12'd2048;
  endfunction

  task automatic mismatch(input string name, input logic [319:0] base_value, input logic [319:0] derivative_value);
    mismatches++;
    if (mismatches <= mismatch_limit) begin
      $fwrite(top_file, "M %0d %0d %s %h %h\n", cycle, ctl_edge, name, base_value, derivative_value);
    end
  endtask

  logic previous_core_rst_n = 1'b1;
  bit refill_seen = 1'b0;
  bit bank_seen = 1'b0;
  bit spent_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1 && (previous_core_rst_n === 1'b1 || phase == PHASE_BEFORE)) begin
      phase = PHASE_EQUAL;
      $fwrite(top_file, "Z %0d equal\n", cycle);
    end
    previous_core_rst_n = core_rst_n;
    if (phase == PHASE_EQUAL) begin
      equal_cycles++;
      if (hdr_tready[0] !== hdr_tready[1]) mismatch("hdr_tready", 320'(hdr_tready[0]), 320'(hdr_tready[1]));
      if (pop_req_ready[0] !== pop_req_ready[1]) mismatch("pop_req_ready", 320'(pop_req_ready[0]), 320'(pop_req_ready[1]));
      if ({pop_rsp_valid[0], pop_rsp_empty[0], pop_rsp_flow[0], pop_rsp_handle[0], pop_rsp_length[0]}
          !== {pop_rsp_valid[1], pop_rsp_empty[1], pop_rsp_flow[1], pop_rsp_handle[1], pop_rsp_length[1]}) begin
        mismatch("pop_rsp", 320'({pop_rsp_valid[0], pop_rsp_empty[0], pop_rsp_flow[0], pop_rsp_handle[0], pop_rsp_length[0]}),
                 320'({pop_rsp_valid[1], pop_rsp_empty[1], pop_rsp_flow[1], pop_rsp_handle[1], pop_rsp_length[1]}));
      end
      if ({pop_rel_valid[0], pop_rel_cause[0], pop_rel_handle[0]} !== {pop_rel_valid[1], pop_rel_cause[1], pop_rel_handle[1]}) begin
        mismatch("pop_rel", 320'({pop_rel_valid[0], pop_rel_cause[0], pop_rel_handle[0]}),
                 320'({pop_rel_valid[1], pop_rel_cause[1], pop_rel_handle[1]}));
      end
      if (bklg_bytes[0] !== bklg_bytes[1]) mismatch("bklg_bytes", bklg_bytes[0], bklg_bytes[1]);
      if (scan_out[0] !== scan_out[1]) mismatch("scan_out", 320'(scan_out[0]), 320'(scan_out[1]));
      if (overflow || limit_apart) begin
        phase = PHASE_CUT;
        $fwrite(top_file, "Z %0d cut %s\n", cycle, overflow ? "overflow" : "limit");
      end else if (refill_read || bank_out) begin
        phase = PHASE_ORDER;
        $fwrite(top_file, "Z %0d order %s\n", cycle, refill_read ? "refill" : "bank");
      end
    end else if (phase == PHASE_ORDER && (overflow || limit_apart)) begin
      phase = PHASE_CUT;
      $fwrite(top_file, "Z %0d cut %s\n", cycle, overflow ? "overflow" : "limit");
    end
    if (refill_read && !refill_seen) $fwrite(top_file, "Y %0d refill\n", cycle);
    if (bank_out && !bank_seen) $fwrite(top_file, "Y %0d bank\n", cycle);
    if (bank_spent && !spent_seen) $fwrite(top_file, "Y %0d spent\n", cycle);
    refill_seen = (refill_seen || refill_read) && core_rst_n === 1'b1;
    bank_seen = (bank_seen || bank_out) && core_rst_n === 1'b1;
    spent_seen = (spent_seen || bank_spent) && core_rst_n === 1'b1;
  end

  // Register port in the cycle-equal phase. The read data of REG_ID,
  // REG_FREE_COUNT, and REG_QLIMIT while the flow's limit is not written
  // below 2,048 since the last core reset, stays on reg_rdata until the next
  // access is acknowledged, so it is left out until then.
  logic previous_req = 1'b0;
  logic previous_ack = 1'b0;
  logic [11:0] access_addr_held = 12'd0;
  bit access_read = 1'b0;
  bit data_left_out = 1'b0;

  function automatic bit changed_read(input logic [11:0] addr);
    return addr == 12'h000 || addr == 12'h200 || (addr[11:4] == 8'h21 && !limit_alike(addr[3:0]));
  endfunction

  always @(posedge ctl_clk) begin
    if (ctl_rst_n !== 1'b1) begin
      data_left_out = 1'b0;
    end
    if (reg_req === 1'b1 && previous_req !== 1'b1) begin
      access_addr_held = reg_addr;
      access_read = !reg_we;
    end
    if (reg_ack[0] === 1'b1 && previous_ack !== 1'b1) begin
      data_left_out = access_read && changed_read(access_addr_held);
    end
    if (phase == PHASE_EQUAL) begin
      equal_edges++;
      if (reg_ack[0] !== reg_ack[1]) mismatch("reg_ack", 320'(reg_ack[0]), 320'(reg_ack[1]));
      if (!data_left_out && reg_rdata[0] !== reg_rdata[1]) mismatch("reg_rdata", 320'(reg_rdata[0]), 320'(reg_rdata[1]));
    end
    previous_req = reg_req;
    previous_ack = reg_ack[0];
  end

  final begin
    $fwrite(top_file, "N %0d %0d %0d\n", equal_cycles, equal_edges, mismatches);
    $fwrite(top_file, "END %0d %0d\n", cycle, ctl_edge);
    $fclose(top_file);
  end

  initial begin
    string path;
    if ($value$plusargs("schedule=%s", path)) begin
      drive(path);
    end else if ($value$plusargs("replay=%s", path)) begin
      load_sources(path);
      for (int s = 0; s < 2; s++) begin
        step_source(s, SOURCE_HEADER);
        step_source(s, SOURCE_POP);
      end
      replaying = 1'b1;
      fork
        replay_shared({path, ".up"}, 1, 2, 1'b1);
        replay_shared({path, ".down"}, 4, 4, 1'b0);
      join_none
    end else begin
      $display("DEPTH COMPARE: give +schedule=FILE or +replay=BASE");
      $finish;
    end
  end

endmodule
