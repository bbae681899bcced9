// Trace replay and random traffic for the comparison of two revisions of cqm
module lp_compare_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SIDES = 1;
  localparam string TAG = "LP COMPARE";

  // one noise generator for every input
  localparam int HOST_NOISE = 0;
  logic [63:0] noise_state [1] = '{64'h2545_F491_4F6C_DD1D};

  `include "compare_stimulus.svh"

  cqm dut (`COMPARE_DESIGN_PORTS(0));

  always @(posedge core_clk) begin
    note_transfers();
  end

  // Quiet phases read counters that cqm_lp updates later, so the frames before them must be done.
  task automatic idle_checks();
    for (int n = 0; n < idle_count; n++) begin
      while (longint'(cycle) < idle_cycle[n]) begin
        @(posedge core_clk);
      end
      if (header[0].frame < idle_frames[n]) begin
        $display("LP COMPARE: %0d of %0d frames sent by cycle %0d, where the schedule expects quiet", header[0].frame,
                 idle_frames[n], cycle);
      end
    end
  endtask

  task automatic drive(input string path);
    load_schedule(path);
    $display("schedule: %0d frames, %0d pops, %0d register accesses, %0d core and %0d control resets, %0d cycles",
             frame_count, pop_count, access_count, core_reset_count, ctl_reset_count, end_cycle);
    fork
      idle_checks();
    join_none
    run_schedule();
    if (header[0].frame < frame_count) begin
      $display("LP COMPARE: %0d of %0d frames sent by the end of the schedule", header[0].frame, frame_count);
    end
    if (pop[0].done < pop_count) begin
      $display("LP COMPARE: %0d of %0d pops taken by the end of the schedule", pop[0].done, pop_count);
    end
    $display("drive: %0d frames and %0d pops taken in %0d cycles", header[0].frame, pop[0].done, cycle);
    $finish;
  endtask

  // A replay may delay the pop port and the release ready, from a set time by more, and then
  // runs on as much longer.
  initial begin
    string path;
    string base;
    longint delay = 0;
    longint extra = 0;
    longint extra_from = -1;
    void'($value$plusargs("delay_ps=%d", delay));
    void'($value$plusargs("extra_ps=%d", extra));
    void'($value$plusargs("extra_from_ps=%d", extra_from));
    if ($value$plusargs("schedule=%s", path)) begin
      drive(path);
    end else if ($value$plusargs("replay=%s", base)) begin
      fork
        replay({base, ".up"}, 1, 2, -1, 0, 1'b1, delay + extra);
        replay({base, ".up"}, 0, 0, 5, 0, 1'b0, 0);
        replay({base, ".down"}, 3, 3, 6, delay, 1'b0, 0, extra, extra_from);
        replay({base, ".down"}, 4, 4, -1, delay, 1'b0, 0, extra, extra_from);
      join_none
    end else begin
      $display("LP COMPARE: give +schedule=FILE or +replay=BASE");
      $finish;
    end
  end

endmodule
