Release 1.3.1: the bench for the two-step read, and all four levels in one run
==============================================================================

Release 1.3 signed off ``cqm_lp`` with the bench and the cases locked, and three of its open items were gaps of the bench and of the comparison with release 1.1: mutant 28, the coverage of the pop sweeps, and the ``release`` run after its stall. Release 1.3.1 changes no RTL and no layout. This record gives the bench's and the comparison's changes, the mutant draws, and run 11, ``make signoff`` and ``make release`` of all four levels in one piece.

The classification latency in the bench
---------------------------------------

The timed pop sweeps of the ``queues`` run were written for the base revision, where a lone frame leaves classification 71 cycles after its last beat. In ``cqm_lp`` it leaves at 74, so the sweeps met the queue manager's collisions three cycles off their target, and sign-off's coverage at ``cqm_lp`` missed the write-buffer hit of a pop (99.7% of lines, 99.3% of branches in run 10).

The bench now takes the latency from the level's design file, as the sign-off command and ``make bench`` pass the clock period: the define ``CQM_CLASSIFY_CYCLES``, 71 in ``designs/cqm.json``, ``cqm_peak.json`` and ``cqm_135.json`` and 74 in ``cqm_lp.json`` (the copy's ``designs/cqm.json`` gets 74 from ``eco/low_power.patch``). A script word of a timed pop or a timed wait carries the latency that the generator wrote it for, and the bench moves it by the difference. The three pop schedules of the ``queues`` run that meet frames still being sent start after a timed wait of no cycles at the base, so they too move with the decisions. At the base nothing moves: a debug copy of the RTL that prints each write-buffer hit of a pop gave the same five hits at the same times with the new cases as with the old.

A bench built for another latency than its design's would only move the sweeps off their target, and pass. The ``queues`` run therefore checks that every lone frame of its sweeps is queued exactly ``CQM_CLASSIFY_CYCLES`` plus 6 cycles after its last beat (the 6 cycles of the policer and queue manager, the same at every level). It prints the figure, and sign-off holds ``bench_lone_frame_cycles`` to 77 at ``cqm``, ``cqm_peak`` and ``cqm_135`` and to 80 at ``cqm_lp``. The bench built with 71 failed on ``cqm_lp``'s RTL::

   ERROR cycle 19308 (167984.0 ns) queues: lone frame 822 queued 80 cycles after its last beat, expected 77: 71 of classification and 6 in the queue manager

.. list-table::
   :header-rows: 1

   * - ``cqm_lp``, sign-off's coverage
     - Run 10 (release 1.3)
     - Run 11
   * - Lines
     - 99.7%
     - 100%
   * - Branches
     - 99.3%
     - 100%
   * - Missed
     - ``cqm_queue_mgr.sv`` lines 167 and 168 (data hit of a pop), ``cqm_queue_wbuf.sv`` line 90
     - none

LLC frames in the match run
---------------------------

For an LLC frame the parser puts the DSAP byte in the key's EtherType field, so an EtherType rule tells an LLC frame from an Ethernet II frame by ``is_llc`` only when its type is 0x00 to 0xFF, and a DSAP rule, which compares the low byte, only against an Ethernet II type with that low byte. No run had such a pair, and mutant 28 of ``cqm_lp``'s default draw (``is_llc`` stuck at 0 in step A's EtherType test, bank 0, held key 1) survived.

The match run now places three rules in each bank, pinned by a VLAN ID of their own: an EtherType rule on a DSAP byte (0x00, 0xAA, 0xFF), a DSAP rule on the same byte with another upper byte, and an EtherType rule whose low byte is that byte, at falling priorities. An LLC frame with that DSAP, an Ethernet II frame with the third rule's type and one with the DSAP rule's whole field are sent four times as a block of nine behind a lead frame, so that every frame meets every held-key slot. A comparator that ignores ``is_llc`` in either mode gives one of them the flow of a higher rule. The new rules take free rows and the new frames come after the existing ones, so the earlier stimulus and its random draws are unchanged. The run grows from 48,406 to 52,615 cycles, and its watchdog from 73,000 to 79,000.

With the old cases mutant 28 survives again (``signoff run signoff/cqm_lp.toml --only design,bench,mutants`` on a copy of the tree at the release-1.3 commit). An uncommitted debug copy of the RTL planted four ``is_llc`` faults in each of the twelve comparators of each level: with the new cases all 48 fail the match run at ``cqm`` and at ``cqm_lp``, and with the old cases the EtherType fault survives in all twelve and the two DSAP faults in eleven.

Mutant draws
------------

The default draw is sign-off's, at run 11. Seed 5 is our own run of ``signoff run CONFIG --only design,bench,mutants --seed 5 -j 4`` at commit ``51aeb17`` and later, whose RTL, bench and cases are those of run 11.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - All (26 of 30 needed)
     - Control (14 of 20)
     - Survivors
   * - ``cqm``, default (run 11)
     - 30
     - 20
     - none
   * - ``cqm``, seed 5
     - 28
     - 19
     - 1 (``cqm_queue_wbuf`` lookup term stuck at 0), 2 (``first_read`` never reset), 93 (``last_capture`` never reset), the three of release 1.1 that change no output (``runs/05_mutant_draws.rst``)
   * - ``cqm_lp``, default (run 11)
     - 30
     - 20
     - none (mutant 28 killed by the match run)
   * - ``cqm_lp``, seed 5
     - 27
     - 20
     - 2 and 20, the same two write-buffer and pass-control mutants as survivors 1 and 2 at ``cqm``, and 11 (``u_bank0.read1_q`` stuck at 1)

Survivor 11 of ``cqm_lp``'s seed 5 clocks bank 0's capture flops of macro 1 in every cycle. Sign-off's proof judged it equivalent in a run on the same RTL with the bench as it stood before the latency change, and left it undecided in our two runs with the bench of run 11, both on a machine busy with other runs. It changes only what the flops hold in cycles where no step uses them, by our reading of ``cqm_rule_bank``, and we found no test for it.

The comparison with release 1.1
-------------------------------

The comparison of release 1.3 stopped judging a run at the first difference after a stall of 40 cycles or more with ``cls_ready`` low. This left the ``release`` run unjudged after cycle 2,710. It judged the pop port, the release channel and the backlog only in the ``queues`` run and the random runs, and it did not judge ``REG_CONFIG`` writes near a reset. Part of the "known limit" was the harness itself: it replayed the header stream at the recorded times, so after the stall ``cqm_lp``, which takes the beats a few cycles later, saw a mix of beats, and from cycle 2,843 on the fourth frame of every pass was one that release 1.1 never classified.

What changed:

- The replay holds the header and pop sources until its own design takes each transfer, and keeps the recorded gap after it. A run counts only if the replay of release 1.1 reproduces its recording line for line, and all do.
- Results are compared one by one and in order in every run. Each must be exactly 3 cycles after release 1.1. A stall of 40 or more cycles opens a reach in which 6 is allowed as well. The reach closes at the first 3-cycle result after a 6-cycle one, or 300 cycles after the stall's end when no result came 6 cycles late. Any other lateness fails.
- Every run judges the pop response, ``pop_req_ready``, the release offer, ``bklg_bytes`` and ``cls_ready`` at the results' lateness, and ``hdr_tready`` and ``scan_out`` in the same cycle. A run with 6-cycle results is replayed a second time with ``cqm_lp``'s pops and release ready moved by 6 from the first such result, and there the outputs must follow release 1.1 exactly 6 cycles later.
- A frame that meets a refill of its flow's bucket in the 3 cycles by which ``cqm_lp`` is later can be policed differently, because the refill counter runs free. The comparison accepts such a difference only when a refill of the frame's own flow falls in its 3-cycle window, lists that flow's outputs as a span until its queue is empty in both, and judges the order of every other flow. The interface specification now states this case.
- In every run the handles that each flow's pops return and the releases with their causes must come in the same order, whatever their timing. A pop response or release in the 3 cycles before a core reset is lost to the reset in ``cqm_lp``, as a result is, and is counted instead. The first full run at commit ``3cf8f9a`` failed on two such releases (random runs 17 and 31, 3 and 2 cycles before a reset).
- ``REG_CONFIG`` writes within 64 cycles of a core reset are counted, and the register checks judge them. The bench runs hold 6, all judged. The random runs hold none, because their commands stop about 160 cycles before a reset.

The broken copy ``tests/faults/lp_result_after_stall.patch`` drops the sixth result loaded after a stall of 48 or more cycles. Only the ``release`` run has such a stall, and the comparison fails there::

   result 9bcb5c60 (flow 3, length 905) at cycle 2776 in release 1.1, cqm_lp gives (2783, 9, 'a6dafc7c', 1373) next

The comparison of release 1.3, run on the bench runs with that copy, passed ("release up to cycle 2710 (the known limit)"). The outputs check within a reach failed as it should on a replay whose pops were moved by 7 cycles instead of 6 (the message names the 6 that the check expects)::

   pop response differs in cycles 3734 to 3736 within a stall's reach (release 1.1 11492067b51b0, cqm_lp 0000000000000 6 cycles later, pops moved by 6)

``make lp-compare`` in run 11 (44 runs, 538 s on 4 threads) passed::

   compared 19642340 core cycles in 44 runs: 415121 classification results (229707 to the primary flow), 10 lost to a core reset within 3 cycles of it, 316330 register accesses
   pop responses and releases in the 3 cycles before a core reset, which cqm_lp loses to it: 2
   lateness of cqm_lp results, cycles: 3 x414772 outside a stall's reach; 3 x7, 6 x342 within the reach of 1 stalls
   spans listed and not judged cycle by cycle: 5; REG_CONFIG writes within 64 cycles of a core reset: 6, all judged
   LP COMPARE PASS: 44 runs, every result in order, 3 cycles later or 6 within a stall's reach (538 s)

The one stall is the ``release`` run's, 501 cycles from cycle 2,203. Its results are 6 cycles late from cycle 2,776 to the end of the run, and the second replay judged the outputs over the 10,430 cycles from the reach's settling to the end, all equal. The five listed spans are the policer run's two refill cases (flows 5 and 6 from cycles 37,519 and 37,584, until their queues are empty near cycle 41,400), with the pop response, release offer and backlog of those flows. ``make lp-compare-fault`` found all three broken copies different, the first two in both random runs of the short form and the new one in the ``release`` run.

Run 11: make signoff and make release
-------------------------------------

Run 11 is ``make signoff SIGNOFF_OPTIONS=--record`` in one piece, uninterrupted, from a clean clone of commit ``f42ba33`` with ``build/`` linked to a new empty folder, followed in the same checkout by ``make release`` over the four levels. A first start at commit ``3cf8f9a`` was stopped after about 20 minutes, in its first sign-off runs, when our own full comparison on that commit failed on the two releases lost to a core reset (above); its folder was emptied for run 11.

The four layouts came out bit for bit as released, and every checksum held: the rebuilt release-1.0 base (``eco/release_1_0.sha256``), the release-1.1 peak-rate revision (``eco/peak_1_1.sha256``), the release-1.2 grade (``eco/grade_135_1_2.sha256``) and the release-1.3 ``cqm_lp`` (``eco/low_power_1_3.sha256``). All four levels give SIGNOFF PASS, and every own check passed::

   SIGNOFF PASS cqm: 32 passed; not applicable: levels, record
   SIGNOFF PASS cqm_peak: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cqm_135: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS cqm_lp: 32 passed; not applicable: levels, record
   MAKE SIGNOFF PASSED

Every figure of ``runs/signoff.csv`` is unchanged, and the record gains ``bench_lone_frame_cycles`` at each level (77, and 80 at ``cqm_lp``). At ``cqm_lp`` coverage is 100% of lines and branches, the mutants 30 of 30 and 20 of 20, and the faults 6 of 6, the new copy among them. Setup, hold, power and drop are those of run 10 (``cqm_lp``: +1.077 ns, +0.086 ns, 78.13 mW, 0.112%).

Times and memory. The sign-off runs went two at a time with seven threads each. The whole machine's memory in use and the resident memory of each sign-off run's processes, summed, were sampled every 15 seconds (``scripts/memory_log.py``).

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Time
     - Peak memory of the run
   * - Four layouts side by side
     - 03:18
     - 03:27
     - 9 min
     -
   * - Sign-off of ``cqm``
     - 03:27
     - 04:24
     - 57 min
     - 18.5 GB
   * - Sign-off of ``cqm_peak``
     - 03:27
     - 04:27
     - 60 min
     - 19.5 GB
   * - Sign-off of ``cqm_135``
     - 04:24
     - 05:20
     - 56 min
     - 18.4 GB
   * - Sign-off of ``cqm_lp``
     - 04:27
     - 05:24
     - 57 min
     - 18.9 GB
   * - Own checks, ``make lp-compare`` among them (9 min)
     - 05:24
     - 05:52
     - 28 min
     -
   * - ``make signoff`` in all
     - 03:18
     - 05:52
     - 2 h 34 min
     - 36.7 GB on the machine (04:45, ``cqm_135`` and ``cqm_lp`` side by side)
   * - Release run of ``cqm``
     - 05:52
     - 06:17
     - 26 min
     - 14.4 GB
   * - Release run of ``cqm_peak``
     - 05:52
     - 06:16
     - 24 min
     - 17.7 GB
   * - Release run of ``cqm_135``
     - 06:16
     - 06:44
     - 28 min
     - 15.3 GB
   * - Release run of ``cqm_lp``
     - 06:17
     - 06:48
     - 31 min
     - 13.8 GB
   * - ``make release`` in all
     - 05:52
     - 06:49
     - 57 min
     - 29.9 GB on the machine (06:06, ``cqm`` and ``cqm_peak`` side by side)

``make release`` then ran the release bars on the four layouts in the same checkout, with the record that run 11 had written, two levels at a time. Every level passed, the record 23 of 23 at each, and the run ended in ``RELEASE PASSED``::

   SIGNOFF PASS cqm: 33 passed; not applicable: levels
   SIGNOFF PASS cqm_peak: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cqm_135: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS cqm_lp: 33 passed; not applicable: levels
   RELEASE PASSED

Two sign-off runs side by side stayed below 37 GB of the machine's 47 GB, and one took at most 19.5 GB, so two at a time remains the make file's setting.

The check lines of the four sign-off runs are in ``runs/signoff_*.txt`` and those of the release runs in ``runs/release_*.txt``.

Not run or open: the seed-5 draws are our own runs, not part of run 11. Survivor 11 of ``cqm_lp``'s seed 5 is listed above. CI (``.ci/run``, empty HOME) passed in a clean clone of ``f42ba33`` in 20 minutes 5 seconds, beside run 11's layout steps.
