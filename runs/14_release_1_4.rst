Run 13: the mends of release 1.4, and every level laid out again
================================================================

Two faults of the RTL that every level carries, and one of the build, were found after run 12. This record gives each cause and its fix, the tests that now fail without the fix, and run 13: ``make signoff`` of all five levels in one piece from a clean clone of commit ``2355bc8`` on an empty build folder, then ``make release`` on its layouts.

Pops stopped behind a full release FIFO
---------------------------------------

With ``pop_rel_ready`` held low, four releases fill the release FIFO and the next frame to be released waits at the head of the queue manager's frame FIFO. A free cache spilled onto its free list only while no frame waited (``spill[m]`` required ``!fr_valid``), so the descriptors that pops freed filled both caches to 8. The cache stall then held every pop at decode, the request queue filled and ``pop_req_ready`` stayed low until the release channel moved. The interface specification says that pops go on.

The spill needs only to keep clear of an enqueue in the same cycle, which takes the same cache top or write-buffer slot. A cache now spills unless the cycle's enqueue uses its macro (``commit && need[m] != 0``). The pipeline model (``model/queue_pipeline.m``) takes the same condition: ``make model`` passes with 644,373 states in 106 s (638,577 before), and ``make model-faults`` finds all eight seeded faults. The model leaves out the release FIFO, which is why it could not show the fault.

The ``queues`` run asserted the old behaviour (``fill_free_cache``: exactly eight of twelve pops answered while the channel was held). It now requires all twelve pops to be taken at once and answered 4 cycles after acceptance while a frame waits behind the full FIFO. The ``release`` run gains the burst builder's case: 200 frames of flow 14, ``REG_QLIMIT`` 9 written 0, the channel held, six frames of flow 9, then a request for flow 14 every other cycle for 300 cycles. On the RTL of release 1.3.1 (commit ``7ccf5dc``), in a bench built without the pin check below::

   queues: pop_req_ready low for a pop of flow 13 that must be taken at once
   queues: 8 counted pops returned a frame, expected 12
   release: pop of flow 14 accepted at cycle 21428 has no response
   release: 16 counted pops returned a frame, expected 150
   release: pop rate 0.472 per cycle, expected 0.500 to 0.500

On the mended RTL: ``150 pops accepted in 299 cycles, 0.500 per cycle``, releases taken at t to t + 3, ``BENCH PASS``.

A core reset moved the rule macros' inputs between edges
--------------------------------------------------------

``cqm_reset_sync`` passes the assertion of ``core_rst_n`` straight through, and the flops that drive the rule macros' ``A_MEN``, ``A_WEN``, ``A_ADDR`` and ``A_DIN`` (pass control's bank flops and slot step, the staging words) reach the pins with no flop between. A reset inside a macro's setup and hold window could therefore make it write another row, or another macro. The synchronizer now has a second output, ``core_rst_n_edge``: two flops sample the synchronized reset and their second stage is ORed with it, so the copy asserts just after a ``core_clk`` edge and releases with the rest of the core. It clears those flops, and at ``cqm_lp`` also step B's bank flops and the match array's step-B read requests. The scan stitcher keeps the two new flops together as a synchronizer's stages, and sign-off's crossing check passes at every level.

The bench gains ``tb/cqm_tb_pins.sv``, bound into every 64x64 rule macro in the benches that make builds: a change of those four pins outside the time step of a rising ``core_clk`` edge fails the run (test mode's own moves of ``A_MEN`` and the time before the first reset aside). Sign-off's bench refuses a check inside the design, so it runs in ``make bench``, ``g135-bench``, ``peak-bench``, ``lp-bench`` and ``2k-bench``. The ``core_reset`` run asserts the reset at 0.3, 0.5 and 0.7 of a period after an edge, four times per phase across the commit slot of rule 100 and once per phase during a pass, and reads back the neighbouring rules. On the RTL of release 1.3.1::

   ERROR cycle 3855 (33542.8 ns) core_reset: cqm_tb.dut.u_bank0.u_sram0.u_macro.u_pin_watch: A_MEN A_DIN changed at 33537.369 ns, 3.219 ns after the last rising core_clk edge

and with the error limit lifted all 15 new resets fire it. On the mended RTL: ``12 core resets between edges met a rule macro write, 3 a pass or read-back``, ``90521 changes at the rule macros' pins, each checked against the core_clk edges``, ``BENCH PASS``. A simulation without delays cannot show a corrupted row, so the read-back only confirms that the other rows keep their function.

The peak-rate patch no longer applied
-------------------------------------

Two hunks of ``eco/peak_rate.patch`` in ``model/gen_cases.py`` failed once the generator gained the depth cases of run 12, and CI built no peak-rate copy. CI now runs ``ci-peak`` (the copy, its configuration and its bench) beside the other levels' copies. Before the renewal it failed::

   2 out of 14 hunks FAILED -- saving rejects to file model/gen_cases.py.rej
   make: *** [eco/peak.mk:31: peak-src] Error 1

The hunks were written again on the current generator, with the same RTL hunks.

Layouts
-------

The mends change logic, so every level was laid out again in full, the base revision too: it was the metal-only change of release 1.1 on the rebuilt release-1.0 layout, and is now a full run of the flow (``make final``). The metal-only change, the rebuild of the release-1.0 layout and the checksums of the earlier layouts stay in ``eco/`` outside the build; they last ran at commit ``7ccf5dc``. Sign-off of the other levels freezes pins, pin order and outline against the new base DEF. Flow scripts and settings did not change.

A first build of all five levels in a clean clone of commit ``d551fb1`` on an empty build folder (each level's layout target) gave the DEFs whose checksums ``flow/final_1_4.sha256`` and ``eco/*_1_4.sha256`` hold. Run 13 rebuilt them from a clean clone of ``2355bc8`` and ``make signoff`` checked all five checksums: equal.

Run 13
------

``make signoff SIGNOFF_OPTIONS=--record`` started at 04:55 and built the five layouts side by side in about 5 minutes, views and feed points included. Sign-off then ran two levels at a time with seven threads each: ``cqm`` and ``cqm_peak`` from 05:01 to 05:31, ``cqm_135`` and ``cqm_lp`` to about 06:05, ``cqm_2k`` to 06:35, and the own checks after that. The machine's memory in use peaked at 36.6 GB (two sign-off runs), and one sign-off run took at most 21.1 GB (``cqm_peak``), sampled every 15 seconds by ``scripts/memory_log.py``.

Every own check passed, and the run ended with ``MAKE SIGNOFF PASSED`` after 2 h 31 min (9,089 s). Some of their lines:

.. code-block:: text

   final.def: OK                       (each of the five checksums)
   scan netlist utilization 50.8 % ... target 51 %          (base; 54.6, 50.9, 53.4 and 50.9 % at the others)
   core_clk slow  registers  9250  insertion 1.812 ns  earliest 1.452 ns  mean 1.624 ns  skew 0.197 ns   (base)
   LP COMPARE PASS: 44 runs, every result in order, 3 cycles later or 6 within a stall's reach (438 s)
   lateness of cqm_lp results, cycles: 3 x414862 outside a stall's reach; 3 x7, 6 x548 within the reach of 1 stalls
   FAULTS PASS: the bench fails on all 34 broken copies
   INDICES PASS: the limits run uses every index and reuses each upper half through the free list
   DEPTH COMPARE PASS: 44 runs (201 s)
   after release 1.1 first ran out of never-used indices: 83 spans, 15027098 cycles; 717265 decisions, 429326 pops, 271092 releases and 233682 acknowledges compared

The comparisons name their reference "release 1.1". It is the RTL in ``rtl/``, that is, release 1.1 with the mends, so both sides of each comparison carry them.

.. list-table:: Sign-off, run 12 or earlier against run 13
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Drop
     - Cells after synthesis
   * - ``cqm`` (run 11, metal-only change)
     - +1.128 / +1.151
     - +0.079 / +0.070
     - 95.1 / 95.0
     - 0.16% / 0.10%
     - 40,711 / 40,815
   * - ``cqm_peak`` (run 11)
     - +0.962 / +0.894
     - +0.085 / +0.083
     - 95.8 / 96.3
     - 0.20% / 0.15%
     - 44,141 / 44,234
   * - ``cqm_135`` (run 11)
     - +0.350 / +0.310
     - +0.077 / +0.074
     - 112.5 / 112.9
     - 0.15% / 0.19%
     - 40,888 / 40,933
   * - ``cqm_lp`` (run 11)
     - +1.077 / +0.766
     - +0.086 / +0.078
     - 78.1 / 78.7
     - 0.11% / 0.15%
     - 42,335 / 42,269
   * - ``cqm_2k`` (run 12)
     - +0.615 / +0.710
     - +0.088 / +0.070
     - 95.9 / 96.7
     - 0.11% / 0.15%
     - 41,880 / 41,760

Every level keeps coverage of 100% of lines and branches and catches 30 of 30 mutants and 20 of 20 in control logic (default draw). Each level's check lines are in ``signoff_*.txt``, and ``signoff.csv`` is renewed from this run.

``make release`` ran on the same layouts in the same checkout, started at 06:42 beside the last own checks: **RELEASE PASSED** in 53 min (3,168 s), SIGNOFF PASS 32, 31, 32, 33 and 32 at ``cqm``, ``cqm_peak``, ``cqm_135``, ``cqm_lp`` and ``cqm_2k``, the record 23 of 23 at each. One release run took at most 17.0 GB. Its check lines are in ``release_*.txt``.

CI (``.ci/run`` with an empty HOME, in a clean clone) passed at ``495cda6`` in 7 min 55 s, beside nothing else, and at ``75b03b5``, the last commit before this record's, in 5 min 51 s.

The commits after ``2355bc8`` change no RTL and no flow script. They add documents and this record, write one step of the case generator once (``make cases-check`` and the copies' cases are byte for byte the same), renew the peak-rate patch's offsets for it, and add the free-cache step of the next section to the ``queues`` run.

Probes after run 13
-------------------

Our own seed-5 mutant draws (``signoff run CONFIG --only design,bench,mutants --seed 5 -j 4``) on the mended RTL with run 13's cases found one survivor more than before the mends, control mutant 94 (95 at ``cqm_2k``)::

   survivor 94 (control): rtl/cqm_queue_cache.sv:39: u_queue.g_macro[0].u_cache.push stuck at 1 as the condition of 'entry[next_free] <= push_index;'

It writes the entry above the top in every cycle. That is harmless until the cache holds all 8 indices, when the write wraps onto the bottom entry. The old ``fill_free_cache`` step filled a cache to 8 behind the full release FIFO, the fault that release 1.4 mends, and no run filled one afterwards. A pop waits at decode while its cache and the pops in flight would pass 8, and the macro's write buffer then drains and lets the cache spill in the cycle of the last return, so two flows popped in turn from one macro peak at 7. The new step of the ``queues`` run adds an enqueue whose link write goes to that macro in those cycles, swept over 16 delays, so that the spill is held back while the cache holds 8. A scratch monitor on the base and ``cqm_lp`` RTL saw count 8 in 12 rounds, each with no push, and never with the old cases. The mutant applied by hand fails the run (``flow 12 popped frame 5049 before frame 5045``). Seed 5 then gives survivors 1, 2 and 93 at ``cqm`` (28 of 30, 19 of 20) 2 and 20 at ``cqm_lp`` (28 of 30, 20 of 20), and 1, 2 and 93 at ``cqm_2k`` (28 of 30, 19 of 20, in run 14's checkout), the mutants of release 1.1 that change no output. The step adds 39,269 cycles to the ``queues`` run, after its earlier steps, whose stimulus is unchanged.

``make lp-worst-power`` on run 13's layout gives 98.24 mW on the open table (54.19 mW in the rule macros), against 97.63 mW on the layout of release 1.3.

Run 14: the function checks again
---------------------------------

The new step changes the cases, so run 14 ran every check that reads them again, at commit ``1ff9980`` in run 13's checkout and on its layouts (which that commit does not change): ``signoff run signoff/LEVEL.toml -j 3 --only lock,design,bench,coverage,mutants,gatesim,faults,placement,power,goals`` at each level, five side by side, and the own checks that run the bench (``lp-cases``, ``g135-bench``, ``lp-compare``, ``lp-compare-fault``, ``2k-bench-depth``, ``2k-bench-faults``, ``2k-bench-indices``, ``2k-compare``, ``2k-compare-self``, ``2k-compare-fault``) one after the other beside them. Every check passed::

   PASS  bench        16 of 16 items passed, 199 s        (cqm; likewise at each level)
   PASS  coverage     3 of 3 items passed, 134 s         (100% of lines and branches at each level)
   PASS  gatesim      24 of 24 items passed, 339 s
   PASS  mutants      2 of 2 items passed, 434 s         (30 of 30, 20 of 20 at each level)
   PASS  faults       3 of 3 items passed, 78 s
   LP COMPARE PASS: 44 runs, every result in order, 3 cycles later or 6 within a stall's reach (370 s)
   FAULTS PASS: the bench fails on all 34 broken copies
   DEPTH COMPARE PASS: 44 runs (140 s)

Power, the pop and lone-frame figures and the goals are those of run 13 at every level. ``make lp-compare`` now compares 416,985 results, 416,430 of them 3 cycles later outside a stall's reach and 7 and 548 within it.

Not run here: a gate-level simulation with delays, which the fault of the core reset would need to show a corrupted row.
