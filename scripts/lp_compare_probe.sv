// Input trace and event log of one cqm, bound into the top of either revision
module lp_compare_probe (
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

  // classification handshake between pass control and policer
  input logic         cls_valid,
  input logic         cls_ready,
  input logic [3:0]   cls_flow,
  input logic [31:0]  cls_handle,
  input logic [10:0]  cls_length,

  // merge result and the record it goes to, primary flow
  input logic         result_valid,
  input logic [3:0]   best_hit,
  input logic [1:0][2:0] record_count,
  input logic         result_pointer,
  input logic [3:0]   primary_flow,

  // policer's round-robin refill
  input logic [3:0]   refill_flow,

  // register bus at the hub
  input logic         bus_done,
  input logic [31:0]  bus_rdata,
  input logic         rb_we,
  input logic [11:0]  rb_addr,
  input logic [31:0]  rb_wdata,

  // rule macros, bit 4 x bank + macro
  input logic [11:0]  sram_en,
  input logic [11:0]  sram_we
);

  timeunit 1ps;
  timeprecision 1ps;

  // Groups 0 to 2 go to the upstream file, and 3 and 4 to the downstream file, which a replay
  // can delay by whole core cycles.
  localparam int GROUP_HEADER = 0;
  localparam int GROUP_REGISTER = 1;
  localparam int GROUP_STATIC = 2;
  localparam int GROUP_POP = 3;
  localparam int GROUP_RELEASE = 4;
  localparam int GROUP_HEADER_TAKEN = 5;
  localparam int GROUP_POP_TAKEN = 6;
  localparam int GROUP_END = 9;

  int upstream_file = 0;
  int downstream_file = 0;
  int log_file = 0;

  longint unsigned cycle = 0;
  longint unsigned ctl_edge = 0;

  longint count_from_ps = -1;
  longint count_to_ps = -1;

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
    string log_path;
    if ($value$plusargs("compare_trace=%s", base)) begin
      upstream_file = $fopen({base, ".up"}, "w");
      downstream_file = $fopen({base, ".down"}, "w");
      if (upstream_file == 0 || downstream_file == 0) begin
        $display("LP COMPARE: cannot write the trace %s", base);
        $finish;
      end
    end
    if ($value$plusargs("compare_log=%s", log_path)) begin
      log_file = $fopen(log_path, "w");
      if (log_file == 0) begin
        $display("LP COMPARE: cannot write the log %s", log_path);
        $finish;
      end
    end
    void'($value$plusargs("count_from_ps=%d", count_from_ps));
    void'($value$plusargs("count_to_ps=%d", count_to_ps));
    // the values that the testbench set at time 0, taken once they have settled
    #1;
    if (upstream_file != 0) begin
      $fwrite(upstream_file, "0 %0d %h\n", GROUP_HEADER, header_group);
      $fwrite(upstream_file, "0 %0d %h\n", GROUP_REGISTER, register_group);
      $fwrite(upstream_file, "0 %0d %h\n", GROUP_STATIC, static_group);
      $fwrite(downstream_file, "0 %0d %h\n", GROUP_POP, pop_group);
      $fwrite(downstream_file, "0 %0d %h\n", GROUP_RELEASE, pop_rel_ready);
    end
  end

  // input trace
  always @(header_group) begin
    if (upstream_file != 0 && $time > 1) $fwrite(upstream_file, "%0d %0d %h\n", $time, GROUP_HEADER, header_group);
  end

  always @(register_group) begin
    if (upstream_file != 0 && $time > 1) $fwrite(upstream_file, "%0d %0d %h\n", $time, GROUP_REGISTER, register_group);
  end

  always @(static_group) begin
    if (upstream_file != 0 && $time > 1) $fwrite(upstream_file, "%0d %0d %h\n", $time, GROUP_STATIC, static_group);
  end

  always @(pop_group) begin
    if (downstream_file != 0 && $time > 1) $fwrite(downstream_file, "%0d %0d %h\n", $time, GROUP_POP, pop_group);
  end

  always @(pop_rel_ready) begin
    if (downstream_file != 0 && $time > 1) $fwrite(downstream_file, "%0d %0d %h\n", $time, GROUP_RELEASE, pop_rel_ready);
  end

  // Handshakes go into the trace ahead of the changes that the source makes at the same edge,
  // so that a replay can hold the source until its own design takes the transfer.
  always @(posedge core_clk) begin
    if (upstream_file != 0 && hdr_tvalid === 1'b1 && hdr_tready === 1'b1) begin
      $fwrite(upstream_file, "%0d %0d 1\n", $time, GROUP_HEADER_TAKEN);
    end
    if (downstream_file != 0 && pop_req_valid === 1'b1 && pop_req_ready === 1'b1) begin
      $fwrite(downstream_file, "%0d %0d 1\n", $time, GROUP_POP_TAKEN);
    end
  end

  // resets, by the first core edge that sees the new level
  always @(core_rst_n or ctl_rst_n) begin
    if (log_file != 0 && $time > 1) $fwrite(log_file, "X %0d %0d %0d %0d\n", cycle, ctl_edge, core_rst_n, ctl_rst_n);
  end

  // core side: outputs by change, classification handshakes, register bus
  logic         previous_hdr_tready = 1'b0;
  logic         previous_cls_ready = 1'b0;
  logic         previous_pop_req_ready = 1'b0;
  logic [48:0]  previous_response = '0;
  logic [34:0]  previous_release = '0;
  logic [319:0] previous_backlog = '0;
  logic [7:0]   previous_scan_out = '0;
  logic [3:0]   previous_primary_flow = '0;

  logic [48:0] response;
  logic [34:0] release_offer;

  assign response = {pop_rsp_valid, pop_rsp_empty, pop_rsp_flow, pop_rsp_handle, pop_rsp_length};
  assign release_offer = {pop_rel_valid, pop_rel_cause, pop_rel_handle};

  longint unsigned reads [12] = '{default: 0};
  longint unsigned writes [12] = '{default: 0};
  longint unsigned window_reads [12] = '{default: 0};
  longint unsigned window_cycles = 0;

  always @(posedge core_clk) begin
    if (log_file != 0) begin
      if (hdr_tready !== previous_hdr_tready) $fwrite(log_file, "O %0d u %h\n", cycle, hdr_tready);
      if (cls_ready !== previous_cls_ready) $fwrite(log_file, "O %0d k %h\n", cycle, cls_ready);
      if (pop_req_ready !== previous_pop_req_ready) $fwrite(log_file, "O %0d p %h\n", cycle, pop_req_ready);
      if (response !== previous_response) $fwrite(log_file, "O %0d r %h\n", cycle, response);
      if (release_offer !== previous_release) $fwrite(log_file, "O %0d l %h\n", cycle, release_offer);
      if (bklg_bytes !== previous_backlog) $fwrite(log_file, "O %0d b %h\n", cycle, bklg_bytes);
      if (scan_out !== previous_scan_out) $fwrite(log_file, "O %0d s %h\n", cycle, scan_out);
      if (cls_valid === 1'b1 && cls_ready === 1'b1) begin
        $fwrite(log_file, "C %0d %0d %h %0d\n", cycle, cls_flow, cls_handle, cls_length);
      end
      if (bus_done === 1'b1) begin
        $fwrite(log_file, "D %0d %h %0d %h %h\n", cycle, rb_addr, rb_we, rb_wdata, bus_rdata);
      end
      // frames of the pass and their hits, so that misses can be counted
      if (result_valid === 1'b1) begin
        $fwrite(log_file, "V %0d %0d %h\n", cycle, record_count[result_pointer], best_hit);
      end
      if (primary_flow !== previous_primary_flow) $fwrite(log_file, "F %0d %h\n", cycle, primary_flow);
      if (refill_flow === 4'd0) $fwrite(log_file, "P %0d\n", cycle);
    end
    previous_hdr_tready <= hdr_tready;
    previous_cls_ready <= cls_ready;
    previous_pop_req_ready <= pop_req_ready;
    previous_response <= response;
    previous_release <= release_offer;
    previous_backlog <= bklg_bytes;
    previous_scan_out <= scan_out;
    previous_primary_flow <= primary_flow;

    // macro accesses; a read is an enabled cycle without write
    for (int m = 0; m < 12; m++) begin
      if (sram_en[m] === 1'b1) begin
        if (sram_we[m] === 1'b1) begin
          writes[m]++;
        end else begin
          reads[m]++;
          if ($time >= count_from_ps && $time < count_to_ps) window_reads[m]++;
        end
      end
    end
    if ($time >= count_from_ps && $time < count_to_ps) window_cycles++;
    cycle <= cycle + 1;
  end

  // control side: register port by change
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
      for (int m = 0; m < 12; m++) begin
        $fwrite(log_file, "M %0d %0d %0d %0d %0d\n", m / 4, m % 4, reads[m], writes[m], window_reads[m]);
      end
      $fwrite(log_file, "W %0d %0d %0d\n", count_from_ps, count_to_ps, window_cycles);
      $fwrite(log_file, "END %0d %0d %0d\n", cycle, ctl_edge, $time);
      $fclose(log_file);
    end
    if (upstream_file != 0) begin
      $fwrite(upstream_file, "%0d %0d 0\n", $time, GROUP_END);
      $fclose(upstream_file);
      $fwrite(downstream_file, "%0d %0d 0\n", $time, GROUP_END);
      $fclose(downstream_file);
    end
  end

endmodule

bind cqm lp_compare_probe u_lp_compare_probe (
  .*,
  .cls_valid(u_pass.cls_valid),
  .cls_ready(u_pass.cls_ready),
  .cls_flow(u_pass.cls_flow),
  .cls_handle(u_pass.cls_handle),
  .cls_length(u_pass.cls_length),
  .result_valid(u_merge.result_valid),
  .best_hit(u_merge.best_hit),
  .record_count(u_pass.record_count),
  .result_pointer(u_pass.result_pointer),
  .primary_flow(u_regs.primary_flow),
  .refill_flow(u_policer.refill_flow),
  .bus_done(u_regs.bus_done),
  .bus_rdata(u_regs.bus_rdata),
  .rb_we(u_regs.rb_we),
  .rb_addr(u_regs.rb_addr),
  .rb_wdata(u_regs.rb_wdata),
  .sram_en({u_bank2.u_sram3.mem_en, u_bank2.u_sram2.mem_en, u_bank2.u_sram1.mem_en, u_bank2.u_sram0.mem_en,
            u_bank1.u_sram3.mem_en, u_bank1.u_sram2.mem_en, u_bank1.u_sram1.mem_en, u_bank1.u_sram0.mem_en,
            u_bank0.u_sram3.mem_en, u_bank0.u_sram2.mem_en, u_bank0.u_sram1.mem_en, u_bank0.u_sram0.mem_en}),
  .sram_we({u_bank2.u_sram3.we, u_bank2.u_sram2.we, u_bank2.u_sram1.we, u_bank2.u_sram0.we,
            u_bank1.u_sram3.we, u_bank1.u_sram2.we, u_bank1.u_sram1.we, u_bank1.u_sram0.we,
            u_bank0.u_sram3.we, u_bank0.u_sram2.we, u_bank0.u_sram1.we, u_bank0.u_sram0.we})
);
