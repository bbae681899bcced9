// Queue manager: 16 linked-list descriptor queues in two 512x64 macros
//
// Each frame from the policer is released or appended to its flow's list;
// pops take the head. A pop is decoded from the head/count tables, reads
// its macro one cycle later and answers three cycles after the decode,
// when its descriptor is in the capture flops at the macro pins. Writes
// wait in a buffer per macro and are forwarded to reads of the same
// index; freed indices go to a small cache per macro, which spills to a
// linked free list when it fills and is refilled from it when empty.
module cqm_queue_mgr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         test_mode,

  // frames from the policer
  input  logic         pol_valid,
  output logic         pol_ready,
  input  logic [3:0]   pol_flow,
  input  logic [31:0]  pol_handle,
  input  logic [10:0]  pol_length,
  input  logic         pol_conform,

  // pop port
  input  logic         pop_req_valid,
  output logic         pop_req_ready,
  input  logic [3:0]   pop_req_flow,
  output logic         pop_rsp_valid,
  output logic         pop_rsp_empty,
  output logic [3:0]   pop_rsp_flow,
  output logic [31:0]  pop_rsp_handle,
  output logic [10:0]  pop_rsp_length,
  output logic         pop_rel_valid,
  input  logic         pop_rel_ready,
  output logic [31:0]  pop_rel_handle,
  output logic [1:0]   pop_rel_cause,

  // backlog bus
  output logic [319:0] bklg_bytes,

  // decisions for the counters
  output logic         stat_valid,
  output logic         stat_accepted,
  output logic [3:0]   stat_flow,

  // register bus
  input  logic         rb_req,
  input  logic         rb_we,
  input  logic [11:0]  rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic [31:0]  rb_rdata
);

  import cqm_pkg::*;

  localparam int WB_DEPTH = 4;
  localparam int WB_STALL = 3;
  localparam int CACHE_DEPTH = 8;
  localparam int SPILL_LEVEL = 4;
  localparam int REQ_DEPTH = 2;
  localparam int FRAME_DEPTH = 2;
  localparam int REL_DEPTH = 4;

  // pop request pins

  logic       req_valid_q;
  logic       req_ready_q;
  logic [3:0] req_flow_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_ready_q <= 1'b0;
      req_flow_q <= '0;
    end else begin
      req_valid_q <= pop_req_valid;
      req_ready_q <= pop_req_ready;
      req_flow_q <= pop_req_flow;
    end
  end

  // request queue

  logic                 accepted;
  logic [1:0]           req_count;
  logic [1:0][3:0]      req_fifo;
  logic                 cand_valid;
  logic [3:0]           cand_flow;
  logic                 issue;
  logic                 req_pull;
  logic                 req_push;
  logic [1:0]           req_base;

  assign accepted = req_valid_q & req_ready_q;
  assign cand_valid = req_count != 2'd0 || accepted;
  assign cand_flow = req_count != 2'd0 ? req_fifo[0] : req_flow_q;
  assign req_pull = issue && req_count != 2'd0;
  assign req_push = accepted && !(issue && req_count == 2'd0);
  assign req_base = req_count - 2'(req_pull);

  // the ready for the next cycle leaves room for the request on the wires
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_count <= '0;
      pop_req_ready <= 1'b0;
    end else begin
      req_count <= req_base + 2'(req_push);
      pop_req_ready <= 3'(req_count) + 3'(accepted) - 3'(issue) + 3'(pop_req_ready) + 3'd1 <= 3'(REQ_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (req_pull) begin
      req_fifo[0] <= req_fifo[1];
    end
    if (req_push) begin
      req_fifo[req_base[0]] <= req_flow_q;
    end
  end

  // flow tables

  logic [15:0][9:0]  head;
  logic [15:0][9:0]  tail;
  logic [15:0][10:0] count;
  logic [15:0][20:0] backlog;
  logic [15:0][10:0] qlimit;
  logic [10:0]       free_count;

  // pop pipeline: RD reads the macro, WAIT selects forwarded fields,
  // DATA holds the descriptor in the capture flops

  logic        rd_valid;
  logic [3:0]  rd_flow;
  logic        rd_empty;
  logic        rd_more;
  logic        rd_chain;
  logic [9:0]  rd_addr;
  logic        wt_valid;
  logic [3:0]  wt_flow;
  logic        wt_empty;
  logic        wt_more;
  logic [9:0]  wt_addr;
  logic        dt_valid;
  logic [3:0]  dt_flow;
  logic        dt_empty;
  logic        dt_more;
  logic [9:0]  dt_addr;
  logic        dt_next_hit;
  logic [9:0]  dt_next;
  logic        dt_data_hit;
  logic [42:0] dt_data;

  logic [1:0][63:0] capture;
  logic [52:0]      dt_word;
  logic [9:0]       data_next;
  logic [31:0]      data_handle;
  logic [10:0]      data_length;
  logic             rd_active;
  logic [9:0]       rd_read_addr;
  logic             dt_return;
  logic             head_write;

  // the pointer loop: capture flop to the address multiplexer of both macros
  assign dt_word = capture[dt_addr[9]][52:0];
  assign data_next = dt_next_hit ? dt_next : dt_word[52:43];
  assign data_handle = dt_data_hit ? dt_data[31:0] : dt_word[31:0];
  assign data_length = dt_data_hit ? dt_data[42:32] : dt_word[42:32];

  assign rd_active = rd_valid & ~rd_empty;
  assign rd_read_addr = rd_chain ? data_next : rd_addr;
  assign dt_return = dt_valid & ~dt_empty;

  // a chained pop in RD has already taken this pointer
  assign head_write = dt_return && dt_more && !(rd_active && rd_flow == dt_flow);

  // free descriptors

  logic [1:0][9:0]  high_water;
  logic [1:0][8:0]  list_head;
  logic [1:0][9:0]  list_count;
  logic [1:0][1:0]  refill_stage;
  logic [1:0][3:0]  cache_count;
  logic [1:0][8:0]  cache_top;
  logic [1:0]       cache_push;
  logic [1:0][8:0]  cache_push_index;
  logic [1:0]       cache_pull;
  logic [1:0][2:0]  reserved;
  logic [1:0]       room;
  logic [1:0]       spill;
  logic             toggle;

  // write buffers and macros

  logic [1:0][2:0]       wb_count;
  logic [1:0][8:0]       wb_head_addr;
  logic [1:0]            wb_head_full;
  logic [1:0][56:0]      wb_head_word;
  logic [1:0][1:0]       ins_valid;
  logic [1:0][1:0][8:0]  ins_addr;
  logic [1:0][1:0]       ins_full;
  logic [1:0][1:0][56:0] ins_word;
  logic [1:0]            fwd_next_hit;
  logic [1:0][9:0]       fwd_next;
  logic [1:0]            fwd_data_hit;
  logic [1:0][42:0]      fwd_data;
  logic [1:0]            do_read;
  logic [1:0]            do_write;
  logic [1:0]            do_refill;
  logic [1:0]            mem_en;
  logic [1:0][8:0]       mem_addr;
  logic [1:0][63:0]      mem_wdata;
  logic [1:0][63:0]      mem_wmask;
  logic [1:0][63:0]      mem_rdata;

  // pops and refills that will still push into each cache
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      reserved[m] = 3'(rd_active && (rd_chain || rd_addr[9] == 1'(m)))
                  + 3'(wt_valid && !wt_empty && wt_addr[9] == 1'(m))
                  + 3'(dt_return && dt_addr[9] == 1'(m))
                  + 3'(refill_stage[m] != 2'd0);
      room[m] = wb_count[m] < 3'(WB_STALL)
              && 5'(cache_count[m]) + 5'(reserved[m]) < 5'(CACHE_DEPTH);
    end
  end

  // pop decode

  logic       hold;
  logic       empty;
  logic       chain;
  logic       bypass;
  logic [9:0] decode_addr;
  logic       decode_ok;

  assign hold = rd_valid && rd_flow == cand_flow;
  assign empty = count[cand_flow] == 11'd0;
  assign chain = wt_valid && !wt_empty && wt_flow == cand_flow && wt_more;
  assign bypass = dt_return && dt_flow == cand_flow && dt_more;
  assign decode_addr = bypass ? data_next : head[cand_flow];
  assign decode_ok = chain ? (room[0] & room[1]) : room[decode_addr[9]];
  assign issue = cand_valid && !hold && (empty || decode_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      wt_valid <= 1'b0;
      dt_valid <= 1'b0;
    end else begin
      rd_valid <= issue;
      wt_valid <= rd_valid;
      dt_valid <= wt_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_flow <= cand_flow;
    rd_empty <= empty;
    rd_more <= count[cand_flow] > 11'd1;
    rd_chain <= chain && !empty;
    rd_addr <= decode_addr;
    wt_flow <= rd_flow;
    wt_empty <= rd_empty;
    wt_more <= rd_more;
    wt_addr <= rd_read_addr;
    dt_flow <= wt_flow;
    dt_empty <= wt_empty;
    dt_more <= wt_more;
    dt_addr <= wt_addr;
    dt_next_hit <= fwd_next_hit[wt_addr[9]];
    dt_next <= fwd_next[wt_addr[9]];
    dt_data_hit <= fwd_data_hit[wt_addr[9]];
    dt_data <= fwd_data[wt_addr[9]];
  end

  // pop response, all fields zero between responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_rsp_valid <= 1'b0;
      pop_rsp_empty <= 1'b0;
      pop_rsp_flow <= '0;
      pop_rsp_handle <= '0;
      pop_rsp_length <= '0;
    end else begin
      pop_rsp_valid <= dt_valid;
      pop_rsp_empty <= dt_valid & dt_empty;
      pop_rsp_flow <= dt_valid ? dt_flow : 4'd0;
      pop_rsp_handle <= dt_return ? data_handle : 32'd0;
      pop_rsp_length <= dt_return ? data_length : 11'd0;
    end
  end

  // frames from the policer

  logic        fr_valid;
  logic [3:0]  fr_flow;
  logic [31:0] fr_handle;
  logic [10:0] fr_length;
  logic        fr_conform;
  logic        decided;

  cqm_queue_fifo #(
    .WIDTH(48),
    .DEPTH(FRAME_DEPTH)
  ) u_frames (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(pol_valid),
    .in_ready(pol_ready),
    .in_data({pol_conform, pol_length, pol_handle, pol_flow}),
    .out_valid(fr_valid),
    .out_ready(decided),
    .out_data({fr_conform, fr_length, fr_handle, fr_flow})
  );

  // decision, after a pop of the same cycle

  logic        pop_same;
  logic [10:0] count_post;
  logic        limit_hit;
  logic        discard;
  logic [1:0]  cause;
  logic        link;
  logic [9:0]  link_addr;
  logic        alloc_valid;
  logic        alloc_macro;
  logic [8:0]  alloc_index;
  logic        alloc_cache;
  logic [9:0]  alloc_addr;
  logic [1:0][1:0] need;
  logic        write_room;
  logic        commit;
  logic        release_room;
  logic        release_push;

  assign pop_same = issue && !empty && cand_flow == fr_flow;
  assign count_post = count[fr_flow] - 11'(pop_same);
  assign limit_hit = count_post >= qlimit[fr_flow];
  assign discard = !fr_conform || limit_hit || free_count == 11'd0;

  always_comb begin
    if (!fr_conform) begin
      cause = CAUSE_NONCONFORMING;
    end else if (limit_hit) begin
      cause = CAUSE_QUEUE_LIMIT;
    end else begin
      cause = CAUSE_NO_DESCRIPTOR;
    end
  end

  // allocation: cache, then never-used indices, preferred macro first
  always_comb begin
    alloc_valid = 1'b1;
    alloc_macro = toggle;
    alloc_cache = 1'b1;
    alloc_index = cache_top[toggle];
    if (cache_count[toggle] != 4'd0) begin
      alloc_macro = toggle;
    end else if (!high_water[toggle][9]) begin
      alloc_cache = 1'b0;
      alloc_index = high_water[toggle][8:0];
    end else if (cache_count[!toggle] != 4'd0) begin
      alloc_macro = !toggle;
      alloc_index = cache_top[!toggle];
    end else if (!high_water[!toggle][9]) begin
      alloc_macro = !toggle;
      alloc_cache = 1'b0;
      alloc_index = high_water[!toggle][8:0];
    end else begin
      alloc_valid = 1'b0;
    end
  end

  assign alloc_addr = {alloc_macro, alloc_index};
  assign link = count_post != 11'd0;
  assign link_addr = tail[fr_flow];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      need[m] = 2'(alloc_macro == 1'(m)) + 2'(link && link_addr[9] == 1'(m));
    end
  end

  assign write_room = 4'(wb_count[0]) + 4'(need[0]) <= 4'(WB_DEPTH)
                   && 4'(wb_count[1]) + 4'(need[1]) <= 4'(WB_DEPTH);
  assign commit = fr_valid && !discard && alloc_valid && write_room;
  assign release_push = fr_valid && discard && release_room;
  assign decided = commit || release_push;

  cqm_queue_release #(
    .DEPTH(REL_DEPTH)
  ) u_release (
    .clk(clk),
    .rst_n(rst_n),
    .push(release_push),
    .push_handle(fr_handle),
    .push_cause(cause),
    .room(release_room),
    .pop_rel_valid(pop_rel_valid),
    .pop_rel_ready(pop_rel_ready),
    .pop_rel_handle(pop_rel_handle),
    .pop_rel_cause(pop_rel_cause)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
      stat_accepted <= 1'b0;
      stat_flow <= '0;
      toggle <= 1'b0;
    end else begin
      stat_valid <= decided;
      stat_accepted <= commit;
      stat_flow <= decided ? fr_flow : 4'd0;
      toggle <= toggle ^ commit;
    end
  end

  // writes: descriptor of the new frame, link behind the old tail, spill

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      spill[m] = !(commit && need[m] != 2'd0) && cache_count[m] >= 4'(SPILL_LEVEL)
              && refill_stage[m] == 2'd0 && wb_count[m] < 3'(WB_STALL - 1);
      ins_valid[m] = '0;
      ins_addr[m] = '0;
      ins_full[m] = '0;
      ins_word[m] = '0;
      if (commit && alloc_macro == 1'(m)) begin
        ins_valid[m][0] = 1'b1;
        ins_addr[m][0] = alloc_index;
        ins_full[m][0] = 1'b1;
        ins_word[m][0] = {fr_flow, 10'd0, fr_length, fr_handle};
        if (link && link_addr[9] == 1'(m)) begin
          ins_valid[m][1] = 1'b1;
          ins_addr[m][1] = link_addr[8:0];
          ins_word[m][1] = {4'd0, alloc_addr, 43'd0};
        end
      end else if (commit && link && link_addr[9] == 1'(m)) begin
        ins_valid[m][0] = 1'b1;
        ins_addr[m][0] = link_addr[8:0];
        ins_word[m][0] = {4'd0, alloc_addr, 43'd0};
      end else if (spill[m]) begin
        ins_valid[m][0] = 1'b1;
        ins_addr[m][0] = cache_top[m];
        ins_word[m][0] = {4'd0, 1'(m), list_head[m], 43'd0};
      end
    end
  end

  // macro ports: pop read, else the oldest write, else a refill read. A
  // chained read takes only the macro that its pointer names, so the other
  // macro can still write; pop decode, one cycle earlier, had to hold both.

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      do_read[m] = rd_active && rd_read_addr[9] == 1'(m);
      do_write[m] = !do_read[m] && wb_count[m] != 3'd0;
      do_refill[m] = !do_read[m] && wb_count[m] == 3'd0 && refill_stage[m] == 2'd0
                  && cache_count[m] == 4'd0 && list_count[m] != 10'd0
                  && high_water[m][9]
                  && 5'(reserved[m]) < 5'(CACHE_DEPTH);
      mem_en[m] = do_read[m] | do_write[m] | do_refill[m];
      if (do_read[m]) begin
        mem_addr[m] = rd_read_addr[8:0];
      end else if (do_write[m]) begin
        mem_addr[m] = wb_head_addr[m];
      end else begin
        mem_addr[m] = list_head[m];
      end
      mem_wdata[m] = {7'd0, wb_head_word[m]};
      mem_wmask[m] = wb_head_full[m] ? {64{1'b1}} : {11'd0, 10'h3ff, 43'd0};
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro

    cqm_queue_wbuf #(
      .DEPTH(WB_DEPTH)
    ) u_wbuf (
      .clk(clk),
      .rst_n(rst_n),
      .ins_valid(ins_valid[m]),
      .ins_addr(ins_addr[m]),
      .ins_full(ins_full[m]),
      .ins_word(ins_word[m]),
      .remove(do_write[m]),
      .count(wb_count[m]),
      .head_addr(wb_head_addr[m]),
      .head_full(wb_head_full[m]),
      .head_word(wb_head_word[m]),
      .lookup_valid(do_read[m]),
      .lookup_addr(rd_read_addr[8:0]),
      .fwd_next_hit(fwd_next_hit[m]),
      .fwd_next(fwd_next[m]),
      .fwd_data_hit(fwd_data_hit[m]),
      .fwd_data(fwd_data[m])
    );

    cqm_sram_512x64 u_sram (
      .clk(clk),
      .test_mode(test_mode),
      .en(mem_en[m]),
      .we(do_write[m]),
      .addr(mem_addr[m]),
      .wdata(mem_wdata[m]),
      .wmask(mem_wmask[m]),
      .rdata(mem_rdata[m])
    );

    // capture flops at the macro pins, loaded every cycle
    logic [63:0] capture_q;

    always_ff @(posedge clk) begin
      capture_q <= mem_rdata[m];
    end

    assign capture[m] = capture_q;

    // freed and refilled indices in, allocated and spilled indices out
    assign cache_push[m] = (dt_return && dt_addr[9] == 1'(m)) || refill_stage[m] == 2'd2;
    assign cache_push_index[m] = refill_stage[m] == 2'd2 ? list_head[m] : dt_addr[8:0];
    assign cache_pull[m] = (commit && alloc_cache && alloc_macro == 1'(m)) || spill[m];

    cqm_queue_cache #(
      .DEPTH(CACHE_DEPTH)
    ) u_cache (
      .clk(clk),
      .rst_n(rst_n),
      .push(cache_push[m]),
      .push_index(cache_push_index[m]),
      .pull(cache_pull[m]),
      .top(cache_top[m]),
      .count(cache_count[m])
    );

    // free list and never-used indices
    logic [9:0] high_water_q;
    logic [8:0] list_head_q;
    logic [9:0] list_count_q;
    logic [1:0] refill_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        high_water_q <= '0;
        list_head_q <= '0;
        list_count_q <= '0;
        refill_q <= '0;
      end else begin
        if (commit && !alloc_cache && alloc_macro == 1'(m)) begin
          high_water_q <= high_water_q + 10'd1;
        end
        if (spill[m]) begin
          list_head_q <= cache_top[m];
          list_count_q <= list_count_q + 10'd1;
        end else if (refill_q == 2'd2) begin
          list_head_q <= capture_q[51:43];
          list_count_q <= list_count_q - 10'd1;
        end
        if (do_refill[m]) begin
          refill_q <= 2'd1;
        end else if (refill_q != 2'd0) begin
          refill_q <= refill_q + 2'd1;
        end
      end
    end

    assign high_water[m] = high_water_q;
    assign list_head[m] = list_head_q;
    assign list_count[m] = list_count_q;
    assign refill_stage[m] = refill_q;

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 11'(DESCRIPTORS);
    end else begin
      free_count <= free_count - 11'(commit) + 11'(dt_return);
    end
  end

  // per-flow tables, clocked only when the flow is touched; at most the
  // enqueued flow and one popped or returned flow change in a cycle

  logic [10:0] enq_count;
  logic [10:0] pop_count;
  logic [20:0] enq_backlog;
  logic [20:0] ret_backlog;
  logic [19:0] enq_bklg;
  logic [19:0] ret_bklg;
  logic        same_return;

  assign same_return = dt_return && dt_flow == fr_flow;
  assign enq_count = count_post + 11'd1;
  assign pop_count = count[cand_flow] - 11'd1;
  assign enq_backlog = backlog[fr_flow] + 21'(fr_length) - (same_return ? 21'(data_length) : 21'd0);
  assign ret_backlog = backlog[dt_flow] - 21'(data_length);
  assign enq_bklg = enq_backlog[20] ? 20'hfffff : enq_backlog[19:0];
  assign ret_bklg = ret_backlog[20] ? 20'hfffff : ret_backlog[19:0];

  logic [15:0] flow_touch;
  logic [15:0] flow_clk;

  for (genvar f = 0; f < 16; f++) begin : g_flow

    logic        popped;
    logic        enqueued;
    logic        returned;
    logic [9:0]  head_q;
    logic [9:0]  tail_q;
    logic [10:0] count_q;
    logic [20:0] backlog_q;
    logic [19:0] bklg_q;

    assign popped = issue && !empty && cand_flow == 4'(f);
    assign enqueued = commit && fr_flow == 4'(f);
    assign returned = dt_return && dt_flow == 4'(f);
    assign flow_touch[f] = popped | enqueued | returned;

    cqm_clock_gate u_gate (
      .clk(clk),
      .enable(flow_touch[f]),
      .test_en(test_en),
      .gclk(flow_clk[f])
    );

    always_ff @(posedge flow_clk[f] or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= '0;
        tail_q <= '0;
        count_q <= '0;
        backlog_q <= '0;
        bklg_q <= '0;
      end else begin
        if (enqueued && !link) begin
          head_q <= alloc_addr;
        end else if (head_write && returned) begin
          head_q <= data_next;
        end
        if (enqueued) begin
          tail_q <= alloc_addr;
          count_q <= enq_count;
          backlog_q <= enq_backlog;
          bklg_q <= enq_bklg;
        end else begin
          if (popped) begin
            count_q <= pop_count;
          end
          if (returned) begin
            backlog_q <= ret_backlog;
            bklg_q <= ret_bklg;
          end
        end
      end
    end

    assign head[f] = head_q;
    assign tail[f] = tail_q;
    assign count[f] = count_q;
    assign backlog[f] = backlog_q;
    assign bklg_bytes[20*f+:20] = bklg_q;

  end

  // queue limits, one clock gate per flow

  for (genvar f = 0; f < 16; f++) begin : g_limit

    logic        limit_write;
    logic        limit_clk;
    logic [10:0] limit_q;

    assign limit_write = rb_req && rb_we && rb_addr[11:4] == REG_QLIMIT[11:4] && rb_addr[3:0] == 4'(f);

    cqm_clock_gate u_gate (
      .clk(clk),
      .enable(limit_write),
      .test_en(test_en),
      .gclk(limit_clk)
    );

    always_ff @(posedge limit_clk or negedge rst_n) begin
      if (!rst_n) begin
        limit_q <= 11'(DESCRIPTORS);
      end else begin
        limit_q <= rb_wdata[10:0];
      end
    end

    assign qlimit[f] = limit_q;

  end

  // register read-back

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (rb_addr[7:4])
      REG_FREE_COUNT[7:4]: read_value = rb_addr[3:0] == 4'd0 ? 32'(free_count) : 32'd0;
      REG_QLIMIT[7:4]: read_value = 32'(qlimit[rb_addr[3:0]]);
      REG_QCOUNT[7:4]: read_value = 32'(count[rb_addr[3:0]]);
      REG_BACKLOG[7:4]: read_value = 32'(backlog[rb_addr[3:0]]);
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rdata <= '0;
    end else begin
      rb_rdata <= rb_req && rb_addr[11:8] == PAGE_QUEUE ? read_value : 32'd0;
    end
  end

endmodule
