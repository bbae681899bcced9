// Release 1.1 and the 2,048-descriptor derivative side by side under one stimulus
module depth_compare_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SIDES = 2;
  localparam string TAG = "DEPTH COMPARE";

  // Noise on idle inputs: one generator for each design's own sources and one
  // for the shared inputs, so both designs see the same values while they
  // take transfers in the same cycles. Index 0 is release 1.1, index 1 the
  // derivative.
  localparam int HOST_NOISE = 2;
  logic [63:0] noise_state [3] = '{64'h2545_F491_4F6C_DD1D, 64'h2545_F491_4F6C_DD1D, 64'h9E37_79B9_7F4A_7C15};

  `include "compare_stimulus.svh"

  cqm u_base (`COMPARE_DESIGN_PORTS(0));
  d2k_cqm u_derivative (`COMPARE_DESIGN_PORTS(1));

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

  // The header and pop sources of each design are replayed as valid/ready
  // sources. The source changes at core edges only, so each design's part of
  // the trace is stepped at every edge: a change that the source made after a
  // transfer waits until this design has taken that transfer, and keeps its
  // distance from it. At each core reset the derivative's sources take up the
  // place that release 1.1 has reached, as in random traffic.
  typedef struct {
    longint stamp;
    bit taken;
    logic [116:0] value;
  } trace_event_t;

  typedef struct {
    int next_event;
    int transfers;
    longint anchor_recorded;
    longint anchor_replay;
  } source_replay_t;

  trace_event_t source_events [2][$];
  source_replay_t source_replay [2][2];
  bit replaying = 1'b0;

  // the count of each design's transfers at which its replay starts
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
    while (source_replay[s][g].next_event < source_events[g].size()) begin
      trace_event_t e;
      longint due;
      e = source_events[g][source_replay[s][g].next_event];
      if (e.taken) begin
        if (taken_ps[s][g].size() - taken_base[s][g] <= source_replay[s][g].transfers) begin
          return;
        end
        source_replay[s][g].anchor_replay = taken_ps[s][g][taken_base[s][g] + source_replay[s][g].transfers];
        source_replay[s][g].anchor_recorded = e.stamp;
        source_replay[s][g].transfers++;
        source_replay[s][g].next_event++;
        continue;
      end
      due = e.stamp > 0 ? source_replay[s][g].anchor_replay + e.stamp - source_replay[s][g].anchor_recorded : 0;
      if (due > $time) begin
        return;
      end
      apply(g == SOURCE_HEADER ? 0 : 3, s, 128'(e.value));
      source_replay[s][g].next_event++;
    end
  endtask

  logic previous_replay_reset = 1'b1;

  always @(posedge core_clk) begin
    note_transfers();
    if (replaying) begin
      if (core_rst_n !== 1'b1 && previous_replay_reset === 1'b1) begin
        for (int g = 0; g < 2; g++) begin
          source_replay[1][g] = source_replay[0][g];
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

  task automatic drive(input string path);
    load_schedule(path);
    $display("schedule: %0d frames, %0d pops, %0d drains, %0d register accesses, %0d core and %0d control resets, %0d cycles",
             frame_count, pop_count, drain_count, access_count, core_reset_count, ctl_reset_count, end_cycle);
    run_schedule();
    for (int s = 0; s < 2; s++) begin
      $fwrite(top_file, "S %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", s, frame_count, header[s].frame, pop_count, pop[s].done,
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
        replay({path, ".up"}, 1, 2, -1, 0, 1'b1, 0);
        replay({path, ".down"}, 4, 4, -1, 0, 1'b0, 0);
      join_none
    end else begin
      $display("DEPTH COMPARE: give +schedule=FILE or +replay=BASE");
      $finish;
    end
  end

endmodule
