Mutant draws 2 to 5 and the pop figures
=======================================

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and the testbench must catch 85 % and 70 % of them. The default draw already left no survivor. We ran three more draws on the RTL of commit 1932aa3 (``signoff run signoff/cqm.toml --only mutants --seed N``, 6 threads), gave every survivor that can change an output a test taken from the CQM interface and the plan's unit sections, and ran all four draws again. The same change added two pop figures to the queues run.

Before and after
----------------

The default draw before the change is the whole sign-off of commit 895cbba, whose testbench and cases are those of 1932aa3. The other columns are our runs. Two draws failed the 85 % bar before the change:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 178 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Draw
     - All modules, before
     - Control, before
     - All modules, after
     - Control, after
   * - default
     - 30 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
   * - ``--seed 2``
     - 27 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
   * - ``--seed 3``
     - 25 of 30, failed
     - 20 of 20
     - 29 of 30
     - 20 of 20
   * - ``--seed 4``
     - 25 of 30, failed
     - 19 of 20
     - 29 of 30
     - 19 of 20

The draw comes from the RTL, which did not change, but the second run of draw 4 left out the mutant at ``cqm_queue_mgr.sv:366`` and drew one at ``cqm_pass_ctrl.sv:151`` (caught) in its place. We built draw 4's mutated RTL of the first run with the new testbench and ran that mutant again with the arguments of its repeat command, and it is caught (table below).

Survivors and their tests
-------------------------

Each test below fails on its mutant and passes on the RTL. We saw each failure by building the draw's mutated RTL with the new testbench and running the mutant with the arguments of its repeat command on the new cases, and all but the one that left draw 4 were also caught in the second sign-off run of their draw. The last column gives the first error line.

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 38

   * - Draw, number
     - Place
     - Change
     - Test, and the error on the mutant
   * - 2, 25
     - ``cqm_queue_mgr.sv:219``
     - A pop in the read stage is not counted against its macro's free cache.
     - queues run, free caches filled to 8: "9 counted pops returned a frame, expected 8"
   * - 2, 28
     - ``cqm_rule_match.sv:47``
     - Bit 3 of the ToS lower bound stuck at 0 in the comparator of bank 2, slot 3.
     - match run, range ends in every comparator: a frame of ToS 0xFE meets a rule for 0xFF and reaches the wrong flow's backlog
   * - 2, 29
     - ``cqm_queue_mgr.sv:464``
     - Macro 1 is enabled in idle cycles and not in a refill, so a refill takes the next list index from an older read.
     - queues run, pops that meet a decision on every flow, with descriptors only on the free lists: "flow 10 popped frame 1976 before frame 1942"
   * - 3, 2
     - ``cqm_queue_mgr.sv:222``
     - A refill of macro 1 always counts as in flight to its cache.
     - queues run, free caches filled to 8: "7 counted pops returned a frame, expected 8"
   * - 3, 3
     - ``cqm_regs.sv:218``
     - Bit 7 of the discarded counter of flow 10 stuck at 0.
     - limits run, every counter to 128: "read 0x03a: 0x00000000, expected 0x00000080"
   * - 3, 10
     - ``cqm_rule_match.sv:26``
     - Bit 5 of the destination prefix length inverted for mask bit 30 in bank 1, slot 2.
     - match run, range ends in every comparator: a frame outside a /31 prefix is matched
   * - 3, 18
     - ``cqm_regs.sv:173``
     - The loaded flag of staging word 4 is set in every cycle without a write to it.
     - commits run, loaded flags after a core reset: "read 0x002: 0x00000165, expected 0x00010165"
   * - 4, 4
     - ``cqm_rule_match.sv:25``
     - Bit 2 of the source prefix length stuck at 0 for mask bit 19 in bank 0, slot 2.
     - match run, range ends in every comparator: a frame outside a /20 prefix is matched
   * - 4, 14
     - ``cqm_queue_cache.sv:35``
     - Bit 0 of entry 6 of macro 1's free cache stuck at 0.
     - queues run, free caches filled to 8 and then all 1,024 descriptors queued: "flow 14 popped frame 4973 before frame 3955"
   * - 4, 26
     - ``cqm_queue_mgr.sv:366``
     - The fourth source of a descriptor checks macro 0's never-used indices in place of macro 1's.
     - limits run, descriptors from the other macro: "read 0x200: 0x00000008, expected 0x00000002"
   * - 4, 29
     - ``cqm_queue_mgr.sv:642``
     - Bit 0 of flow 13's tail inverted whenever the flow's tables are clocked without an enqueue.
     - queues run, pops that meet a decision on every flow: the next pop of flow 13 returns handle 0x2600ddec in place of 0xa3a5404d

The new tests are these:

- **Range ends in every comparator** (match run). Each bank holds one rule whose ranges are the single top value of each field and one with the bottom values, with prefixes of /20, /31, /32 and /11. A block of 63 frames, the matching frame and frames one step off in a single field, is sent four times in a steady stream. Passes then hold four frames, and since 63 is odd every frame meets its rule's comparator in all four held slots. Before, each range rule sat in one random bank and its frames in random slots, so the comparators of the other two banks never saw a given edge, and those of its own bank only by chance.
- **Free caches filled to 8** (queues run). After a core reset, two flows whose descriptors are all in one macro are popped in turn while the release channel is held off, so the release FIFO is full, a frame waits for its decision and the cache cannot spill. Of 12 pops exactly 8 must be answered. The other 4 must follow once the channel moves. Then all 1,024 descriptors are queued at once and drained, so every index that the caches and free lists hold is used once.
- **Pops that meet a decision on every flow** (queues run). The stale-head sweep of flow 10 now runs on every flow, at four delays that put frame Z's decision from two cycles after to one cycle before the first pop's decode. It runs after every descriptor has been used, with two frames of flow 10 per round that are not popped, so that Z takes the last index of its cache and the refill follows a pop's read of the same macro.
- **Descriptors from the other macro** (limits run). After a core reset, frames of flows 1 and 2 take the macros in turn. Eight frames of flow 2 are popped early, so macro 1 still has never-used indices when macro 0 has none, and frames of flow 1 after its 512th take their descriptors from macro 1.
- **Every counter to 128** (limits run). 128 frames of each flow are queued and 128 released at a queue limit of zero, so that bit 7 of all 32 counters is set.
- **Loaded flags after a core reset** (commits run). For each staging word in turn, a core reset, then a commit with that word alone unwritten must fail, and the commit after writing it must succeed.

Seed 2's number 29 was caught before the change, by chance, in the drain after the steady-stream section. Our first version of the tests moved the run's timing and it survived. The sweep on every flow now reaches it on purpose. A debug copy of the testbench (not committed) counted 45 refills whose last read was a pop's in that section, against 2 in the rest of the run.

While checking the waiting writes, we found that the section in which frames arrive for flow 3 during pops of flows 5, 3, 6 and 3 made no descriptor write wait in our first version of the run, against 14 in the committed one. Decisions keep the phase of the 64-cycle passes and the pops had a period of 4, so whether the reads met the writes depended on the cycle at which the section started. Every seventh pop now waits one cycle, and 12 writes wait in that section.

Survivors that no test can catch
--------------------------------

Five survivors change no output. Sign-off's proof did not finish for them, so they stay listed.

- **2, 9: ``cqm_sram_64x64.sv:21``, read enable of bank 2, macro 1 stuck high.** In a write the macro then also loads the written word into its output register (the kit's model writes through). Rule words are written only in command slots between passes. The capture flops take the written word until the next read, but the merge discards everything before the first row of a pass, and both a pass and a read-back read the macro before they use its output.
- **2, 96 (control): ``cqm_queue_wbuf.sv:68``, the full flag of entry 3 of macro 1's write buffer cleared one cycle after it is set.** A descriptor write lands in entry 3 only when the buffer already holds three entries. At three entries no pop is decoded (the write buffer stall), so the next cycle has no read, the macro writes the head, and entry 3 moves down with its flag at the same edge that would clear it. The debug copy of the testbench counted no cycle, in all 12 runs, in which entry 3 held a full write and the macro did not write.
- **3, 24: ``cqm_pass_ctrl.sv:103``, ``slot_bank`` loaded in every cycle from the command index.** ``slot_bank`` is used only in a command's slot and its read-back cycle. The register hub holds the command index from the command write until ``rule_cmd_done``, and the bridge starts no other access before that, so the register holds the same value.
- **4, 19: ``cqm_policer.sv:175``, flow 1's bucket without a reset.** The refill counter is cleared by the reset and refills flow 1 in the second cycle after it, to the smaller of tokens plus rate and burst times 256. Rate and burst are reset to zero, so the bucket is zero long before a frame reaches the policer (a pass later) or a register read completes (the bridge waits 15 cycles after a core reset).
- **4, 108 (control): ``cqm_regs.sv:50``, ``own_req`` without a reset.** It is loaded in every cycle from ``bus_req``, which the reset holds low. The core reset ends through a two-flop synchronizer, so at least two clock edges load ``own_req`` with zero first, and the outputs it drives are held at zero while the reset is low.

Pop figures
-----------

The specification asks for a pop request to descriptor in at most 5 cycles without contention, and for a flow that can be popped every other cycle. The queues run now prints both:

.. code-block:: text

   queues: 36 pops without contention answered 4 to 5 cycles after acceptance
   queues: 3051 pressed pops answered at least 2 cycles after the flow's previous response, accepted 1 or more cycles apart
   FIGURE pop_latency_cycles 5
   FIGURE pop_spacing_cycles 2

``pop_latency_cycles`` is the largest latency of the pops that the cases mark as quiet, with nothing in the queue manager but earlier pops of the same flow: pops of empty queues, one flow popped every other cycle, and pairs of one flow in consecutive cycles. It counts from the acceptance edge to the edge that loads the response, as the CQM interface (Pop port) does, so a lone pop gives 4 and the held second pop of a pair gives 5. ``pop_spacing_cycles`` is the smallest distance between two responses of a flow when a request for it was on the pins in the cycle before. A new section requests flow 2 in every cycle for 48 pops, at 0.511 pops a cycle. The spacing is taken at the responses, because the request queue takes the second request in the cycle after the first and holds it, so acceptances can be one cycle apart.

The run fails when the latency is above 5, the spacing above 2, or when no pop of either kind was seen. With the bounds set to 4 and to 1 in a scratch copy of the testbench, the queues run failed with "pop latency 5 cycles without contention, the specification allows 4" and "one flow popped at best every 2 cycles, the specification gives every 1". The figure op in the registers run, which has no pops, failed with "pop figures: 0 pops without contention and 0 pressed pops, both must be seen".

``signoff run signoff/cqm.toml --only bench,coverage -v`` reports them as ``bench_pop_latency_cycles`` = 5 and ``bench_pop_spacing_cycles`` = 2, from the queues run, and marks both as figures that the run record keeps.

Coverage and run time
---------------------

``signoff run signoff/cqm.toml --only bench,coverage`` with the final testbench gave 100 % of lines (855 of 855) and 100 % of branches (419 of 419), against 100 % and 99.76 % in the whole sign-off of 895cbba. The 12 runs took 8.6 s of simulation together (``rtl_simulation_s``), against 5.4 s in that whole sign-off, within sign-off's 40 s. The queues run is the longest at 2.4 s (167,484 cycles), then limits at 1.6 s (123,624 cycles). The watchdogs of the queues, limits, match and commits runs were raised to about one and a half times their new lengths.

Sign-off's gate-level check (``--only gatesim``) passed all 24 items in 109 s with the new runs, on the synthesized and final netlists then in the flow's build folder.

The peak-rate patch still applies to the changed case generator, and in a patched copy all 12 runs pass (``make bench``), with the same two pop figures.

What went unchecked
-------------------

The mutant draws of the peak-rate revision were not run. The comparator test covers range ends and prefix lengths of 11, 20, 31 and 32 bits in each comparator, not every prefix length, and each free cache entry sees indices of one parity only. The reasons for the five survivors that no test can catch come from reading the RTL, and for the write buffer also from the count in a debug copy of the testbench. The second mutant runs of draws 2 to 4 used the testbench before its last change, which only reworded one printed line. The default draw was run again with the final testbench (30 of 30 and 20 of 20, 91 s).

Draw 5 on release 1.1
---------------------

Draw 5 was run on the release 1.1 RTL (commit 94d20a5) with ``signoff run signoff/cqm.toml --only mutants --seed 5 -j 4``. It passed the bars, but left five survivors, none of them in the release channel:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 234 s
           note: survivor 1 (all): rtl/cqm_queue_wbuf.sv:56: 'lookup_valid && COUNT_BITS'(i) < count' stuck at 0 [...] u_queue.g_macro[1].u_wbuf.match
           note: survivor 2 (all): rtl/cqm_pass_ctrl.sv:188: u_pass.first_read is never reset
           note: survivor 11 (all): rtl/cqm_policer.sv:117: u_policer.police_en[6] stuck at 1 in 'police_en[in_flow]', in the logic of u_policer.debit
           note: survivor 20 (all): rtl/cqm_rule_match.sv:25: u_match.g_bank[0].g_slot[3].u_rule_match.sa_mask[14] stuck at 0
           note: survivor 93 (control): rtl/cqm_pass_ctrl.sv:188: u_pass.last_capture is never reset

Two of them change what the ports show, and each got a test in an existing run. The other three change no output in function. The design file already lists 12 runs, the most that sign-off takes, so no run was added.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Draw
     - All modules, before
     - Control, before
     - All modules, after
     - Control, after
   * - default
     - 30 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
   * - ``--seed 5``
     - 26 of 30
     - 19 of 20
     - 28 of 30
     - 19 of 20

The default draw before the change is the one in the release 1.1 verification record. Both draws after it used the final cases. The default draw was run with ``--only bench,coverage,mutants -j 4``, and the seed-5 draw reported:

.. code-block:: text

   pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Survivors with a test
~~~~~~~~~~~~~~~~~~~~~

We put each mutant's change into a scratch copy of the tree, built the testbench there with the new cases and ran the run that holds the test. Both runs pass on the unchanged RTL, and sign-off's second run of draw 5 caught both mutants in the same runs.

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 38

   * - Draw, number
     - Place
     - Change
     - Test, and the error on the mutant
   * - 5, 11
     - ``cqm_policer.sv:117``
     - Flow 6 is debited as if it were policed, although its frames still conform.
     - policer run, policing off for every flow: "read 0x136: 0x0007d000, expected 0x000bb800"
   * - 5, 20
     - ``cqm_rule_match.sv:25``
     - Source address bit 14 is ignored by the comparator of bank 0, slot 3, for prefixes of 18 bits and longer.
     - match run, every address bit in every comparator: "bklg_bytes of flow 2 is 420", with frame 793 (flows 0x0200) named as its cause, which is the bit 14 frame of bank 0 on its second pass through the block

The new tests are these:

- **Policing off for every flow** (policer run). With ``REG_POLICE_EN`` at zero, every flow gets a burst of 3,000 bytes, so its bucket is full, and one 1,000-byte frame. No rate is set, so a wrong debit stays in the bucket. Each flow's tokens must still read 0x0BB800. The bursts are then written back, which fills the buckets again, and the queues are drained. Before, only flow 1 ran unpoliced with tokens in its bucket.
- **Every address bit in every comparator** (match run, at its end). The bottom rule of each bank has a /32 source prefix and the top rule a /31 destination prefix. A block of 189 frames differs from one of them in a single address bit: every source bit against the bottom rule and destination bits 1 to 31 against the top rule, in each bank. All of them must miss and reach the primary flow. The block is sent four times behind one lead frame, in its own stream after the earlier ones have been drained, so that the 1,024 descriptors suffice. Before, the range-end block flipped only source bits 0, 11 and 12 and the low 12 bits together, and destination bits 0, 1, 20 and 21 and the low 21 bits together.

A debug copy of the testbench (not committed) recorded the held slot of every frame at each pass of the match run. Each of the 246 distinct match keys of the two blocks was compared in all four slots. The new section comes after every earlier step of the match run, so the cases of those steps are unchanged. The policer step takes frame padding from the run's random generator, so the padding and random lengths of the later policer frames changed.

Survivors that change no output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- **5, 1: ``cqm_queue_wbuf.sv:56``, entry 2 of macro 1's write buffer never matches a read.** A pop is decoded only while the write buffer of the macro that it reads holds at most two entries, and it reads the macro in the next cycle. Entries only move down, so the entry at position 2 in the read cycle was inserted at the decode edge, by that cycle's decision. Such a write is a new frame's descriptor or a spill, both at a free index, or a link behind the tail of the decided flow. A pop reads a queued descriptor and never a free one. The link lands in the popped flow only when the decision is for that flow, and then the pop of the same cycle is counted first, so a link is written only while two or more frames stay queued, and the tail is not the descriptor being read. The debug copy of the testbench counted 6 forwarded reads in all 12 runs, all from entry 0, and 28 reads while a buffer held three entries or more.
- **5, 2: ``cqm_pass_ctrl.sv:188``, ``first_read`` without a reset, and 5, 93 (control): ``cqm_pass_ctrl.sv:188``, ``last_capture`` without a reset.** In function the core reset passes through its synchronizer, so inside the block it stays asserted through at least one edge of ``core_clk``. At that edge ``first_read`` is loaded from ``pass_active`` and ``last_capture`` from ``last_read``, which the reset holds at zero, so both flops are zero when the reset ends. ``last_capture`` drives only ``cmp_last``, which is itself in reset at that edge. A ``first_read`` still high at that edge moves the next set, so ``held_key`` and ``record_count[0]`` are loaded. Neither has a reset, and the first pass after the reset loads both again before a comparison or a result uses them, while ``transfer_pointer`` stays in reset. With ``test_mode`` high the reset comes straight from the pin, and a pulse with no clock edge inside it would leave either flop high and send stale side FIFO entries to the policer as frames. The integration notes (Test) hold ``test_mode`` low in function, so the testbench does not apply such a pulse, and this case was not simulated.

Figures after the change
~~~~~~~~~~~~~~~~~~~~~~~~

``make cases-check`` passes, and ``make bench`` passes all 12 runs. Sign-off with the new cases:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 49 s
           pass lines: 100 % (at least 90), 851 of 851 covered
           pass branches: 100 % (at least 90), 419 of 419 covered
   PASS  mutants      2 of 2 items passed, 164 s
           pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The 12 runs took 8.2 s of simulation together (``rtl_simulation_s``). The match run grew from 31,491 to 48,406 cycles, and its watchdog from 47,000 to 73,000 cycles. The policer run grew from 50,222 to 52,300 cycles. Its watchdog stays at 75,000 cycles, about 1.43 times its length, because the peak-rate patch holds that line.

The peak-rate patch still applies with ``--fuzz=0``, and its hunks land where they did before the change. In the patched copy all 12 runs pass. The patched policer run takes 84,788 cycles against its watchdog of 124,000.

What went unchecked
~~~~~~~~~~~~~~~~~~~

The gate-level runs were not repeated, and the mutant draws of the peak-rate revision were not run. Bit 0 of the destination prefix mask is checked against a /32 rule only in the prefix groups, in whichever slot their frames fall. The reasons for survivors 1, 2 and 93 come from reading the RTL and, for the write buffer, from the count in the debug copy. The forwarding of entries 1 to 3 was never used in any run, so a future draw that hits entry 1, which a pop can reach, would survive.
