// Pass control: gathers match keys and runs the rule passes and the rule command slots.
// Keys fill the next set while the held set is compared against all 64 rows. A pass starts
// when keys wait and a result record is free, and the next set becomes the held set as
// row 0 reaches the comparators. A waiting rule command takes a slot between two passes,
// and results leave in arrival order with the handle and length kept in the side FIFO.
module cqm_pass_ctrl #(
  parameter int D = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bank_rst_n,
  input  logic                      test_en,

  // descriptors from the parser
  input  logic                      desc_valid,
  output logic                      desc_ready,
  input  cqm_pkg::cqm_key_t         desc_key,
  input  logic [31:0]               desc_handle,
  input  logic [10:0]               desc_length,

  // rule commands from the registers
  input  logic                      rule_cmd_valid,
  input  logic [1:0]                rule_cmd_op,
  input  logic [7:0]                rule_cmd_index,
  input  logic [255:0]              rule_cmd_word,
  output logic                      rule_cmd_done,
  output logic [255:0]              rule_read_word,
  output logic [191:0]              rule_valid,

  // rule banks
  output logic                      bank_rd_en,
  output logic [5:0]                bank_row,
  output logic [2:0]                bank_wr_en,
  output logic [1:0]                bank_wr_macro,
  output logic [63:0]               bank_wr_data,
  input  logic [2:0][255:0]         bank_word,

  // match array and merge
  output logic [2:0]                row_valid,
  output cqm_pkg::cqm_key_t [D-1:0] held_key,
  output logic                      cmp_first,
  output logic                      cmp_last,
  input  logic                      result_valid,
  input  logic [D-1:0][3:0]         result_flow,

  // classified frames to the policer
  output logic                      cls_valid,
  input  logic                      cls_ready,
  output logic [3:0]                cls_flow,
  output logic [31:0]               cls_handle,
  output logic [10:0]               cls_length
);

  import cqm_pkg::*;

  localparam int COUNT_BITS = $clog2(D + 1);
  localparam int SLOT_BITS = $clog2(D);
  localparam int FIFO_DEPTH = 3 * D;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);

  // rule index to bank and row, kept in bank_row and slot_bank during the slot
  logic [5:0] cmd_row;
  logic [1:0] cmd_bank;
  logic [1:0] slot_bank;

  assign cmd_row = 6'(rule_cmd_index / 8'd3);
  assign cmd_bank = 2'(rule_cmd_index % 8'd3);

  // sequencing
  logic                  pass_active;
  logic                  slot_active;
  logic [1:0]            slot_step;
  logic                  cmd_taken;
  logic                  read_pending;
  logic [COUNT_BITS-1:0] next_count;
  logic [1:0]            records_used;
  logic                  record_done;
  logic                  cmd_waiting;
  logic                  pass_last;
  logic                  slot_last;
  logic                  sequencer_free;
  logic                  start_slot;
  logic                  start_pass;

  assign cmd_waiting = rule_cmd_valid & ~cmd_taken;
  assign pass_last = pass_active & (bank_row == 6'd63);
  assign slot_last = slot_active & ((rule_cmd_op != RULE_OP_COMMIT) | (slot_step == 2'd3));
  assign sequencer_free = (~pass_active & ~slot_active) | pass_last | slot_last;
  assign start_slot = sequencer_free & cmd_waiting;
  assign start_pass = sequencer_free & ~cmd_waiting & (next_count != '0) & (records_used != 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      slot_active <= 1'b0;
      slot_bank <= 2'd0;
      cmd_taken <= 1'b0;
      read_pending <= 1'b0;
      rule_cmd_done <= 1'b0;
    end else begin
      pass_active <= start_pass | (pass_active & ~pass_last);
      slot_active <= start_slot | (slot_active & ~slot_last);
      if (start_slot) begin
        slot_bank <= cmd_bank;
      end
      if (start_slot) begin
        cmd_taken <= 1'b1;
      end else if (rule_cmd_done) begin
        cmd_taken <= 1'b0;
      end
      read_pending <= slot_last & (rule_cmd_op == RULE_OP_READ);
      rule_cmd_done <= (slot_last & (rule_cmd_op != RULE_OP_READ)) | read_pending;
    end
  end

  // Bank address, enables and write bus. These flops drive the rule macros'
  // pins, so they are cleared by the core reset copy that asserts on a clock
  // edge: the macros keep their rows across a core reset.
  always_ff @(posedge clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      bank_rd_en <= 1'b0;
      bank_row <= 6'd0;
      bank_wr_en <= 3'd0;
      slot_step <= 2'd0;
    end else begin
      if (start_slot) begin
        slot_step <= 2'd0;
      end else if (slot_active) begin
        slot_step <= slot_step + 2'd1;
      end
      bank_rd_en <= start_pass | (pass_active & ~pass_last) | (start_slot & (rule_cmd_op == RULE_OP_READ));
      if (start_slot) begin
        bank_row <= cmd_row;
      end else if (start_pass) begin
        bank_row <= 6'd0;
      end else if (pass_active) begin
        bank_row <= bank_row + 6'd1;
      end
      for (int bank = 0; bank < 3; bank++) begin
        if (start_slot) begin
          bank_wr_en[bank] <= (rule_cmd_op == RULE_OP_COMMIT) & (cmd_bank == 2'(bank));
        end else if (slot_last) begin
          bank_wr_en[bank] <= 1'b0;
        end
      end
    end
  end

  // the staging buffer holds the word until done, so the write bus needs no register of its own
  assign bank_wr_macro = slot_step;
  assign bank_wr_data = rule_cmd_word[64 * slot_step +: 64];

  // valid bits, rule 3 x row + bank
  logic [63:0][2:0] valid_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_bits <= '0;
    end else if (slot_last) begin
      case (rule_cmd_op)
        RULE_OP_COMMIT: valid_bits[bank_row][slot_bank] <= 1'b1;
        RULE_OP_INVALIDATE: valid_bits[bank_row][slot_bank] <= 1'b0;
        default: ;
      endcase
    end
  end

  assign rule_valid = valid_bits;

  // read-back word, held in the capture flops in the done cycle
  always_comb begin
    case (slot_bank)
      2'd0: rule_read_word = bank_word[0];
      2'd1: rule_read_word = bank_word[1];
      default: rule_read_word = bank_word[2];
    endcase
  end

  // row valid bits, sampled on the edge that reads the row and carried beside the word
  logic [2:0] row_valid_read;

  always_ff @(posedge clk) begin
    row_valid_read <= valid_bits[bank_row];
    row_valid <= row_valid_read;
  end

  // first and last row flags, aligned with the comparator results
  logic first_read;
  logic last_read;
  logic first_capture;
  logic last_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_read <= 1'b0;
      last_read <= 1'b0;
      first_capture <= 1'b0;
      last_capture <= 1'b0;
      cmp_first <= 1'b0;
      cmp_last <= 1'b0;
    end else begin
      first_read <= pass_active & (bank_row == 6'd0);
      last_read <= pass_last;
      first_capture <= first_read;
      last_capture <= last_read;
      cmp_first <= first_capture;
      cmp_last <= last_capture;
    end
  end

  // next set; row 0 of a pass reaches the comparators one cycle after its read, which moves the set
  logic                  transfer;
  logic                  accept;
  logic [COUNT_BITS-1:0] write_slot;
  logic [COUNT_BITS-1:0] next_count_new;

  assign transfer = first_read;
  assign accept = desc_valid & desc_ready;
  assign write_slot = transfer ? '0 : next_count;
  assign next_count_new = transfer ? COUNT_BITS'(accept) : next_count + COUNT_BITS'(accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_count <= '0;
      desc_ready <= 1'b0;
    end else begin
      next_count <= next_count_new;
      desc_ready <= next_count_new != COUNT_BITS'(D);
    end
  end

  cqm_key_t [D-1:0] next_key;

  for (genvar slot = 0; slot < D; slot++) begin : g_next
    logic     next_clk;
    cqm_key_t key;

    cqm_clock_gate u_gate (
      .clk(clk),
      .enable(accept & (write_slot == COUNT_BITS'(slot))),
      .test_en(test_en),
      .gclk(next_clk)
    );

    always_ff @(posedge next_clk) begin
      key <= desc_key;
    end

    assign next_key[slot] = key;
  end

  // held set
  logic held_clk;

  cqm_clock_gate u_held_gate (
    .clk(clk),
    .enable(transfer),
    .test_en(test_en),
    .gclk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_key <= next_key;
  end

  // side FIFO for handle and length, deep enough for the next set and two result records
  logic [FIFO_DEPTH-1:0][42:0] side_entry;
  logic [POINTER_BITS-1:0]     side_write;
  logic [POINTER_BITS-1:0]     side_read;
  logic [42:0]                 side_head;
  logic                        output_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_write <= '0;
      side_read <= '0;
    end else begin
      if (accept) begin
        side_write <= (side_write == POINTER_BITS'(FIFO_DEPTH - 1)) ? '0 : side_write + 1'b1;
      end
      if (output_load) begin
        side_read <= (side_read == POINTER_BITS'(FIFO_DEPTH - 1)) ? '0 : side_read + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_side
    logic        side_clk;
    logic [42:0] side_data;

    cqm_clock_gate u_gate (
      .clk(clk),
      .enable(accept & (side_write == POINTER_BITS'(entry))),
      .test_en(test_en),
      .gclk(side_clk)
    );

    always_ff @(posedge side_clk) begin
      side_data <= {desc_length, desc_handle};
    end

    assign side_entry[entry] = side_data;
  end

  // the depth is no power of two, so the read is an explicit select
  always_comb begin
    side_head = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      side_head = side_head | ({43{side_read == POINTER_BITS'(entry)}} & side_entry[entry]);
    end
  end

  // result records, one per pass in flight, reserved when the pass starts
  logic [1:0][COUNT_BITS-1:0] record_count;
  logic [1:0][D-1:0][3:0]     record_flow;
  logic [1:0]                 record_full;
  logic                       transfer_pointer;
  logic                       result_pointer;
  logic                       output_pointer;
  logic [SLOT_BITS-1:0]       output_slot;
  logic [D-1:0][3:0]          output_record;
  logic [3:0]                 output_flow;

  always_ff @(posedge clk) begin
    if (transfer) begin
      record_count[transfer_pointer] <= next_count;
    end
    if (result_valid) begin
      record_flow[result_pointer] <= result_flow;
    end
  end

  assign output_record = record_flow[output_pointer];

  always_comb begin
    output_flow = '0;
    for (int slot = 0; slot < D; slot++) begin
      output_flow = output_flow | ({4{output_slot == SLOT_BITS'(slot)}} & output_record[slot]);
    end
  end

  assign output_load = (~cls_valid | cls_ready) & record_full[output_pointer];
  assign record_done = output_load & (COUNT_BITS'(output_slot) + 1'b1 == record_count[output_pointer]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_full <= 2'b00;
      transfer_pointer <= 1'b0;
      result_pointer <= 1'b0;
      output_pointer <= 1'b0;
      output_slot <= '0;
      records_used <= 2'd0;
    end else begin
      if (transfer) begin
        transfer_pointer <= ~transfer_pointer;
      end
      if (result_valid) begin
        record_full[result_pointer] <= 1'b1;
        result_pointer <= ~result_pointer;
      end
      if (record_done) begin
        record_full[output_pointer] <= 1'b0;
        output_pointer <= ~output_pointer;
        output_slot <= '0;
      end else if (output_load) begin
        output_slot <= output_slot + 1'b1;
      end
      case ({start_pass, record_done})
        2'b10: records_used <= records_used + 2'd1;
        2'b01: records_used <= records_used - 2'd1;
        default: ;
      endcase
    end
  end

  // classified frame register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cls_valid <= 1'b0;
    end else begin
      cls_valid <= output_load | (cls_valid & ~cls_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      cls_flow <= output_flow;
      {cls_length, cls_handle} <= side_head;
    end
  end

  // the registers drop the command in the cycle after done, or it would be taken twice
  assert property (@(posedge clk) rule_cmd_done |=> !rule_cmd_valid);

endmodule
