// Event log of one cqm for the comparison of the derivative with release 1.1
module depth_compare_probe #(
  parameter string NAME = "rec"
) (
  input logic         core_clk,
  input logic         ctl_clk,
  input logic         core_rst_n,
  input logic         ctl_rst_n,
  input logic         test_mode,
  input logic         scan_en,
  input logic [7:0]   scan_in,
  input logic [7:0]   scan_out,
  input logic         hdr_tvalid,
  input logic         hdr_tready,
  input logic [63:0]  hdr_tdata,
  input logic [7:0]   hdr_tkeep,
  input logic         hdr_tlast,
  input logic [42:0]  hdr_tuser,
  input logic         pop_req_valid,
  input logic         pop_req_ready,
  input logic [3:0]   pop_req_flow,
  input logic         pop_rsp_valid,
  input logic         pop_rsp_empty,
  input logic [3:0]   pop_rsp_flow,
  input logic [31:0]  pop_rsp_handle,
  input logic [10:0]  pop_rsp_length,
  input logic         pop_rel_valid,
  input logic         pop_rel_ready,
  input logic [31:0]  pop_rel_handle,
  input logic [1:0]   pop_rel_cause,
  input logic [319:0] bklg_bytes,
  input logic         reg_req,
  input logic         reg_we,
  input logic [11:0]  reg_addr,
  input logic [31:0]  reg_wdata,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata,

  // classification results into the policer
  input logic         cls_valid,
  input logic         cls_ready,
  input logic [3:0]   cls_flow,
  input logic [31:0]  cls_handle,

  // the policer's check of a frame
  input logic         check_load,
  input logic [3:0]   check_flow,
  input logic [31:0]  check_handle,
  input logic [10:0]  check_length,
  input logic         check_conform,
  input logic [23:0]  check_tokens,
  input logic         check_enabled,

  // the queue manager's decision on a frame
  input logic         decide,
  input logic         decide_commit,
  input logic [3:0]   decide_flow,
  input logic [31:0]  decide_handle,
  input logic [1:0]   decide_cause,
  input logic         decide_conform,
  input logic [11:0]  decide_count,
  input logic [11:0]  decide_limit,
  input logic [11:0]  decide_free,

  // register bus at the hub
  input logic         bus_done,
  input logic [31:0]  bus_rdata,
  input logic         rb_we,
  input logic [11:0]  rb_addr,
  input logic [31:0]  rb_wdata
);

  timeunit 1ps;
  timeprecision 1ps;

  // trace groups: the header and pop sources and their transfers are replayed
  // on each design of a pair apart, the rest on both at once
  localparam int GROUP_HEADER = 0;
  localparam int GROUP_REGISTER = 1;
  localparam int GROUP_STATIC = 2;
  localparam int GROUP_POP = 3;
  localparam int GROUP_RELEASE = 4;
  localparam int GROUP_HEADER_TAKEN = 5;
  localparam int GROUP_POP_TAKEN = 6;
  localparam int GROUP_END = 9;

  int trace_file = 0;
  int log_file = 0;

  longint unsigned cycle = 0;
  longint unsigned ctl_edge = 0;

  logic [116:0] header_group;
  logic [45:0]  register_group;
  logic [11:0]  static_group;
  logic [4:0]   pop_group;

  assign header_group = {hdr_tvalid, hdr_tlast, hdr_tkeep, hdr_tuser, hdr_tdata};
  assign register_group = {reg_req, reg_we, reg_addr, reg_wdata};
  assign static_group = {core_rst_n, ctl_rst_n, test_mode, scan_en, scan_in};
  assign pop_group = {pop_req_valid, pop_req_flow};

  initial begin
    string base;
    if ($value$plusargs("record_trace=%s", base)) begin
      trace_file = $fopen(base, "w");
      if (trace_file == 0) begin
        $display("DEPTH COMPARE: cannot write the trace %s", base);
        $finish;
      end
    end
    if ($value$plusargs("event_log=%s", base)) begin
      log_file = $fopen({base, ".", NAME}, "w");
      if (log_file == 0) begin
        $display("DEPTH COMPARE: cannot write the log %s.%s", base, NAME);
        $finish;
      end
    end
    // the values that the testbench set at time 0, once they have settled
    #1;
    if (trace_file != 0) begin
      $fwrite(trace_file, "0 %0d %h\n", GROUP_HEADER, header_group);
      $fwrite(trace_file, "0 %0d %h\n", GROUP_REGISTER, register_group);
      $fwrite(trace_file, "0 %0d %h\n", GROUP_STATIC, static_group);
      $fwrite(trace_file, "0 %0d %h\n", GROUP_POP, pop_group);
      $fwrite(trace_file, "0 %0d %h\n", GROUP_RELEASE, pop_rel_ready);
    end
  end

  // input trace
  always @(header_group) begin
    if (trace_file != 0 && $time > 1) $fwrite(trace_file, "%0d %0d %h\n", $time, GROUP_HEADER, header_group);
  end

  always @(register_group) begin
    if (trace_file != 0 && $time > 1) $fwrite(trace_file, "%0d %0d %h\n", $time, GROUP_REGISTER, register_group);
  end

  always @(static_group) begin
    if (trace_file != 0 && $time > 1) $fwrite(trace_file, "%0d %0d %h\n", $time, GROUP_STATIC, static_group);
  end

  always @(pop_group) begin
    if (trace_file != 0 && $time > 1) $fwrite(trace_file, "%0d %0d %h\n", $time, GROUP_POP, pop_group);
  end

  always @(pop_rel_ready) begin
    if (trace_file != 0 && $time > 1) $fwrite(trace_file, "%0d %0d %h\n", $time, GROUP_RELEASE, pop_rel_ready);
  end

  // A transfer goes into the trace ahead of the changes that its source makes
  // at the same edge, so that a replay holds the source until its own design
  // has taken the transfer.
  always @(posedge core_clk) begin
    if (trace_file != 0 && hdr_tvalid === 1'b1 && hdr_tready === 1'b1) begin
      $fwrite(trace_file, "%0d %0d 1\n", $time, GROUP_HEADER_TAKEN);
    end
    if (trace_file != 0 && pop_req_valid === 1'b1 && pop_req_ready === 1'b1) begin
      $fwrite(trace_file, "%0d %0d 1\n", $time, GROUP_POP_TAKEN);
    end
  end

  // resets, by the core cycle and control edge that see the new level first
  always @(core_rst_n or ctl_rst_n) begin
    if (log_file != 0 && $time > 1) $fwrite(log_file, "X %0d %0d %0d %0d\n", cycle, ctl_edge, core_rst_n, ctl_rst_n);
  end

  // core side: outputs by change, transfers and the units' decisions
  logic         previous_hdr_tready = 1'b0;
  logic         previous_pop_req_ready = 1'b0;
  logic [48:0]  previous_response = '0;
  logic [34:0]  previous_release = '0;
  logic [319:0] previous_backlog = '0;
  logic [7:0]   previous_scan_out = '0;

  logic [48:0] response;
  logic [34:0] release_offer;

  assign response = {pop_rsp_valid, pop_rsp_empty, pop_rsp_flow, pop_rsp_handle, pop_rsp_length};
  assign release_offer = {pop_rel_valid, pop_rel_cause, pop_rel_handle};

  always @(posedge core_clk) begin
    if (log_file != 0) begin
      if (hdr_tready !== previous_hdr_tready) $fwrite(log_file, "O %0d u %h\n", cycle, hdr_tready);
      if (pop_req_ready !== previous_pop_req_ready) $fwrite(log_file, "O %0d p %h\n", cycle, pop_req_ready);
      if (response !== previous_response) $fwrite(log_file, "O %0d r %h\n", cycle, response);
      if (release_offer !== previous_release) $fwrite(log_file, "O %0d l %h\n", cycle, release_offer);
      if (bklg_bytes !== previous_backlog) $fwrite(log_file, "O %0d b %h\n", cycle, bklg_bytes);
      if (scan_out !== previous_scan_out) $fwrite(log_file, "O %0d s %h\n", cycle, scan_out);
      if (pop_req_valid === 1'b1 && pop_req_ready === 1'b1) begin
        $fwrite(log_file, "U %0d %0d\n", cycle, pop_req_flow);
      end
      if (pop_rsp_valid === 1'b1) begin
        $fwrite(log_file, "R %0d %0d %0d %h %0d\n", cycle, pop_rsp_flow, pop_rsp_empty, pop_rsp_handle, pop_rsp_length);
      end
      if (pop_rel_valid === 1'b1 && pop_rel_ready === 1'b1) begin
        $fwrite(log_file, "T %0d %h %0d\n", cycle, pop_rel_handle, pop_rel_cause);
      end
      if (cls_valid === 1'b1 && cls_ready === 1'b1) begin
        $fwrite(log_file, "K %0d %0d %h\n", cycle, cls_flow, cls_handle);
      end
      if (check_load === 1'b1) begin
        $fwrite(log_file, "G %0d %h %0d %0d %0d %h %0d\n", cycle, check_handle, check_flow, check_length, check_conform,
                check_tokens, check_enabled);
      end
      if (decide === 1'b1) begin
        $fwrite(log_file, "D %0d %h %0d %0d %0d %0d %0d %0d %0d\n", cycle, decide_handle, decide_flow, decide_commit,
                decide_cause, decide_conform, decide_count, decide_limit, decide_free);
      end
      if (bus_done === 1'b1) begin
        $fwrite(log_file, "B %0d %h %0d %h %h\n", cycle, rb_addr, rb_we, rb_wdata, bus_rdata);
      end
    end
    previous_hdr_tready <= hdr_tready;
    previous_pop_req_ready <= pop_req_ready;
    previous_response <= response;
    previous_release <= release_offer;
    previous_backlog <= bklg_bytes;
    previous_scan_out <= scan_out;
    cycle <= cycle + 1;
  end

  // control side: requests and the acknowledge by change
  logic        previous_req = 1'b0;
  logic        previous_ack = 1'b0;
  logic [31:0] previous_rdata = '0;

  always @(posedge ctl_clk) begin
    if (log_file != 0) begin
      if (reg_req !== previous_req) $fwrite(log_file, "Q %0d %0d %0d %h %h\n", ctl_edge, reg_req, reg_we, reg_addr, reg_wdata);
      if (reg_ack !== previous_ack || reg_rdata !== previous_rdata) $fwrite(log_file, "A %0d %0d %h\n", ctl_edge, reg_ack, reg_rdata);
    end
    previous_req <= reg_req;
    previous_ack <= reg_ack;
    previous_rdata <= reg_rdata;
    ctl_edge <= ctl_edge + 1;
  end

  final begin
    if (log_file != 0) begin
      $fwrite(log_file, "END %0d %0d %0d\n", cycle, ctl_edge, $time);
      $fclose(log_file);
    end
    if (trace_file != 0) begin
      $fwrite(trace_file, "%0d %0d 0\n", $time, GROUP_END);
      $fclose(trace_file);
    end
  end

endmodule

// Recording of the bench on release 1.1
`ifdef DEPTH_COMPARE_RECORD
bind cqm depth_compare_probe #(.NAME("rec")) u_depth_compare_probe (
  .*,
  .cls_valid(u_pass.cls_valid),
  .cls_ready(u_pass.cls_ready),
  .cls_flow(u_pass.cls_flow),
  .cls_handle(u_pass.cls_handle),
  .check_load(u_policer.load),
  .check_flow(u_policer.in_flow),
  .check_handle(u_policer.in_handle),
  .check_length(u_policer.in_length),
  .check_conform(u_policer.conform),
  .check_tokens(u_policer.tokens[u_policer.in_flow]),
  .check_enabled(u_policer.police_en[u_policer.in_flow]),
  .decide(u_queue.decided),
  .decide_commit(u_queue.commit),
  .decide_flow(u_queue.fr_flow),
  .decide_handle(u_queue.fr_handle),
  .decide_cause(u_queue.cause),
  .decide_conform(u_queue.fr_conform),
  .decide_count(12'(u_queue.count_post)),
  .decide_limit(12'(u_queue.qlimit[u_queue.fr_flow])),
  .decide_free(12'(u_queue.free_count)),
  .bus_done(u_regs.bus_done),
  .bus_rdata(u_regs.bus_rdata),
  .rb_we(u_regs.rb_we),
  .rb_addr(u_regs.rb_addr),
  .rb_wdata(u_regs.rb_wdata)
);
`endif
