// The register hub registers each access from the bridge onto the internal
// register bus, where the policer and queue pages answer. It serves its own page
// (identity, configuration, rule staging and commands, valid bits and per-flow
// counters) and answers every other address with zero. An access finishes with
// bus_done two cycles after bus_req, except a rule command, which waits for the
// pass control.
module cqm_regs
  import cqm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stage_rst_n,
  input  logic         test_en,

  input  logic         bus_req,
  input  logic         bus_we,
  input  logic [11:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_done,
  output logic [31:0]  bus_rdata,

  output logic         rb_req,
  output logic         rb_we,
  output logic [11:0]  rb_addr,
  output logic [31:0]  rb_wdata,
  input  logic [31:0]  policer_rb_rdata,
  input  logic [31:0]  queue_rb_rdata,

  output logic         rule_cmd_valid,
  output logic [1:0]   rule_cmd_op,
  output logic [7:0]   rule_cmd_index,
  output logic [255:0] rule_cmd_word,
  input  logic         rule_cmd_done,
  input  logic [255:0] rule_read_word,
  input  logic [191:0] rule_valid,

  output logic [3:0]   primary_flow,

  input  logic         stat_valid,
  input  logic         stat_accepted,
  input  logic [3:0]   stat_flow
);

  // request stage
  logic [3:0] bus_page;
  logic       own_req;
  logic       void_req;

  assign bus_page = bus_addr[11:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_req <= 1'b0;
      own_req <= 1'b0;
      void_req <= 1'b0;
      rb_we <= 1'b0;
      rb_addr <= 12'd0;
      rb_wdata <= 32'd0;
    end else begin
      rb_req <= bus_req & ((bus_page == PAGE_POLICER) | (bus_page == PAGE_QUEUE));
      own_req <= bus_req & (bus_page == PAGE_GENERAL);
      void_req <= bus_req & (bus_page != PAGE_POLICER) & (bus_page != PAGE_QUEUE) & (bus_page != PAGE_GENERAL);
      if (bus_req) begin
        rb_we <= bus_we;
        rb_addr <= bus_addr;
        rb_wdata <= bus_wdata;
      end
    end
  end

  // own page decode
  logic       own_write;
  logic       own_read;
  logic       config_write;
  logic       command_write;
  logic       stage_select;
  logic [2:0] stage_word;

  assign own_write = own_req & rb_we;
  assign own_read = own_req & ~rb_we;
  assign config_write = own_write & (rb_addr == REG_CONFIG);
  assign command_write = own_write & (rb_addr == REG_RULE_CMD);
  assign stage_select = rb_addr[11:3] == REG_STAGE[11:3];
  assign stage_word = rb_addr[2:0];

  // configuration
  logic config_clk;

  cqm_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_write),
    .test_en(test_en),
    .gclk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      primary_flow <= 4'd0;
    end else begin
      primary_flow <= rb_wdata[3:0];
    end
  end

  // rule command
  logic [1:0] command_op;
  logic [7:0] command_index;
  logic       command_error;
  logic [1:0] new_op;
  logic [7:0] new_index;
  logic [7:0] stage_loaded;
  logic       new_error;
  logic       command_start;
  logic       read_back;

  assign new_op = rb_wdata[9:8];
  assign new_index = rb_wdata[7:0];
  assign new_error = (new_op != RULE_OP_NONE) & ((new_index >= 8'(RULES)) | ((new_op == RULE_OP_COMMIT) & ~(&stage_loaded)));
  assign command_start = command_write & (new_op != RULE_OP_NONE) & ~new_error;
  assign read_back = rule_cmd_done & (command_op == RULE_OP_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_op <= RULE_OP_NONE;
      command_index <= 8'd0;
      command_error <= 1'b0;
      rule_cmd_valid <= 1'b0;
    end else begin
      if (command_write) begin
        command_op <= new_op;
        command_index <= new_index;
        command_error <= new_error;
      end
      if (command_start) begin
        rule_cmd_valid <= 1'b1;
      end else if (rule_cmd_done) begin
        rule_cmd_valid <= 1'b0;
      end
    end
  end

  assign rule_cmd_op = command_op;
  assign rule_cmd_index = command_index;

  // rule staging
  logic [7:0][31:0] stage;

  for (genvar w = 0; w < 8; w++) begin : g_stage
    logic        word_write;
    logic        word_clk;
    logic [31:0] word;

    assign word_write = own_write & stage_select & (stage_word == 3'(w));

    cqm_clock_gate u_gate (
      .clk(clk),
      .enable(word_write | read_back),
      .test_en(test_en),
      .gclk(word_clk)
    );

    // the staging words drive the rule macros' write data
    always_ff @(posedge word_clk or negedge stage_rst_n) begin
      if (!stage_rst_n) begin
        word <= 32'd0;
      end else begin
        word <= read_back ? rule_read_word[32 * w +: 32] : rb_wdata;
      end
    end

    assign stage[w] = word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_loaded[w] <= 1'b0;
      end else if (word_write || read_back) begin
        stage_loaded[w] <= 1'b1;
      end
    end
  end

  assign rule_cmd_word = stage;

  // frame counters
  logic       event_valid;
  logic       event_accepted;
  logic [3:0] event_flow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_accepted <= 1'b0;
      event_flow <= 4'd0;
    end else begin
      event_valid <= stat_valid;
      event_accepted <= stat_accepted;
      event_flow <= stat_flow;
    end
  end

  // One incrementer serves all 32 counters, since at most one frame is
  // counted per cycle. Counter c is accepted[c] for c < 16, discarded[c - 16] above.
  logic [31:0][31:0] counter;
  logic [4:0]        event_counter;
  logic [31:0]       counter_next;

  assign event_counter = {~event_accepted, event_flow};
  assign counter_next = counter[event_counter] + 32'd1;

  for (genvar c = 0; c < 32; c++) begin : g_counter
    logic        count_clk;
    logic [31:0] count;

    cqm_clock_gate u_gate (
      .clk(clk),
      .enable(event_valid & (event_counter == 5'(c))),
      .test_en(test_en),
      .gclk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 32'd0;
      end else begin
        count <= counter_next;
      end
    end

    assign counter[c] = count;
  end

  // own page read
  logic [7:0][31:0] valid_word;
  logic [31:0]      own_value;
  logic [31:0]      own_rdata;

  assign valid_word = {64'd0, rule_valid};

  always_comb begin
    own_value = 32'd0;
    if (rb_addr == REG_ID) begin
      own_value = CQM_ID;
    end
    if (rb_addr == REG_CONFIG) begin
      own_value = {28'd0, primary_flow};
    end
    if (rb_addr == REG_RULE_CMD) begin
      own_value = {15'd0, command_error, 6'd0, command_op, command_index};
    end
    if (stage_select) begin
      own_value = stage[stage_word];
    end
    if (rb_addr[11:3] == REG_RULE_VALID[11:3]) begin
      own_value = valid_word[rb_addr[2:0]];
    end
    if (rb_addr[11:5] == REG_ACCEPTED[11:5]) begin
      own_value = counter[rb_addr[4:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_rdata <= 32'd0;
    end else begin
      own_rdata <= own_read ? own_value : 32'd0;
    end
  end

  // acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_done <= 1'b0;
    end else begin
      bus_done <= rb_req | void_req | (own_req & ~command_start) | rule_cmd_done;
    end
  end

  always_comb begin
    case (rb_addr[11:8])
      PAGE_POLICER: bus_rdata = policer_rb_rdata;
      PAGE_QUEUE:   bus_rdata = queue_rb_rdata;
      default:      bus_rdata = own_rdata;
    endcase
  end

endmodule
