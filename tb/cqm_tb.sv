// Self-checking top-level testbench of CQM
module cqm_tb;

  import cqm_pkg::*;

  `include "cqm_tb_defs.svh"

  // clocks and resets
  real core_period = 8.70;
  real ctl_period = 20.0;

  // Cycles from a lone frame's last beat to its classification result, which the level's design
  // file gives as it gives the clock periods. Timed pops and waits of the cases are moved by the
  // difference to the latency they were written for.
  localparam int CLASSIFY_CYCLES = `CQM_CLASSIFY_CYCLES;

  // Descriptors of the level's queue manager, also from its design file. The released levels'
  // files give none, and hold 1,024. The queue page's fields and reset values follow from it.
`ifndef CQM_DESCRIPTORS
`define CQM_DESCRIPTORS 1024
`endif
  localparam int DESCRIPTORS = `CQM_DESCRIPTORS;
  string test_name = "workload";

  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  // header stream
  logic hdr_tvalid = 1'b0;
  logic hdr_tready;
  logic [63:0] hdr_tdata = 64'd0;
  logic [7:0] hdr_tkeep = 8'd0;
  logic hdr_tlast = 1'b0;
  logic [42:0] hdr_tuser = 43'd0;

  // pop port
  logic pop_req_valid = 1'b0;
  logic pop_req_ready;
  logic [3:0] pop_req_flow = 4'd0;
  logic pop_rsp_valid;
  logic pop_rsp_empty;
  logic [3:0] pop_rsp_flow;
  logic [31:0] pop_rsp_handle;
  logic [10:0] pop_rsp_length;
  logic pop_rel_valid;
  logic pop_rel_ready = 1'b0;
  logic [31:0] pop_rel_handle;
  logic [1:0] pop_rel_cause;

  // backlog bus
  logic [319:0] bklg_bytes;

  // register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  cqm dut (.*);

  // bench state shared by the parts below
  longint unsigned cycle = 0;
  bit bench_started = 1'b0;
  int error_count = 0;
  int error_limit = 8;
  bit finished = 1'b0;
  logic [63:0] noise_state = 64'h9E37_79B9_7F4A_7C15;

  // script state that the included parts use
  int pc = 0;
  longint unsigned watchdog_cycles = 200000;
  int choice = -1;
  int stall_cycles = 0;

  `include "cqm_tb_board.svh"
  `include "cqm_tb_source.svh"
  `include "cqm_tb_host.svh"

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("error_limit=%d", error_limit));
    $display("%s: classification latency %0d cycles, %0d descriptors", test_name, CLASSIFY_CYCLES, DESCRIPTORS);
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        // the control clock starts out of phase with the core clock
        #3.1;
        forever begin
          #(ctl_period / 2.0);
          ctl_clk = ~ctl_clk;
        end
      end
    join_none
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // rule macro pin watch: edge times and faults, in the builds of tb/bench.mk only
`ifdef CQM_PIN_WATCH
  always @(posedge core_clk) begin
    cqm_tb_pins::edge_time = $realtime;
    if (core_rst_n !== 1'b1) begin
      cqm_tb_pins::armed = 1'b1;
    end
    while (cqm_tb_pins::faults.size() != 0) begin
      fail(cqm_tb_pins::faults.pop_front());
    end
  end

  always @(test_mode) begin
    cqm_tb_pins::test_mode_time = $realtime;
  end
`endif

  function automatic logic [63:0] noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state;
  endfunction

  // a delay written for a classification latency of written_for cycles, 0 for an untimed one
  function automatic int timed(input logic [31:0] delay, input logic [7:0] written_for);
    if (written_for == 8'd0) begin
      return int'(delay);
    end
    return int'(delay) + CLASSIFY_CYCLES - int'(written_for);
  endfunction

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    error_count++;
    $display("ERROR cycle %0d (%0.1f ns) %s: %s", cycle, $realtime, test_name, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      finished = 1'b1;
      $finish;
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
`ifdef CQM_PIN_WATCH
    $display("%s: %0d changes at the rule macros' pins, each checked against the core_clk edges", test_name, cqm_tb_pins::changes);
`endif
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    end else begin
      $display("%s: %0d core cycles, %0d frames, %0d pops, %0d releases", test_name, cycle, frames_seen, pops_answered, releases_seen);
      $display("%s: %0d queue page reads judged against the frames held, %0d release causes against the queues", test_name,
               queue_reads_judged, causes_judged);
      $display("BENCH PASS");
    end
    $finish;
    forever begin
      @(posedge core_clk);
    end
  endtask

  // script interpreter

  initial begin : main
    logic [95:0] word;
    logic [7:0] op;
    logic [23:0] p1;
    logic [31:0] p2;
    logic [31:0] p3;
    logic [31:0] data;
    string file_base;
    string cases_folder;

    #0.1;
    if (!$value$plusargs("cases=%s", cases_folder)) begin
      cases_folder = "tests/cases";
    end
    file_base = {cases_folder, "/", test_name};
    load_cases(file_base);
    if (finished) begin
      forever begin
        @(posedge core_clk);
      end
    end

    // Both resets go low after a few cycles, not at time zero, so that every flop with an
    // asynchronous reset, gated clocks included, sees a falling reset edge in the simulator.
    repeat (12) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    bench_started = 1'b1;
    repeat (8) @(posedge core_clk);
    #(core_period * 0.3);
    ctl_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    show_ack_window();
    repeat (8) @(posedge core_clk);

    forever begin
      word = script_mem[pc];
      pc++;
      op = word[95:88];
      p1 = word[87:64];
      p2 = word[63:32];
      p3 = word[31:0];
      case (op)
        OP_END: begin
          finish_run();
        end
        OP_WATCHDOG: begin
          watchdog_cycles = p2;
        end
        OP_WRITE: begin
          reg_access(1'b1, p1[11:0], p2, data);
          note_commit(p1[11:0], p2);
        end
        OP_READ: begin
          reg_access(1'b0, p1[11:0], 32'd0, data);
          if ((data & p3) !== (p2 & p3)) begin
            fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", p1[11:0], data, p2, p3));
          end
        end
        OP_READ_REFILL: begin
          read_refill(p1[11:0], p2, p3);
        end
        OP_READ_CHOOSE, OP_READ_SAME, OP_READ_EITHER: begin
          reg_access(1'b0, p1[11:0], 32'd0, data);
          read_choice(op, p1[11:0], data, p2, p3);
        end
        OP_REQ_START: begin
          reg_start(p1[12], p1[11:0], p2);
        end
        OP_CHECK_ACK: begin
          if (ack_edges < int'(p2) || ack_edges > int'(p3)) begin
            fail($sformatf("access to 0x%03h acknowledged %0d control edges after the request, expected %0d to %0d", host_addr, ack_edges, p2, p3));
          end
        end
        OP_REQ_FINISH: begin
          reg_finish(data);
          if ((data & p3) !== (p2 & p3)) begin
            fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", host_addr, data, p2, p3));
          end
        end
        OP_SEND: begin
          send_limit = p2;
        end
        OP_WAIT_SENT: begin
          while (frames_done < p2) begin
            @(posedge core_clk);
          end
        end
        OP_WAIT_BEAT: begin
          while (!(last_beat_frame > int'(p2) || (last_beat_frame == int'(p2) && last_beat_index >= int'(p3)))) begin
            @(posedge core_clk);
          end
        end
        OP_SETTLE: begin
          settle(p2);
        end
        OP_WAIT: begin
          repeat (timed(p2, p1[23:16])) begin
            @(posedge core_clk);
          end
        end
        OP_WAIT_CTL: begin
          repeat (p2) begin
            @(posedge ctl_clk);
          end
        end
        OP_WAIT_STALL: begin
          stall_cycles = 0;
          while (stall_cycles < int'(p2)) begin
            @(posedge core_clk);
            stall_cycles = (hdr_tready === 1'b0) ? stall_cycles + 1 : 0;
          end
        end
        OP_POPS: begin
          pops_limit = p2;
          accepted_pops = 0;
        end
        OP_POP_RATE: begin
          pop_rate(p2, p3);
        end
        OP_TIMED_POPS: begin
          timed_pops(p1[3:0], p1[8], p2, timed(p3, p1[23:16]));
        end
        OP_WAIT_POPS: begin
          wait_pops();
        end
        OP_POP: begin
          single_pop(p1[3:0], p1[23:16], p1[15:8], p2, p3);
        end
        OP_DRAIN: begin
          drain();
        end
        OP_REL_READY: begin
          release_mode = p2;
          stall_limit = p3;
          stall_run = 0;
        end
        OP_REL_BURST: begin
          release_burst(int'(p2));
        end
        OP_CORE_RESET: begin
          core_reset_assert(p2);
        end
        OP_CORE_RELEASE: begin
          core_reset_release(p2, p3);
        end
        OP_CORE_PULSE: begin
          core_reset_pulse(p2, p3, p1[7:0], p1[15:8]);
        end
        OP_CTL_RESET: begin
          ctl_reset_assert();
        end
        OP_CTL_RELEASE: begin
          ctl_reset_release();
        end
        OP_TEST_MODE: begin
          test_mode_set(p2[0]);
        end
        OP_EPOCH: begin
          epoch++;
        end
        OP_RESULTS_MARK: begin
          results_count = 0;
          accepts_count = 0;
          commits_in_log = 0;
        end
        OP_FIGURE: begin
          figure(p1, p2, p3);
        end
        OP_CHECK_BKLG: begin
          check_bklg(p1[3:0], p2);
        end
        OP_CHECK_GAP: begin
          check_gap(int'(p1), int'(p2), p3);
        end
        OP_CHECK_STRETCHED: begin
          check_stretched(int'(p2));
        end
        OP_SAME_FATE: begin
          check_same_fate(int'(p2), int'(p3));
        end
        OP_CHECK_COUNTED: begin
          check_counted(int'(p2));
        end
        OP_CHECK_RESETS: begin
          check_resets(int'(p2), int'(p3));
        end
        OP_POP_FIGURES: begin
          pop_figures();
        end
        OP_ALIGN: begin
          while (cycle % p2 != p3) begin
            @(posedge core_clk);
          end
        end
        OP_NOTE: begin
          $display("%s: step %0d at cycle %0d", test_name, p2, cycle);
        end
        default: begin
          fail($sformatf("unknown script op 0x%02h at word %0d", op, pc - 1));
          finish_run();
        end
      endcase
    end
  end

  // watchdog
  always @(posedge core_clk) begin
    if (bench_started && !finished && cycle > watchdog_cycles) begin
      finished = 1'b1;
      $display("ERROR cycle %0d %s: watchdog, script word %0d not finished", cycle, test_name, pc - 1);
      $display("BENCH FAIL: watchdog in %s", test_name);
      $finish;
    end
  end

endmodule
