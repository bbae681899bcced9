// Input trace and event log of one cqm, bound into the top of either revision
module lp_compare_probe (
  `include "compare_probe_ports.svh"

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

  // rule macros, bit 4 x bank + macro
  input logic [11:0]  sram_en,
  input logic [11:0]  sram_we
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam string TAG = "LP COMPARE";

  `include "compare_probe.svh"

  longint count_from_ps = -1;
  longint count_to_ps = -1;

  initial begin
    string log_path;
    if ($value$plusargs("compare_log=%s", log_path)) begin
      log_file = $fopen(log_path, "w");
      if (log_file == 0) begin
        $display("LP COMPARE: cannot write the log %s", log_path);
        $finish;
      end
    end
    void'($value$plusargs("count_from_ps=%d", count_from_ps));
    void'($value$plusargs("count_to_ps=%d", count_to_ps));
  end

  // classification handshakes, passes and the register bus
  logic         previous_cls_ready = 1'b0;
  logic [3:0]   previous_primary_flow = '0;

  longint unsigned reads [12] = '{default: 0};
  longint unsigned writes [12] = '{default: 0};
  longint unsigned window_reads [12] = '{default: 0};
  longint unsigned window_cycles = 0;

  always @(posedge core_clk) begin
    log_outputs();
    if (log_file != 0) begin
      if (cls_ready !== previous_cls_ready) $fwrite(log_file, "O %0d k %h\n", cycle, cls_ready);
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
    previous_cls_ready <= cls_ready;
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

  final begin
    if (log_file != 0) begin
      for (int m = 0; m < 12; m++) begin
        $fwrite(log_file, "M %0d %0d %0d %0d %0d\n", m / 4, m % 4, reads[m], writes[m], window_reads[m]);
      end
      $fwrite(log_file, "W %0d %0d %0d\n", count_from_ps, count_to_ps, window_cycles);
      $fwrite(log_file, "END %0d %0d %0d\n", cycle, ctl_edge, $time);
      $fclose(log_file);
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
