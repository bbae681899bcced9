Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second round of cases was raised later against the plan as it stood. The late change of release 1.1, the 135 MHz grade of release 1.2 and the two-step rule read of release 1.3 had the same review. Each row gives the failing case, its severity, what changed, and the bench run (``+test=NAME``) or layout run that covers it. Bench runs are in ``tb/cqm_tb.sv``, layout runs in ``runs/``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One flow popped at cycles 0, 2, 4. With the next pointer sent back through head flops at the inner corner, the loop takes 3 to 4 cycles and the third pop reads a stale head.
     - serious
     - The next pointer goes from the capture flops straight to an address multiplexer at both macros in one cycle, and both macros are reserved for that cycle.
     - Pipeline model ``model/queue_pipeline.m``; ``queues`` (same-flow pops every other cycle, spacing and latency)
   * - 2
     - An enqueue behind a one-descriptor queue waits for its link write while a pop of that queue reads the stale next field, so the new frame is lost and a descriptor is freed twice.
     - serious
     - Every read takes any waiting write to its index. A link write whose target was freed is dropped and the new descriptor becomes the head.
     - Pipeline model; ``queues``
   * - 3
     - Alternating pops of two flows in one macro every cycle. Reads always win, so free-list writes pile up without bound.
     - serious
     - A free cache in flops for each macro, a write buffer of stated depth, and ``pop_req_ready`` falling when the pop's macro cannot take its write.
     - Pipeline model; ``queues`` (alternating pops in one macro with enqueues)
   * - 4
     - A control reset while a commit waits for its slot. The bridge restarts, takes the commit's late acknowledge as its next write's, and the next staging write overwrites the buffer before the row is written.
     - serious
     - The commit's acknowledge waits until the row is written. The core exports a busy level that the bridge must see low through a refilled synchronizer after its reset.
     - ``ctl_reset``, ``core_reset``
   * - 5
     - A rule committed to row 63 under traffic while a pass is in flight. A valid bit read at compare time pairs the stale word with the new valid bit.
     - serious
     - Each valid bit is read with its row and travels with the word.
     - ``commits`` (commit to the last row under full traffic)
   * - 6
     - A slot between every two passes makes a pass 65 cycles, and the throughput figure reads 16.25.
     - serious
     - A slot is taken only when a command waits. The throughput figure is measured with an unchanging table, and the plan states the loss per command.
     - ``workload`` (``frame_cycles``); ``commits`` (``frame_cycles_commits``)
   * - 7
     - With rule i in bank i / 64, a pass visits rules 0, 64, 128, 1 and so on, and equal-priority rules 3 and 65 resolve to 65.
     - serious
     - Rule i lives in bank i mod 3, row i div 3. Within a cycle the lower bank wins, and a later row needs a strictly higher priority.
     - ``match`` (ties within a row and across rows)
   * - 8
     - A 1,600-byte frame on a policed flow conforms in the base revision and is always released in the peak-rate revision, whose bucket never holds more than 1,522 bytes.
     - minor
     - Kept as the requirements state. The specification states the outcome, and the integration notes raise it with the pending approval of peak-rate byte counting.
     - ``policer`` (2,047-byte frame) in both revisions
   * - 9
     - The match and register sites packed to about 88% before the clock tree and repair.
     - serious
     - Configuration registers live in their units, the rule word is not registered again at the match site, and every site is budgeted at no more than 65%.
     - Global placement run, site densities
   * - 10
     - 30 um capture channels carry about 266 nets against 142 tracks.
     - serious
     - A shared 64-bit write bus, channels of 80 um trimmed at global route, and queue macros back to back with the banks.
     - First global route, overflow at the channel mouths
   * - 11
     - With a 256-bit write path, bank 0's traffic up the north strip is 613 nets against about 700 tracks.
     - serious
     - A commit writes one macro per cycle over a shared 64-bit bus in a four-cycle slot.
     - First global route, congestion in the north strip
   * - 12
     - The flop estimate of 5,400 left out the parser, merge, counters and configuration, so the outline was undersized.
     - minor
     - The outline is derived from the measured scan netlist at RTL freeze, and cells and flops are counted per unit at D = 2, 4 and 5.
     - First synthesis record
   * - 13
     - SRAM inputs need up to 1.38 ns of hold at the slow corner, not about 1 ns.
     - minor
     - The plan states the figure, and hold repair pads the SRAM inputs.
     - Hold slack at both corners in the first full pass

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A frame is enqueued into an empty flow while its descriptor write waits behind a pop in the same macro. A pop of that flow in the next cycle reads the descriptor from the macro and returns the handle and length of the frame that used it before.
     - serious
     - Every read of a descriptor takes all the fields of a waiting write to that index, not only the next field.
     - Pipeline model; ``queues``
   * - 15
     - A control reset clears the bridge's address and data flops while the core still executes the request, so a waiting commit of rule 100 overwrites rule 0.
     - serious
     - Payload flops in both directions have no reset and load only when a new transfer starts.
     - ``ctl_reset``
   * - 16
     - A core reset clears the staging buffer and the valid bits while a commit waits, and the commit then installs an all-zero rule as valid.
     - serious
     - Each staging word has a loaded flag cleared by core reset. A commit with any flag clear reports an error, writes nothing and leaves the valid bit unchanged.
     - ``core_reset``
   * - 17
     - The outline is frozen on the base netlist, and the peak-rate logic then pushes the queue site past its density budget with no way to move the floorplan.
     - serious
     - The peak-rate netlist is synthesized and placed on the same floorplan before the outline is frozen.
     - Peak-rate placement run

Release 1.1
-----------

This review read the plan's release 1.1 section against the release-1.0 RTL, the interface specification, the integration notes, the spare groups and the port constraints. It found the release logic sound: while valid is high the offer is always the FIFO's head, so the change is a transfer on valid and ready in the same cycle and a clear only when the FIFO is left empty. The faults were in how the change would be tested, routed and timed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The burst builder registers its ready from valid. Release 1.1 keeps valid high in the next cycle, and the bench's release monitor fails it with "valid high in two cycles in a row", as does the unit test of release offers and any run where an offer waits.
     - serious
     - ``rtl/``, ``tb/`` and the models hold release 1.1, and the monitor and those tests follow the specification: valid and payload held until taken, order kept, no handle twice. The release-1.0 RTL stays buildable as a patch, as the start of the metal-only change.
     - ``release``, whose second half drives the four receivers, and the release monitor. The receivers failed on the release-1.0 RTL (``runs/06_release_1_1_verification.rst``).
   * - 19
     - An always-ready receiver takes every release-1.0 offer at its first edge, so it passes 1.0, and a 1.1 channel that idled a cycle after each transfer would pass the other three receivers.
     - serious
     - A fourth receiver fills the FIFO with ready low and then holds ready high from cycle t.
     - ``release``, rate case: the four handles leave in cycles t to t + 3 (release 1.0 gives t, t + 2, t + 4 and t + 6).
   * - 20
     - The incremental router on the rebuilt routed database also moves untouched neighbours and clock trunks whatever their wire type, and lowering the top routing layer stops at the old guides, so routing the change alters Metal4 and Metal5 wires and the held layers fail.
     - serious
     - The untouched wiring is held explicitly as special wiring in a session read from the DEF, only the changed nets are routed, on Metal1 to Metal3, and they are spliced in.
     - ``[frozen]`` check with the held masks in the ``cqm`` sign-off run of the change (``runs/07_eco_release_1_1.rst``), which lists every changed mask.
   * - 21
     - ``pop_rel_ready`` at 3.05 ns after the mean clock arrival leaves about 4.6 to 4.8 ns at the slow corner through gates sized for a flop's output, and at the fast corner the shortest new path (about 0.1 to 0.15 ns) falls short of the 0.2 to 0.25 ns of hold need. No cell may be added or resized.
     - serious
     - The rewired nets are timed at both corners on the rebuilt database before routing, the tap is chosen from those figures, and the nearest spare inverters are the only hold delay.
     - Sign-off slack of both modes at three corners on the layout of the change, with the worst new path named (``runs/07_eco_release_1_1.rst``).
   * - 22
     - The Murphi model of the queue messages takes a release from the registered offer and ready, as release 1.0 did, and its seeded fault (valid kept high) is now the specified behaviour, so it checks the old channel and can no longer catch its fault.
     - serious
     - The model takes a transfer with valid held, and its seeded fault becomes a transfer judged from the registered ready, which sends a handle twice.
     - ``make model`` and ``make model-faults`` on ``model/queue_messages.m``. The counterexample is a directed step of the ``release`` run.

Three minor remarks went into the plan without a row of their own. The peak-rate patch is renewed against the 1.1 sources, because it no longer applies at the ``CQM_ID`` lines. The ``REG_ID`` field is folded into the register read-back, so its gates were to come from the spare groups in the register bridge band. The read-back logic was placed above that band, so they come from the group nearest to it (``runs/07_eco_release_1_1.rst``). The change is judged as level ``cqm``, with the locked limits of that level as they are, because a sign-off configuration must include the locked limits of its own name.

Release 1.2, 135 MHz grade
--------------------------

This review read the plan's section on the 135 MHz grade against the requirements, the plan as it stood and the kit's Liberty figures, and looked for faults against the budgets in function and scan shift. It found these sound: the queue manager's pointer loop (about +2.5 ns with a macro offset of 0.5 ns), the SRAM input hold at the fast corner (the need falls to about 0.19 ns), the scaled port budgets, the insertion limit with an early macro branch, and scan shift at 40 ns. It raised four serious faults and one minor one, its findings 19 to 23, which are rows 23 to 27 below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - The buckets refill per core cycle, R every 16 cycles. A flow set for 20 Mbit/s at 115 MHz (R = 89) is policed at 23.5 Mbit/s at 135 MHz, 17.4% over, while ``REG_ID`` reads the same in both grades and the plan said that software need not know the grade.
     - serious
     - The interface specification and the integration notes give the rate at both core clocks. The driver scales every rate by the core clock, which it takes from the chip's variant.
     - Rate table of the integration notes at both clocks (section "135 MHz speed grade"). ``policer``, which measures the refill in cycles and is unchanged, since the testbench is locked for the grade.
   * - 24
     - An early macro branch or new site regions written into the shared clock-tree or floorplan scripts change the rebuilt release-1.0 layout. The ``[frozen]`` table of the release-1.1 change compares against that same rebuild, so it still passes. The peak-rate layout moves in the same way.
     - serious
     - The grade's settings stand in ``eco/grade_135.patch``, which ``make g135-TARGET`` applies to a copy of the tree in ``build/g135``, and in the grade's own files (its constraints, the macro clock script, its sign-off configuration). The scripts of ``cqm`` and ``cqm_peak`` are untouched. The rebuilt release-1.0 layout keeps its checksum, and the release-1.1 peak-rate layout gets one.
     - Both checksums, checked by ``make signoff`` after all three layouts are built (``r10-check``, ``peak-check-frozen``; ``runs/09_grade_135.rst``).
   * - 25
     - A link-write enable registered next to its macro must be decided a cycle earlier, so it misses a pop that frees its target in that cycle, and a descriptor is lost or sent twice. Equivalence of a netlist with its RTL cannot see this, and the locked bench's short runs need not reach it.
     - serious
     - An RTL change for the grade is a patch in ``eco/`` that make applies to a copy. It runs in lockstep with the release-1.1 RTL, every output compared in every cycle from reset, under the bench's stimulus and long random traffic with both resets, and a patch of the queue pipeline goes through its Murphi model again. The grade has no RTL patch.
     - None needed: the grade builds the release-1.1 RTL unchanged, since no path asked for an RTL step (``runs/09_grade_135.rst``). With a patch, the lockstep run and ``make model`` on the patched pipeline.
   * - 26
     - With outline and macros frozen, the plan's estimates left the sites near 66% before upsizing, and "a site that no longer fits moves" has nowhere to go. The base sites measure at most 58.6%, about six points below the budget.
     - serious
     - Each site is measured on the release-1.1 placement first and tracked through repair. A site that reaches 65% has its region redrawn within the fixed outline and macros, or its channels trimmed, before any RTL step.
     - ``make g135-check-stages``: the floorplan check after placement, the tree and global routing. The sites read at most 59.7% on the scan netlist, and the grade's repairs take at most 2.6 points more of a site than the base's at the same stage (``runs/09_grade_135.rst``).
   * - 27
     - The capture flops are scan flops with 0.29 to 0.34 ns of setup at the slow corner, so the worst queue macro read needs 7.67 ns plus about 0.1 ns of derate on the macro branch against 7.40 ns, and an offset of 0.3 ns falls short. The enables timed at placement left out ``A_REN``.
     - minor
     - The offset is derived from the timer's read slack on the placed design, with the macro on its capture leaf and 0.25 ns in hand, and built after the tree from a tap higher in the tree through a buffer of its own, with every tap's figures printed. Before the tree the macros' clock pins carry an ideal latency of -0.45 ns. ``A_REN`` is timed at placement with ``A_MEN`` and ``A_WEN``, and the capture hold at the fast corner is reported.
     - ``make g135-clock-report``: offsets of 0.50 and 0.36 ns at the slow corner, read setup +0.452 and +0.353 ns, capture hold +1.977 and +2.086 ns at the fast corner, enables at least +1.8 ns (``runs/09_grade_135.rst``).
   * - 28
     - Found in the first sign-off run of ``cqm_135``, not by the review: the testbench expects every register acknowledge 8 to 10 control edges after the request, a window worked out for a 115 MHz core clock. At 7.40 ns the four core cycles of the crossing take 5.2 ns less, and some acknowledges come after 7 edges, so every run of the locked bench fails on the unchanged RTL, and coverage, mutants, gate simulation, power and drop of ``cqm_135`` are not judged by sign-off.
     - serious
     - The bench is no longer locked, while the generated cases stay as they are. It derives the acknowledge window from the two periods it runs with, by the rule of the interface specification (Register port): 8 to 10 control edges at 8.70 ns, as before, and 7 to 9 at 7.40 ns. A rule command's bound comes from the same stages (40 and 35 edges, where the bench had a fixed 42). An access started 17 or more core cycles after a core reset is also held to the bound of a simulation, in which a synchronizer never takes the later edge (8 edges at both clocks), because the window alone passes a crossing one edge longer. The RTL is unchanged.
     - Sign-off's bench at both periods (``cqm`` at 8.70 ns, ``cqm_135`` at 7.40 ns) and CI (the bench check at 8.70 ns, ``make g135-bench`` at 7.40 ns). ``make ack-faults``: copies of the RTL whose crossing is one control edge longer or shorter fail every run at both clocks, the longer one only by the simulation bound. Sign-off plants both copies as faults at ``cqm`` and ``cqm_135`` (``runs/10_release_1_2_1.rst``).

Release 1.3, two-step rule read
-------------------------------

This review read the plan's section on the power recovery, as first written with a screen on macros 0 and 2, against the requirements, the match path's unit specification, the locked testbench and the workload's table in the reference model. It found the classification itself unchanged by a screen, and the valid bit's travel, the reset and the scan rules sound. It raised two serious faults and three minor ones, rows 29 to 33 below. The plan's section was rewritten with each fix, and its read rates were worked out again from the model.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - On the workload, 52 of the 192 rules test only ports or VLAN and PCP, and nearly every source prefix of /22 or shorter covers all of the workload's sources. In passes of four keys a screen on macros 0 and 2 passes 50% of the bank rows, so the banks would draw 40.5 mW and the block about 80 mW, against the 76 mW first planned.
     - serious
     - Step A reads macros 2 and 3, which hold every enable, the prefix lengths and the small fields. Step B reads macro 0 only for a rule with a prefix length and macro 1 only for one with a port test. By the model that reads 8.38 macros a cycle, 16.3 mW below release 1.1, and the target becomes 80.0 mW.
     - Sign-off's power goal at ``cqm_lp``: 78.1 mW in run 10. ``make lp-read-rates`` (the model's rates) against the bench's count of reads on the workload run (``make lp-compare``): 48.4% and 31.0% of bank rows by both (``runs/11_release_1_3.rst``).
   * - 30
     - With k = 3 and a slot that waits until step B has left pass P, a commit costs 7 cycles and a read-back 4. The commits run then exceeds its tolerance of 10 cycles per 320 frames after four commands, the worst commit takes 72 cycles against the bench's bound of 69, and results drift to 2k late.
     - serious
     - Each slot is split along the two steps: macros 2 and 3 between two passes' step A, and macros 0 and 1 exactly k cycles later between the same passes' step B. A commit costs 4 cycles and a read-back 1, as before, and k is at most 3.
     - The locked ``commits`` run, with its figure (16.31 cycles a frame, as in release 1.1) and every acknowledge bound, on ``cqm_lp``. ``make lp-compare``, with commands to rows 0 and 63 under traffic, and ``make lp-compare-fault`` on a copy that writes all four macros in step A's slot, which sign-off also plants as a fault.
   * - 31
     - A flop next to the macros behind the result register at the match site adds a cycle, since the row reaches the capture flops two cycles after it is presented, so k becomes 4.
     - minor
     - The step-A result is registered at the match site and drives the enables of macros 0 and 1, as ``bank_rd_en`` does over about 0.9 mm.
     - ``make lp-paths`` at placement: +4.22 ns from the read requests to the enables of macros 0 and 1. Sign-off's setup at ``cqm_lp``: +1.077 ns in run 10.
   * - 32
     - Read literally, "the next set closes k cycles earlier" sends a key accepted in cycle S - 1 to the following pass, so its result comes 64 + k cycles later, not k.
     - minor
     - The next set still closes in cycle S, and step B keeps its own copy of the held set's address and port fields, taken three cycles after the held set.
     - ``make lp-compare``: every classification result exactly three cycles later than in release 1.1, 415,064 results in 44 runs.
   * - 33
     - The bench's tail delays of 72 to 75 cycles put a decision from two cycles after a pop's decode to one before it. With k = 3 they fall two to five cycles after, so two queue-manager collisions (a frame linked behind another, and the free-cache refill) go unreached on ``cqm_lp``, and coverage and mutants of unchanged logic can lose them.
     - minor
     - The bench takes each level's classification latency from its design file, as it takes the clock periods, and moves the timed pops and waits of the cases by the difference to the latency they were written for. The pop schedules that meet frames still being sent start as much later. A lone frame must be queued exactly that latency plus the queue manager's 6 cycles after its last beat, so a bench built for the wrong latency fails.
     - Sign-off at ``cqm_lp`` in run 11: coverage 100% of lines and branches, the write-buffer hit of a pop included, and the lone-frame figure 80 cycles (77 at the other levels). Mutant 28 of the default draw, the LLC term of step A's EtherType test, is killed by the match run's LLC and Ethernet II frames against EtherType and DSAP rules in every bank and held-key slot (``runs/12_release_1_3_1.rst``). Closed.

Run 11 (``runs/12_release_1_3_1.rst``) closes row 33, whose sweeps the bench now moves by the level's latency, and the survivor of row 33's cover, mutant 28, which the match run's LLC frames kill. It repeats the covers of rows 29 to 32 on the unchanged layout of ``cqm_lp``: 78.13 mW on the workload (row 29), the ``commits`` run and ``make lp-compare`` with its broken copies (row 30), +1.077 ns of setup (row 31), and every result in order, 3 cycles later or 6 within the reach of a stall, over 415,121 results in 44 runs (row 32). It also confirms the consequence of the later results that the interface specification gives for a stall behind the policer, and adds the one for a refill of a flow's bucket.

Release 1.4, 2,048 descriptors
------------------------------

This review read the derivative's plan against the requirements, the interface specification, the queue manager's RTL, the floorplan scripts and the SRAM Liberty and LEF figures. It found the read path's arithmetic sound (8.07 to 8.56 ns needed of 8.70 ns, an early macro clock of 0.3 to 0.5 ns covering it, at least 2.64 ns of read at the fast corner for the capture flops' hold, and about 6.8 ns from a pointer bit to the enables). It raised four faults, rows 34 to 37 below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - The plan held the derivative cycle for cycle equal to release 1.1 while at most 1,024 descriptors are in use. Queue 600 frames, drain them and queue 600 again: release 1.1 runs out of never-used indices in a bank after 512 allocations and reads its free list back, which the derivative, whose counters last to 1,024, does not, so the write buffers, ``pop_req_ready`` and the pop timing differ and a correct derivative fails the comparison.
     - serious
     - Cycle equality holds only until release 1.1 leaves its never-used indices, and after that each flow's handles, lengths and release causes come in the same order, with the same acknowledge for every access. The RTL showed that the boundary lies earlier than the first read of a free list: once one bank of release 1.1 has given out its 512 never-used indices, release 1.1 allocates from the other bank and the write buffers fill differently. The interface specification gives that boundary, and the four outcomes that timing alone decides after it.
     - ``make 2k-compare``: 44 runs, 4,896,927 core cycles compared cycle for cycle and, after the boundary, 717,267 decisions, 429,224 pops, 270,964 releases and 233,654 acknowledges in order. ``make 2k-compare-short`` in CI, release 1.1 against itself (``make 2k-compare-self``), and four broken copies found by ``make 2k-compare-fault`` and planted by sign-off.
   * - 35
     - The planned cases reach indices 1,023, 1,024 and 2,047 only as first allocations from the high-water counter. A free cache entry or a list head left at the base's width, or a refill that takes the next field at its old bits, turns a popped index 700 into 188, and the next enqueue takes a descriptor that still holds a queued frame. No planned case freed and reused an upper index.
     - serious
     - The limits run fills all 2,048 descriptors, drains every flow, fills them again through the free caches, spills and refills and drains again, with every handle, ``REG_QCOUNT`` and ``REG_FREE_COUNT`` checked. Broken copies with each widened index or count one bit narrower must each fail the bench.
     - ``make 2k-bench-faults``: 34 broken copies, each failing the bench. ``make 2k-bench-indices``: the limits run uses all 1,024 words of both banks and takes 1,023 and 1,021 words of the upper halves back through the free lists. Sign-off's coverage at ``cqm_2k``: 100% of lines and branches.
   * - 36
     - At 51% and 1.5 to 1.7 to 1 the south arm has 749 to 798 um of core, and bank 2 with a 1024x64 macro on it is 741.5 um tall, which leaves 7 to 57 um under the notch's south edge for the backlog registers (144 um in the base). Moving queue macro 1 into the west column leaves about 74 um for the parser band.
     - serious
     - The outline is set at 51% of the measured scan netlist and grows only by what a placed trial needs to keep every site within 65%, with the figures recorded. The locked ceiling is what 49% gives (4,059,000 um2).
     - The trial of run 12 (``runs/13_release_1_4.rst``): a 1.5 to 1 box at 51.0%, sites at 57.1 to 59.0% on the scan netlist, five macro placements judged by their global route. Sign-off's die area 3,968,057 um2.
   * - 37
     - As first written, the frame counts shared the reset value of 2,048 with ``REG_QLIMIT`` and ``REG_FREE_COUNT``. After a core reset the count then equals the limit, and every conforming frame is released with cause 2.
     - serious
     - The frame counts reset to 0, and the limit and the free count to 2,048.
     - The ``core_reset`` run at ``cqm_2k``: a reset after 1,500 frames of a fill, every count read at 0 and the limits and the free count at 2,048, then a fill to 2,049 frames and a drain. The bench's register checks judge every count against the frames held.

Later defects
-------------

Rows 38 to 41 are defects of the design and its build that the reviews above did not find.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - ``REG_QLIMIT`` 9 is 0 and ``pop_rel_ready`` is held low. Four releases of flow 9 fill the release FIFO, and a fifth frame of flow 9 waits at the head of the frame FIFO. A spill needs no frame waiting, so the descriptors freed by pops of flow 14 fill both free caches to 8, the cache stall holds every pop at decode and ``pop_req_ready`` stays low. The last two accepted pops get no response until ``pop_rel_ready`` rises.
     - serious
     - A cache spills when it holds 4 or more indices, its macro has no refill in progress, its write buffer holds fewer than 2 entries and no enqueue of that cycle uses the macro. A waiting frame does not hold the spills back.
     - ``queues`` run: pops continue with the release channel held (``pops_behind_full_release``), and the ``release`` run's held-channel case. The cache stall keeps a cover of its own: the ``queues`` run fills a free cache to 8 while a link write holds its spill back (``fill_free_cache``).
   * - 39
     - ``core_rst_n`` falls a few tenths of a nanosecond before the ``core_clk`` edge at which a commit of rule 100 writes macro 2 of bank 1 at row 33. The reset clears ``bank_row``, ``bank_wr_en`` and the staging words at once, and they reach ``A_ADDR``, ``A_WEN`` and ``A_DIN`` with no flop between, inside the macro's setup and hold window. The macro can write row 32, 1 or 0, or a macro that was not being written, with data partly zero. A reset during a pass meets the macros in the same way.
     - minor
     - A second core reset of ``cqm_reset_sync``, whose assertion is also synchronized to ``core_clk``, clears the slot step counter, ``bank_rd_en``, ``bank_row`` and ``bank_wr_en`` in ``cqm_pass_ctrl`` (at ``cqm_lp`` also step B's flops and the match array's step-B read requests) and the staging words in ``cqm_regs``. A reset changes no row but the one that a cut commit was writing.
     - ``core_reset`` run: reset asserted between ``core_clk`` edges during a commit slot and during a pass, with the testbench check that the rule macros' inputs change only at a rising ``core_clk`` edge (``tb/cqm_tb_pins.sv``, in the benches that make builds at every level; the sign-off command's bench takes no check inside the design).
   * - 40
     - ``make peak-src`` applies ``eco/peak_rate.patch`` with no fuzz. Two of its fourteen hunks, both in ``model/gen_cases.py``, fail once the case generator has the depth cases of release 1.4, so the peak-rate layout, ``make signoff`` and ``make release`` stop. CI builds no peak-rate copy and passes.
     - serious
     - The patch is renewed, and CI builds every level's patched copy, so a patch that no longer applies fails CI.
     - ``make ci`` builds every level's patched copy (``ci-peak`` beside ``ci-g135``, ``ci-lp`` and ``ci-2k``). Before the renewal ``ci-peak`` failed on the two hunks.
   * - 41
     - ``core_rst_n`` falls about 2 ns after a ``core_clk`` edge and rises about 4 ns later, before the next edge, in the second cycle of a commit slot of rule 4 (bank 1, row 1). The reset copy was the synchronized reset ORed with the second of two flops that sample it, and for a reset that sees no edge while low the two inputs switch in opposite directions at the same edge, so the copy never asserts. The staging words keep their values, ``bank_wr_en`` and the slot step stay set, and the next pass writes rule 4's second word into row 0 to 63 of macro 1 of bank 1.
     - serious
     - The copy is the second flop alone, so it asserts for every core reset and moves only just after an edge. It releases two edges after the rest of the core, before the core takes an access or starts a pass.
     - ``core_reset`` run, pulses between edges (``pulses_between_edges``): pulses at three points of the period, with ``REG_STAGE`` read as 0 after each, a staging write raised at once after the release, and commits of rule 4 cut in each write cycle of their slot, followed by a pass and read-back of rules 1, 43, 97 and 190 of bank 1. On the earlier copy the staging words keep their values and the kept rules read rule 4's words. Sign-off's fault list puts the earlier copy back (``tests/faults/reset_copy_or.patch``), and the bench must fail it.
