Release 1.2.1: the acknowledge window from the clock periods
=============================================================

Release 1.2 left ``cqm_135`` SIGNOFF OPEN. Its layout met every layout check at 7.40 ns, but the testbench, locked for that release, expected every register acknowledge 8 to 10 control edges after the request. That window holds only for a 115 MHz core clock. At 7.40 ns some acknowledges came after 7 edges, so no bench run passed, and bench, coverage, mutants, gate simulation, power, drop and the bench goals of the grade stood in ``tb/pending`` (design review row 28). For this release the bench may change, the generated cases stay as they are, and so do the RTL, the three layouts and the scripts of ``cqm`` and ``cqm_peak``.

The rule
--------

We wrote the crossing's timing into the interface specification (Register port) as one rule, read from ``cqm_reg_bridge`` and ``cqm_regs``. The request passes two control flops (the port register and the request flop), then six core edges (two synchronizer stages, bus request, decode, done flag, acknowledge flop). The acknowledge passes two control synchronizer stages and the acknowledge flop, and the host samples ``reg_ack`` at the next edge. A synchronizer takes a level at the first receiving edge after it changes, or at the second when the first falls so close to the change that its first stage resolves to the old level. The host then first sees ``reg_ack`` at control edge 6 + floor(t / Tctl), or one later, where t, the time from the request flop's change to the core's acknowledge, lies between 5 and 6 core periods, or up to 7 with the later synchronizer edge.

.. list-table::
   :header-rows: 1

   * - Bound (control edges after the request)
     - Rule
     - 8.70 ns
     - 7.40 ns
   * - First edge at which ``reg_ack`` can be seen
     - 6 + floor(5 Tcore / Tctl)
     - 8
     - 7
   * - Last edge, interface window
     - 7 + floor(7 Tcore / Tctl)
     - 10
     - 9
   * - Last edge in simulation, where no synchronizer resolves late
     - 6 + floor(6 Tcore / Tctl)
     - 8
     - 8
   * - Rule command, interface (69 more core cycles)
     - 7 + floor(76 Tcore / Tctl)
     - 40
     - 35
   * - Rule command, in simulation
     - 6 + floor(75 Tcore / Tctl)
     - 38
     - 33

At 8.70 ns the rule gives exactly the 8 to 10 edges of the old bench. At 7.40 ns it gives 7 to 9, where the interface specification of release 1.2 had said 7 to 10: that sentence had moved the lower end by one edge and left the upper end as it was, and the rule does not reach 10 at 7.40 ns. The 69 cycles of a rule command are the worst wait of its done flag: a pass that started in the cycle before the command arrived (64 cycles), the four-cycle commit slot and the done flag. A probe of the bench that printed the time from ``bus_req`` to ``bus_done`` of every access (not committed) saw at most 71 cycles for a command, which is 2 plus those 69, and 2 for every other access.

The same probe printed every acknowledge count on the release-1.1 RTL. At 8.70 ns 8,156 accesses took 8 edges and 12 took 9. The twelve at 9 are the first access of each run, which starts 8 core cycles after the reset's release, while the core still ignores requests (15 cycles behind its two reset synchronizer stages). At 7.40 ns 3,745 took 7 edges and 4,423 took 8. So the bench holds every access to the interface window, and an access that starts 17 or more core cycles after a core reset also to the bound of a simulation. The accesses that start right after a reset in a script keep their own checks from the generated cases, as before.

The bench before and after
--------------------------

Each run prints its bounds, for example at 7.40 ns::

   workload: reg_ack first seen 7 to 9 control edges after the request, 7 to 8 in simulation, rule commands by 35 (33 in simulation)

Every other figure of the bench and the cases was looked at for the ratio of the two clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Where
     - Depends on the ratio
     - Now
   * - Acknowledge window, 8 to 10 edges
     - bench
     - yes
     - derived by the rule
   * - Rule command bound, 42 edges
     - bench
     - yes
     - derived by the rule (40 and 35 edges)
   * - An acknowledge after a core reset's assertion, no later than 3 control edges
     - bench
     - no: only an acknowledge raised before the reset can arrive, and its control stages alone decide when
     - unchanged
   * - Token refills between a rate write and its read
     - bench
     - no: taken from the two accesses' measured core cycles
     - unchanged
   * - First access after a control reset, 11 edges; after a core reset, 11 to 13
     - generated cases
     - yes
     - locked with the cases; exact at the bench's clock phase and met at 7.40 ns
   * - Watchdog of each run, about 1.5 times its length in core cycles
     - generated cases
     - yes, since register traffic takes up to 18% more core cycles at 7.40 ns
     - locked with the cases; no run comes near it at 7.40 ns

The diff of ``tb/`` against release 1.1 (commit ``0522fad``), from ``git diff 0522fad -- tb/``:

.. code-block:: diff

   diff --git a/tb/cqm_tb.sv b/tb/cqm_tb.sv
   index 520ef60..d4c2ec8 100644
   --- a/tb/cqm_tb.sv
   +++ b/tb/cqm_tb.sv
   @@ -172,6 +172,8 @@ module cqm_tb;
        repeat (3) @(posedge core_clk);
        #(core_period * 0.4);
        core_rst_n = 1'b1;
   +    core_release_cycle = cycle;
   +    show_ack_window();
        repeat (8) @(posedge core_clk);
    
        forever begin
   diff --git a/tb/cqm_tb_host.svh b/tb/cqm_tb_host.svh
   index 55680da..2f660e1 100644
   --- a/tb/cqm_tb_host.svh
   +++ b/tb/cqm_tb_host.svh
   @@ -1,7 +1,17 @@
    // Register host, resets and the script's longer steps
    
   -// 68 core cycles of a commit under traffic and the two crossings, in control edges
   -localparam int ACK_COMMAND_EDGES = 42;
   +// Register crossing stages. A request passes two control flops, then six core edges (two
   +// synchronizer stages, bus request, decode, done and acknowledge), and the acknowledge passes
   +// two synchronizer stages and the acknowledge flop before the host samples it at the next edge.
   +localparam int REQUEST_CTL_STAGES = 2;
   +localparam int CORE_STAGES = 6;
   +localparam int ACK_CTL_EDGES = 3;
   +
   +// a rule command's done waits for a pass that has just started, the commit slot and one more flop
   +localparam int COMMAND_WAIT_CYCLES = 69;
   +
   +// two reset synchronizer stages and the 15 cycles in which the core ignores requests
   +localparam int SETTLE_CYCLES = 17;
    
    logic [11:0] host_addr = 12'd0;
    longint unsigned host_start = 0;
   @@ -12,6 +22,7 @@ int ack_edges = 0;
    bit acked_before_reset = 1'b0;
    bit raise_at_once = 1'b0;
    bit access_exempt = 1'b0;
   +longint unsigned core_release_cycle = 0;
    
    task automatic reg_start(input bit we, input logic [11:0] addr, input logic [31:0] wdata);
      // right after a control reset the request goes up at once, in the first cycle after the release
   @@ -61,18 +72,49 @@ task automatic reg_finish(output logic [31:0] rdata);
      check_ack_time();
    endtask
    
   -// reg_ack is first seen high 8 to 10 control edges after the request rises (it rises at edge 7 to 9),
   -// and a rule command waits at most for the end of a pass and its slot
   +// Control edge, counted from the request's rise, at which the host first sees an acknowledge
   +// that the core raised core_ns after the request flop changed.
   +function automatic int ack_edge(input real core_ns);
   +  return REQUEST_CTL_STAGES + int'($floor(core_ns / ctl_period)) + 1 + ACK_CTL_EDGES;
   +endfunction
   +
   +// The core's synchronizer takes the request at its first edge after the change, or at the
   +// second if that edge resolves the old level, and so does the control side's. Simulation never
   +// takes the later edge, so its window is narrower.
   +function automatic int ack_first();
   +  return ack_edge(real'(CORE_STAGES - 1) * core_period);
   +endfunction
   +
   +function automatic int ack_last(input int wait_cycles);
   +  return ack_edge(real'(CORE_STAGES + 1 + wait_cycles) * core_period) + 1;
   +endfunction
   +
   +function automatic int ack_last_simulated(input int wait_cycles);
   +  return ack_edge(real'(CORE_STAGES + wait_cycles) * core_period);
   +endfunction
   +
   +task automatic show_ack_window();
   +  $display("%s: reg_ack first seen %0d to %0d control edges after the request, %0d to %0d in simulation, rule commands by %0d (%0d in simulation)",
   +           test_name, ack_first(), ack_last(0), ack_first(), ack_last_simulated(0),
   +           ack_last(COMMAND_WAIT_CYCLES), ack_last_simulated(COMMAND_WAIT_CYCLES));
   +endtask
   +
    task automatic check_ack_time();
   +  int wait_cycles;
      if (access_exempt) begin
        return;
      end
   -  if (host_addr == REG_RULE_CMD && host_we) begin
   -    if (ack_edges > ACK_COMMAND_EDGES) begin
   -      fail($sformatf("rule command acknowledged %0d control edges after the request", ack_edges));
   -    end
   -  end else if (ack_edges < 8 || ack_edges > 10) begin
   -    fail($sformatf("access to 0x%03h acknowledged %0d control edges after the request, expected 8 to 10", host_addr, ack_edges));
   +  wait_cycles = (host_addr == REG_RULE_CMD && host_we) ? COMMAND_WAIT_CYCLES : 0;
   +  // a failed rule command is acknowledged at once, so commands have no lower bound
   +  if (wait_cycles != 0 && ack_edges > ack_last(wait_cycles)) begin
   +    fail($sformatf("rule command acknowledged %0d control edges after the request, the interface allows %0d",
   +                   ack_edges, ack_last(wait_cycles)));
   +  end else if (wait_cycles == 0 && (ack_edges < ack_first() || ack_edges > ack_last(0))) begin
   +    fail($sformatf("access to 0x%03h acknowledged %0d control edges after the request, the interface allows %0d to %0d",
   +                   host_addr, ack_edges, ack_first(), ack_last(0)));
   +  end else if (host_start >= core_release_cycle + SETTLE_CYCLES && ack_edges > ack_last_simulated(wait_cycles)) begin
   +    fail($sformatf("access to 0x%03h acknowledged %0d control edges after the request, at most %0d in simulation",
   +                   host_addr, ack_edges, ack_last_simulated(wait_cycles)));
      end
    endtask
    
   @@ -160,6 +202,7 @@ task automatic core_reset_release(input int header_cycles, input int pop_cycles)
      @(posedge core_clk);
      #(core_period * 0.41);
      core_rst_n = 1'b1;
   +  core_release_cycle = cycle;
      raise_at_once = 1'b1;
      fork
        watch_release(header_cycles, pop_cycles);

Broken copies of the crossing
-----------------------------

``tests/faults/ack_late.patch`` puts a third flop behind the acknowledge synchronizer, and ``tests/faults/ack_early.patch`` replaces the synchronizer with one flop, so the crossing takes one control edge more or less. ``make ack-faults`` (``scripts/ack_faults.py``, outside CI) builds the bench on the RTL and on each copy and runs all twelve runs at both periods with the error limit lifted, so that every access is judged. It counts the errors of the interface window, those of the simulation bound and all others. At commit ``9f675d2``:

.. code-block:: text

   copy           period  runs failed  window  simulation  other  verdict
   unchanged        8.70         0/12       0           0      0  passes
                    8.70  reg_ack first seen 8 to 10 control edges after the request, 8 to 8 in simulation, rule commands by 40 (38 in simulation)
   unchanged        7.40         0/12       0           0      0  passes
                    7.40  reg_ack first seen 7 to 9 control edges after the request, 7 to 8 in simulation, rule commands by 35 (33 in simulation)
   ack_late         8.70        12/12       0        8212      2  caught
   ack_late         7.40        12/12       0        6495      0  caught
   ack_early        8.70        12/12    8212           0      1  caught
   ack_early        7.40        12/12    6930           0      1  caught
   ACK FAULTS PASSED

Both copies fail every run at both clocks. The interface window alone does not catch the longer crossing at either clock, since 9 edges at 8.70 ns and 8 or 9 at 7.40 ns lie inside it. That is the weakness that the simulation bound answers; the window is not widened or narrowed for it. The other errors are the generated cases' own acknowledge counts after a reset. The script was seen to fail on a copy with a comment-only change to the bridge (``ACK FAULTS FAILED: harmless at 8.70 ns``). Sign-off plants both copies as faults at ``cqm`` and at ``cqm_135``, so every sign-off run shows them caught at that level's period.

Sign-off of the bench items on the release-1.2 layouts
------------------------------------------------------

Before the whole run, sign-off's function, power and drop checks of ``cqm_135`` ran on the layouts of run 8 at commit ``20bc9c1``'s bench (``--only bench,coverage,mutants,gatesim,power,ir,goals,faults``, 6 threads). Everything passed but the goals check, which lacked the die area that ``--only`` leaves out: bench 16 of 16 items, coverage 100% of lines and branches, mutants 30 of 30 and 20 of 20 (the default draw, as at ``cqm``), gate simulation 24 of 24, power 112.49 mW, drop 0.146% (1.746 mV), and both faults caught. The same bench and faults checks of ``cqm`` passed, with the release-1.0 RTL and both copies caught.

Run 9: make signoff in one piece, commit 9f675d2
------------------------------------------------

``make signoff SIGNOFF_OPTIONS=--record`` ran from a clean clone of commit ``9f675d2`` with ``build/`` linked to a new empty folder. It took 2 hours 12 minutes on 15 cores, with CI in a clean clone beside it for 12 minutes. The three layouts came out bit for bit as in release 1.2 (DEF checksums ``ccf56b3e`` for ``cqm_135``, ``f7b745dc`` for the base and ``65ef2b6b`` for the peak-rate revision), and every level signed off:

.. code-block:: text

   SIGNOFF PASS cqm: 32 passed; not applicable: levels, record
   SIGNOFF PASS cqm_peak: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cqm_135: 31 passed; not applicable: rebuilt, levels, record
   ...
   PASS  outline, pins, pin order, macros and grid are the same
   cd build/r10/flow && sha256sum -c /work/run9/eco/release_1_0.sha256
   final.def: OK
   cd build/peak/flow && sha256sum -c /work/run9/eco/peak_1_1.sha256
   final.def: OK
   cd build/g135/flow && sha256sum -c /work/run9/eco/grade_135_1_2.sha256
   final.def: OK
   MAKE SIGNOFF PASSED

The record check reads N/A in a run with ``--record``, which wrote the main figures of all three levels into ``runs/signoff.csv``. That renews the ``cqm_peak`` rows, which still held +1.041 ns and 96.6 mW of an older peak-rate layout, and gives ``cqm_135`` its bench figures and power for the first time. Every own check passed, among them the bench at 7.40 ns (``make g135-bench``, twelve runs) and the three checksums. Sign-off caught both broken copies of the crossing at ``cqm`` and at ``cqm_135``:

.. code-block:: text

   cqm      ack_early  access to 0x100 acknowledged 7 control edges after the request, the interface allows 8 to 10
   cqm      ack_late   access to 0x100 acknowledged 9 control edges after the request, at most 8 in simulation
   cqm_135  ack_early  access to 0x001 acknowledged 6 control edges after the request, the interface allows 7 to 9
   cqm_135  ack_late   access to 0x100 acknowledged 9 control edges after the request, at most 8 in simulation

Sign-off's figures for ``cqm_135`` beside the stand-ins of release 1.2:

.. list-table::
   :header-rows: 1

   * - Item of ``cqm_135``
     - Release 1.2 (run 8)
     - Release 1.2.1 (run 9, sign-off)
   * - Bench, twelve runs at 7.40 ns
     - open; every run failed the 8 to 10 window
     - 16 of 16 items passed
   * - Coverage of lines and branches
     - open
     - 100% and 100%
   * - Mutants, default draw
     - open
     - 30 of 30 and 20 of 20
   * - Gate simulation, synthesized and final netlists
     - open
     - 24 of 24 items passed
   * - Power on the workload
     - 112.3 mW, own estimate
     - 112.5 mW
   * - Static drop, VSS and VDD
     - 0.146% (1.751 mV) and 0.108%, own estimate
     - 0.146% (1.75 mV) and 0.112% (1.35 mV)
   * - Goals on bench figures
     - open; 16.00, 5, 2 and 1 by the bench with the error limit lifted
     - frame 16.00 cycles, pop latency 5, pop spacing 2, release spacing 1
   * - Setup and hold, slow and fast corners
     - +0.350 ns and +0.077 ns
     - +0.350 ns and +0.077 ns

The own estimate of release 1.2 was 0.2 mW under sign-off's power and within 0.005 mV of its drop on VSS. The estimate and the acknowledge-window script are retired, and their figures stay in ``runs/09_grade_135.rst``.

``make release`` then ran on these layouts from the same checkout (58 minutes, two levels at a time). Each level passed the release bars, with its record check comparing 22 figures against the ``runs/signoff.csv`` that run 9 wrote:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cqm: 33 passed; not applicable: levels
   SIGNOFF PASS cqm_peak: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cqm_135: 32 passed; not applicable: rebuilt, levels
   RELEASE PASSED

The check lines of run 9 and of this release run are in ``runs/signoff_*.txt`` and ``runs/release_*.txt``.

What was not checked. No simulation exercises the later synchronizer edge, so the upper end of the interface window (10 edges at 8.70 ns, 9 at 7.40 ns) is the rule's and is met by no run. The generated cases keep their own counts for the first access after a reset, which were written for 8.70 ns and hold at 7.40 ns at the bench's clock phase only. The gate simulations are without delays, as sign-off runs them.
