// Event log of one cqm for the comparison of the derivative with release 1.1
module depth_compare_probe #(
  parameter string NAME = "rec"
) (
  `include "compare_probe_ports.svh"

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
  input logic [11:0]  decide_free
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam string TAG = "DEPTH COMPARE";

  `include "compare_probe.svh"

  initial begin
    string base;
    if ($value$plusargs("event_log=%s", base)) begin
      log_file = $fopen({base, ".", NAME}, "w");
      if (log_file == 0) begin
        $display("DEPTH COMPARE: cannot write the log %s.%s", base, NAME);
        $finish;
      end
    end
  end

  // transfers and the units' decisions
  always @(posedge core_clk) begin
    log_outputs();
    if (log_file != 0) begin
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
    cycle <= cycle + 1;
  end

  final begin
    if (log_file != 0) begin
      $fwrite(log_file, "END %0d %0d %0d\n", cycle, ctl_edge, $time);
      $fclose(log_file);
    end
  end

endmodule

// Taps of a cqm, from its own hierarchy: the bench's recording on release 1.1,
// or both designs side by side.
`define DEPTH_COMPARE_TAPS \
  .cls_valid(u_pass.cls_valid), \
  .cls_ready(u_pass.cls_ready), \
  .cls_flow(u_pass.cls_flow), \
  .cls_handle(u_pass.cls_handle), \
  .check_load(u_policer.load), \
  .check_flow(u_policer.in_flow), \
  .check_handle(u_policer.in_handle), \
  .check_length(u_policer.in_length), \
  .check_conform(u_policer.conform), \
  .check_tokens(u_policer.tokens[u_policer.in_flow]), \
  .check_enabled(u_policer.police_en[u_policer.in_flow]), \
  .decide(u_queue.decided), \
  .decide_commit(u_queue.commit), \
  .decide_flow(u_queue.fr_flow), \
  .decide_handle(u_queue.fr_handle), \
  .decide_cause(u_queue.cause), \
  .decide_conform(u_queue.fr_conform), \
  .decide_count(12'(u_queue.count_post)), \
  .decide_limit(12'(u_queue.qlimit[u_queue.fr_flow])), \
  .decide_free(12'(u_queue.free_count)), \
  .bus_done(u_regs.bus_done), \
  .bus_rdata(u_regs.bus_rdata), \
  .rb_we(u_regs.rb_we), \
  .rb_addr(u_regs.rb_addr), \
  .rb_wdata(u_regs.rb_wdata)

`ifdef DEPTH_COMPARE_RECORD
bind cqm depth_compare_probe #(.NAME("rec")) u_depth_compare_probe (.*, `DEPTH_COMPARE_TAPS);
`else
bind cqm depth_compare_probe #(.NAME("base")) u_depth_compare_probe (.*, `DEPTH_COMPARE_TAPS);
bind d2k_cqm depth_compare_probe #(.NAME("derivative")) u_depth_compare_probe (.*, `DEPTH_COMPARE_TAPS);
`endif
