// CQM: upstream service-flow classifier and queue manager
module cqm #(
  parameter int DESC_PER_PASS = 4
) (
  // clocks, resets, test
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // header stream from the LAN bridge
  input  logic         hdr_tvalid,
  output logic         hdr_tready,
  input  logic [63:0]  hdr_tdata,
  input  logic [7:0]   hdr_tkeep,
  input  logic         hdr_tlast,
  input  logic [42:0]  hdr_tuser,

  // pop port to the burst builder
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

  // backlog bus to the request generator
  output logic [319:0] bklg_bytes,

  // register port, control clock
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  import cqm_pkg::*;

  localparam int D = DESC_PER_PASS;

  // resets
  logic core_rst_n_sync;
  logic core_rst_n_edge;
  logic ctl_rst_n_sync;

  cqm_reset_sync u_core_rst (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync),
    .rst_n_edge_out(core_rst_n_edge)
  );

  cqm_reset_sync u_ctl_rst (
    .clk(ctl_clk),
    .rst_n_in(ctl_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ctl_rst_n_sync),
    .rst_n_edge_out()
  );

  // scan chains are stitched in the layout flow
  assign scan_out = 8'd0;

  // header parser
  logic        desc_valid;
  logic        desc_ready;
  cqm_key_t    desc_key;
  logic [31:0] desc_handle;
  logic [10:0] desc_length;

  cqm_hdr_parser u_parser (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .hdr_tvalid(hdr_tvalid),
    .hdr_tready(hdr_tready),
    .hdr_tdata(hdr_tdata),
    .hdr_tkeep(hdr_tkeep),
    .hdr_tlast(hdr_tlast),
    .hdr_tuser(hdr_tuser),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_key(desc_key),
    .desc_handle(desc_handle),
    .desc_length(desc_length)
  );

  // register bridge and register hub
  logic        bus_req;
  logic        bus_we;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;

  cqm_reg_bridge u_bridge (
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n_sync),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .bus_req(bus_req),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata)
  );

  logic         rb_req;
  logic         rb_we;
  logic [11:0]  rb_addr;
  logic [31:0]  rb_wdata;
  logic [31:0]  policer_rb_rdata;
  logic [31:0]  queue_rb_rdata;
  logic         rule_cmd_valid;
  logic [1:0]   rule_cmd_op;
  logic [7:0]   rule_cmd_index;
  logic [255:0] rule_cmd_word;
  logic         rule_cmd_done;
  logic [255:0] rule_read_word;
  logic [191:0] rule_valid;
  logic [3:0]   primary_flow;
  logic         stat_valid;
  logic         stat_accepted;
  logic [3:0]   stat_flow;

  cqm_regs u_regs (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .stage_rst_n(core_rst_n_edge),
    .test_en(scan_en),
    .bus_req(bus_req),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata),
    .rb_req(rb_req),
    .rb_we(rb_we),
    .rb_addr(rb_addr),
    .rb_wdata(rb_wdata),
    .policer_rb_rdata(policer_rb_rdata),
    .queue_rb_rdata(queue_rb_rdata),
    .rule_cmd_valid(rule_cmd_valid),
    .rule_cmd_op(rule_cmd_op),
    .rule_cmd_index(rule_cmd_index),
    .rule_cmd_word(rule_cmd_word),
    .rule_cmd_done(rule_cmd_done),
    .rule_read_word(rule_read_word),
    .rule_valid(rule_valid),
    .primary_flow(primary_flow),
    .stat_valid(stat_valid),
    .stat_accepted(stat_accepted),
    .stat_flow(stat_flow)
  );

  // pass control, rule banks, match array and merge
  logic                   bank_rd_en;
  logic [5:0]             bank_row;
  logic [2:0]             bank_wr_en;
  logic [1:0]             bank_wr_macro;
  logic [63:0]            bank_wr_data;
  logic [2:0][255:0]      bank_word;
  logic [2:0]             row_valid;
  cqm_key_t [D-1:0]       held_key;
  logic                   cmp_first;
  logic                   cmp_last;
  logic [2:0][D-1:0]      match_hit;
  logic [2:0][D-1:0][7:0] match_priority;
  logic [2:0][D-1:0][3:0] match_flow;
  logic                   result_valid;
  logic [D-1:0][3:0]      result_flow;
  logic                   cls_valid;
  logic                   cls_ready;
  logic [3:0]             cls_flow;
  logic [31:0]            cls_handle;
  logic [10:0]            cls_length;

  cqm_pass_ctrl #(.D(D)) u_pass (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .bank_rst_n(core_rst_n_edge),
    .test_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_key(desc_key),
    .desc_handle(desc_handle),
    .desc_length(desc_length),
    .rule_cmd_valid(rule_cmd_valid),
    .rule_cmd_op(rule_cmd_op),
    .rule_cmd_index(rule_cmd_index),
    .rule_cmd_word(rule_cmd_word),
    .rule_cmd_done(rule_cmd_done),
    .rule_read_word(rule_read_word),
    .rule_valid(rule_valid),
    .bank_rd_en(bank_rd_en),
    .bank_row(bank_row),
    .bank_wr_en(bank_wr_en),
    .bank_wr_macro(bank_wr_macro),
    .bank_wr_data(bank_wr_data),
    .bank_word(bank_word),
    .row_valid(row_valid),
    .held_key(held_key),
    .cmp_first(cmp_first),
    .cmp_last(cmp_last),
    .result_valid(result_valid),
    .result_flow(result_flow),
    .cls_valid(cls_valid),
    .cls_ready(cls_ready),
    .cls_flow(cls_flow),
    .cls_handle(cls_handle),
    .cls_length(cls_length)
  );

  cqm_rule_bank u_bank0 (
    .clk(core_clk),
    .test_mode(test_mode),
    .rd_en(bank_rd_en),
    .wr_en(bank_wr_en[0]),
    .wr_macro(bank_wr_macro),
    .row(bank_row),
    .wr_data(bank_wr_data),
    .word(bank_word[0])
  );

  cqm_rule_bank u_bank1 (
    .clk(core_clk),
    .test_mode(test_mode),
    .rd_en(bank_rd_en),
    .wr_en(bank_wr_en[1]),
    .wr_macro(bank_wr_macro),
    .row(bank_row),
    .wr_data(bank_wr_data),
    .word(bank_word[1])
  );

  cqm_rule_bank u_bank2 (
    .clk(core_clk),
    .test_mode(test_mode),
    .rd_en(bank_rd_en),
    .wr_en(bank_wr_en[2]),
    .wr_macro(bank_wr_macro),
    .row(bank_row),
    .wr_data(bank_wr_data),
    .word(bank_word[2])
  );

  cqm_match #(.D(D)) u_match (
    .clk(core_clk),
    .bank_word(bank_word),
    .row_valid(row_valid),
    .held_key(held_key),
    .hit(match_hit),
    .rule_priority(match_priority),
    .flow(match_flow)
  );

  cqm_merge #(.D(D)) u_merge (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .primary_flow(primary_flow),
    .cmp_first(cmp_first),
    .cmp_last(cmp_last),
    .hit(match_hit),
    .rule_priority(match_priority),
    .flow(match_flow),
    .result_valid(result_valid),
    .result_flow(result_flow)
  );

  // policer
  logic        pol_valid;
  logic        pol_ready;
  logic [3:0]  pol_flow;
  logic [31:0] pol_handle;
  logic [10:0] pol_length;
  logic        pol_conform;

  cqm_policer u_policer (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .test_en(scan_en),
    .cls_valid(cls_valid),
    .cls_ready(cls_ready),
    .cls_flow(cls_flow),
    .cls_handle(cls_handle),
    .cls_length(cls_length),
    .pol_valid(pol_valid),
    .pol_ready(pol_ready),
    .pol_flow(pol_flow),
    .pol_handle(pol_handle),
    .pol_length(pol_length),
    .pol_conform(pol_conform),
    .rb_req(rb_req),
    .rb_we(rb_we),
    .rb_addr(rb_addr),
    .rb_wdata(rb_wdata),
    .rb_rdata(policer_rb_rdata)
  );

  // queue manager
  cqm_queue_mgr u_queue (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .test_en(scan_en),
    .test_mode(test_mode),
    .pol_valid(pol_valid),
    .pol_ready(pol_ready),
    .pol_flow(pol_flow),
    .pol_handle(pol_handle),
    .pol_length(pol_length),
    .pol_conform(pol_conform),
    .pop_req_valid(pop_req_valid),
    .pop_req_ready(pop_req_ready),
    .pop_req_flow(pop_req_flow),
    .pop_rsp_valid(pop_rsp_valid),
    .pop_rsp_empty(pop_rsp_empty),
    .pop_rsp_flow(pop_rsp_flow),
    .pop_rsp_handle(pop_rsp_handle),
    .pop_rsp_length(pop_rsp_length),
    .pop_rel_valid(pop_rel_valid),
    .pop_rel_ready(pop_rel_ready),
    .pop_rel_handle(pop_rel_handle),
    .pop_rel_cause(pop_rel_cause),
    .bklg_bytes(bklg_bytes),
    .stat_valid(stat_valid),
    .stat_accepted(stat_accepted),
    .stat_flow(stat_flow),
    .rb_req(rb_req),
    .rb_we(rb_we),
    .rb_addr(rb_addr),
    .rb_wdata(rb_wdata),
    .rb_rdata(queue_rb_rdata)
  );

endmodule
