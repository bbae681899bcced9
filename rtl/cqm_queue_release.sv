// Release channel: released handles in decision order, under valid/ready
//
// While pop_rel_valid is high the offer is the FIFO's head, held with its
// handle and cause until an edge at which pop_rel_ready is high. The head
// leaves at that edge and the next entry is offered in the next cycle, so
// the channel moves one release a cycle. The offer is cleared only when the
// FIFO is left empty. pop_rel_ready feeds the transfer logic of this cycle
// and reaches no output before the next edge.
module cqm_queue_release #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [31:0] push_handle,
  input  logic [1:0]  push_cause,
  output logic        room,
  output logic        pop_rel_valid,
  input  logic        pop_rel_ready,
  output logic [31:0] pop_rel_handle,
  output logic [1:0]  pop_rel_cause
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][31:0] entry_handle;
  logic [DEPTH-1:0][1:0]  entry_cause;
  logic [COUNT_BITS-1:0]  count;
  logic [COUNT_BITS-1:0]  left;
  logic                   taken;

  assign room = count < COUNT_BITS'(DEPTH);
  assign taken = pop_rel_valid & pop_rel_ready;
  assign left = count - COUNT_BITS'(taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      pop_rel_valid <= 1'b0;
      pop_rel_handle <= '0;
      pop_rel_cause <= '0;
    end else begin
      count <= left + COUNT_BITS'(push);
      if (left == '0) begin
        pop_rel_valid <= 1'b0;
        pop_rel_handle <= '0;
        pop_rel_cause <= '0;
      end else if (taken) begin
        pop_rel_valid <= 1'b1;
        pop_rel_handle <= entry_handle[1];
        pop_rel_cause <= entry_cause[1];
      end else begin
        pop_rel_valid <= 1'b1;
        pop_rel_handle <= entry_handle[0];
        pop_rel_cause <= entry_cause[0];
      end
    end
  end

  // entries shift towards the head when the head has been taken
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && COUNT_BITS'(i) == left) begin
        entry_handle[i] <= push_handle;
        entry_cause[i] <= push_cause;
      end else if (taken && i < DEPTH - 1) begin
        entry_handle[i] <= entry_handle[i+1];
        entry_cause[i] <= entry_cause[i+1];
      end
    end
  end

endmodule
