// Rule macro pins: enables, address and write data move only at a rising core_clk edge (bench builds only)

package cqm_tb_pins;

  // kept up to date by the testbench
  bit armed = 1'b0;
  realtime edge_time = -1.0;
  realtime test_mode_time = -1.0;

  // macros set to write or to read at the coming edge, changes seen, and faults for the testbench
  int writing = 0;
  int reading = 0;
  longint unsigned changes = 0;
  string faults [$];

endpackage

module cqm_tb_rule_pins (
  input logic        men,
  input logic        wen,
  input logic [5:0]  addr,
  input logic [63:0] din
);

  logic last_men;
  logic last_wen;
  logic [5:0] last_addr;
  logic [63:0] last_din;
  bit was_writing = 1'b0;
  bit was_reading = 1'b0;
  string moved;
  bit writes;
  bit reads;

  // The watch starts at the first core_clk edge of the first core reset. Until then the macros
  // hold nothing that must be kept, and the pins may leave unknown values at any time. A_MEN may
  // also follow test_mode, which the testbench moves between edges; nothing else may.
  always @(men or wen or addr or din) begin
    moved = "";
    if (men !== last_men) moved = {moved, " A_MEN"};
    if (wen !== last_wen) moved = {moved, " A_WEN"};
    if (addr !== last_addr) moved = {moved, " A_ADDR"};
    if (din !== last_din) moved = {moved, " A_DIN"};
    last_men = men;
    last_wen = wen;
    last_addr = addr;
    last_din = din;

    writes = (men === 1'b1 && wen === 1'b1);
    reads = (men === 1'b1 && wen === 1'b0);
    cqm_tb_pins::writing += int'(writes) - int'(was_writing);
    cqm_tb_pins::reading += int'(reads) - int'(was_reading);
    was_writing = writes;
    was_reading = reads;

    if (cqm_tb_pins::armed && moved != "") begin
      cqm_tb_pins::changes++;
      if ($realtime != cqm_tb_pins::edge_time && !(moved == " A_MEN" && $realtime == cqm_tb_pins::test_mode_time)) begin
        cqm_tb_pins::faults.push_back($sformatf("%m:%s changed at %0.3f ns, %0.3f ns after the last rising core_clk edge",
                                                moved, $realtime, $realtime - cqm_tb_pins::edge_time));
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist cqm_tb_rule_pins u_pin_watch (
  .men(A_MEN),
  .wen(A_WEN),
  .addr(A_ADDR),
  .din(A_DIN)
);
