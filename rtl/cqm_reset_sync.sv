// Reset synchronizer: asynchronous assertion, release after two clock edges;
// the edge copy follows two edges later in both directions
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

  // Copy for the flops that drive SRAM pins. It asserts and releases only
  // just after a clock edge, so those pins never move inside the macro's
  // setup and hold window. Two flops follow stage2: the first may catch its
  // asynchronous fall, the second settles it. A reset that sees no edge while
  // low still holds stage2 low for two edges, so the copy asserts for it too.
  logic edge_stage1;
  logic edge_stage2;

  always_ff @(posedge clk) begin
    edge_stage1 <= stage2;
    edge_stage2 <= edge_stage1;
  end

  // scan drives the reset straight from the pin so that the tester controls it
  assign rst_n_out = test_mode ? rst_n_in : stage2;
  assign rst_n_edge_out = test_mode ? rst_n_in : edge_stage2;

endmodule
