// Reset synchronizer: asynchronous assertion, release after two clock edges
module cqm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_edge_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Copy whose assertion also waits for a clock edge, for flops that drive
  // SRAM pins: an asynchronous clear would move those pins inside the
  // macro's setup and hold window. The second stage holds the copy high
  // while the first settles, and the release follows stage2 on its edge.
  logic edge_stage1;
  logic edge_stage2;

  always_ff @(posedge clk) begin
    edge_stage1 <= stage2;
    edge_stage2 <= edge_stage1;
  end

  // scan drives the reset straight from the pin so that the tester controls it
  assign rst_n_out = test_mode ? rst_n_in : stage2;
  assign rst_n_edge_out = test_mode ? rst_n_in : (stage2 | edge_stage2);

endmodule
