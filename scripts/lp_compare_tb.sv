// Trace replay and random traffic for the comparison of two revisions of cqm
module lp_compare_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // clocks as the bench makes them
  longint core_period = 8700;
  longint ctl_period = 20000;
  longint ctl_start = 3100;

  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  logic hdr_tvalid = 1'b0;
  logic hdr_tready;
  logic [63:0] hdr_tdata = 64'd0;
  logic [7:0] hdr_tkeep = 8'd0;
  logic hdr_tlast = 1'b0;
  logic [42:0] hdr_tuser = 43'd0;

  logic pop_req_valid = 1'b0;
  logic pop_req_ready;
  logic [3:0] pop_req_flow = 4'd0;
  logic pop_rsp_valid;
  logic pop_rsp_empty;
  logic [3:0] pop_rsp_flow;
  logic [31:0] pop_rsp_handle;
  logic [10:0] pop_rsp_length;
  logic pop_rel_valid;
  logic pop_rel_ready = 1'b0;
  logic [31:0] pop_rel_handle;
  logic [1:0] pop_rel_cause;

  logic [319:0] bklg_bytes;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  cqm dut (.*);

  longint unsigned cycle = 0;
  longint unsigned ctl_edge = 0;
  logic [63:0] noise_state = 64'h2545_F491_4F6C_DD1D;

  initial begin
    void'($value$plusargs("period_ps=%d", core_period));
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

  function automatic logic [63:0] noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state;
  endfunction

  // replay

  task automatic apply(input int group, input logic [127:0] value);
    case (group)
      0: {hdr_tvalid, hdr_tlast, hdr_tkeep, hdr_tuser, hdr_tdata} = value[116:0];
      1: {reg_req, reg_we, reg_addr, reg_wdata} = value[45:0];
      2: {core_rst_n, ctl_rst_n, test_mode, scan_en, scan_in} = value[11:0];
      3: {pop_req_valid, pop_req_flow} = value[4:0];
      4: pop_rel_ready = value[0];
      default: ;
    endcase
  endtask

  // transfers taken by this design, for the replay of the two sources
  longint header_taken_ps [$];
  longint pop_taken_ps [$];
  int header_taken = 0;
  int pop_taken = 0;

  always @(posedge core_clk) begin
    if (hdr_tvalid === 1'b1 && hdr_tready === 1'b1) begin
      header_taken_ps.push_back($time);
      header_taken <= header_taken + 1;
    end
    if (pop_req_valid === 1'b1 && pop_req_ready === 1'b1) begin
      pop_taken_ps.push_back($time);
      pop_taken <= pop_taken + 1;
    end
  end

  // Every change is applied 1 ps after its recorded time, so that a change made by a clocked
  // process at an edge still reaches the design after that edge, as it did in the recording.
  // The header and pop sources are replayed as valid/ready sources: a change that the source
  // made after a transfer waits until this design has taken that transfer, and keeps its
  // distance from it. This keeps the stream intact when a design takes a beat later.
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
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("LP COMPARE: cannot read the trace %s", path);
      $finish;
      return;
    end
    anchor_recorded = 0;
    anchor_replay = delay;
    transfers = 0;
    forever begin
      fields = $fscanf(file, "%d %d %h\n", stamp, group, value);
      if (fields != 3) begin
        $display("LP COMPARE: trace %s ends without its end mark", path);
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
        if (group == 5) begin
          wait (header_taken >= transfers);
          anchor_replay = header_taken_ps[transfers - 1];
        end else begin
          wait (pop_taken >= transfers);
          anchor_replay = pop_taken_ps[transfers - 1];
        end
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
      apply(group, value);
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
      $display("LP COMPARE: cannot read the schedule %s", path);
      $finish;
      return;
    end
    while ($fscanf(file, "%s", kind) == 1) begin
      if (frame_count == MAX_FRAMES || pop_count == MAX_POPS || access_count == MAX_ACCESSES || ready_count == MAX_READY
          || core_reset_count == MAX_EVENTS || ctl_reset_count == MAX_EVENTS || idle_count == MAX_EVENTS) begin
        $display("LP COMPARE: the schedule %s is longer than the tables of this testbench", path);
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
          $display("LP COMPARE: unknown schedule line %s in %s", kind, path);
          $finish;
        end
      endcase
    end
    $fclose(file);
    $display("schedule: %0d frames, %0d pops, %0d register accesses, %0d core and %0d control resets, %0d cycles",
             frame_count, pop_count, access_count, core_reset_count, ctl_reset_count, end_cycle);
  endtask

  // header source, as the bench's: one beat presented until taken, noise while idle
  int source_frame = 0;
  int source_beat = 0;
  int source_gap = 0;
  bit source_gap_loaded = 1'b0;
  bit source_presenting = 1'b0;
  bit source_bubble_done = 1'b0;

  task automatic header_idle();
    logic [63:0] junk;
    junk = noise();
    hdr_tvalid <= 1'b0;
    hdr_tdata <= noise();
    hdr_tkeep <= junk[7:0];
    hdr_tlast <= junk[8];
    hdr_tuser <= {junk[63:53], noise()};
  endtask

  task automatic header_present(int k, int b);
    logic [63:0] data;
    logic [63:0] junk;
    logic [7:0] keep;
    bit last;
    last = (b == frames[k].beats - 1);
    keep = last ? frames[k].keep_last : 8'hFF;
    data = (b < 8) ? frame_data[k][b] : noise();
    junk = noise();
    for (int i = 0; i < 8; i++) begin
      if (!keep[i]) begin
        data[8 * i +: 8] = junk[8 * i +: 8];
      end
    end
    hdr_tvalid <= 1'b1;
    hdr_tdata <= data;
    hdr_tkeep <= keep;
    hdr_tlast <= last;
    hdr_tuser <= (b == 0) ? {frames[k].length, frames[k].handle} : {junk[10:0], junk[63:32]};
    source_presenting = 1'b1;
  endtask

  always @(posedge core_clk) begin
    if (driving) begin
      header_step();
    end
  end

  task automatic header_step();
    if (hdr_tvalid === 1'b1 && hdr_tready === 1'b1) begin
      source_presenting = 1'b0;
      source_beat++;
      if (source_beat == frames[source_frame].beats) begin
        source_frame++;
        source_beat = 0;
        source_gap_loaded = 1'b0;
      end
    end
    if (core_rst_n !== 1'b1) begin
      if (source_beat > 0) begin
        source_frame++;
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
      if (source_beat < 8 && frames[source_frame].bubbles[source_beat] && !source_bubble_done) begin
        source_bubble_done = 1'b1;
        header_idle();
        return;
      end
      source_bubble_done = 1'b0;
      header_present(source_frame, source_beat);
      return;
    end
    if (source_frame < frame_count && longint'(cycle) >= frames[source_frame].not_before) begin
      if (!source_gap_loaded) begin
        source_gap = frames[source_frame].gap;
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

  // pop source: requests due by their cycle, one at a time and held until taken
  int pops_taken = 0;
  bit pop_presenting = 1'b0;

  always @(posedge core_clk) begin
    if (driving) begin
      pop_step();
    end
  end

  task automatic pop_step();
    logic [63:0] junk;
    if (pop_req_valid === 1'b1 && pop_req_ready === 1'b1) begin
      pop_presenting = 1'b0;
      pops_taken++;
    end
    if (pop_presenting) begin
      return;
    end
    if (pops_taken < pop_count && longint'(cycle) >= pop_cycle[pops_taken]) begin
      pop_req_valid <= 1'b1;
      pop_req_flow <= pop_flow[pops_taken];
      pop_presenting = 1'b1;
      return;
    end
    junk = noise();
    pop_req_valid <= 1'b0;
    pop_req_flow <= junk[3:0];
  endtask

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
      junk = noise();
      case (release_mode)
        0: pop_rel_ready <= 1'b0;
        1: pop_rel_ready <= 1'b1;
        2: pop_rel_ready <= junk[20];
        default: pop_rel_ready <= (junk[22:20] == 3'd0);
      endcase
    end
  end

  // Register host. Each access rises and falls at fixed control edges, whatever the acknowledge
  // does, so that both revisions get it at the same time.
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
      junk = noise();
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

  // Quiet phases read counters that cqm_lp updates later, so the frames before them must be done.
  task automatic idle_checks();
    for (int n = 0; n < idle_count; n++) begin
      while (longint'(cycle) < idle_cycle[n]) begin
        @(posedge core_clk);
      end
      if (source_frame < idle_frames[n]) begin
        $display("LP COMPARE: %0d of %0d frames sent by cycle %0d, where the schedule expects quiet", source_frame,
                 idle_frames[n], cycle);
      end
    end
  endtask

  task automatic drive(input string path);
    load_schedule(path);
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
      idle_checks();
    join_none
    while (longint'(cycle) < end_cycle) begin
      @(posedge core_clk);
    end
    if (source_frame < frame_count) begin
      $display("LP COMPARE: %0d of %0d frames sent by the end of the schedule", source_frame, frame_count);
    end
    if (pops_taken < pop_count) begin
      $display("LP COMPARE: %0d of %0d pops taken by the end of the schedule", pops_taken, pop_count);
    end
    $display("drive: %0d frames and %0d pops taken in %0d cycles", source_frame, pops_taken, cycle);
    $finish;
  endtask

  // A replay may delay the pop port and the release ready, from a set time by more, and then
  // runs on as much longer.
  initial begin
    string path;
    string base;
    longint delay = 0;
    longint extra = 0;
    longint extra_from = -1;
    void'($value$plusargs("delay_ps=%d", delay));
    void'($value$plusargs("extra_ps=%d", extra));
    void'($value$plusargs("extra_from_ps=%d", extra_from));
    if ($value$plusargs("schedule=%s", path)) begin
      drive(path);
    end else if ($value$plusargs("replay=%s", base)) begin
      fork
        replay({base, ".up"}, 1, 2, -1, 0, 1'b1, delay + extra);
        replay({base, ".up"}, 0, 0, 5, 0, 1'b0, 0);
        replay({base, ".down"}, 3, 3, 6, delay, 1'b0, 0, extra, extra_from);
        replay({base, ".down"}, 4, 4, -1, delay, 1'b0, 0, extra, extra_from);
      join_none
    end else begin
      $display("LP COMPARE: give +schedule=FILE or +replay=BASE");
      $finish;
    end
  end

endmodule
