CQM release notes
=================

Release 1.4.1
-------------

Release 1.4.1 mends the reset copy of release 1.4 in every level. A core reset that no ``core_clk`` edge saw low never asserted the copy that clears the flops driving the rule macros' pins and the staging words, so the staging words kept their values, and a commit cut in its slot kept its write enable for the next pass, which then wrote the cut word into every row of one macro. The copy is now the second of two flops after the synchronized reset. It asserts for every core reset, however short, moves only just after a ``core_clk`` edge, and releases two edges after the rest of the core, before the core takes a register access or starts a pass (plan, Clocks and resets). Software sees no change. Outlines, pins, pin order, macro placement, supply grids and ``REG_ID`` do not change.

The ``core_reset`` run gains core reset pulses that no edge sees, in each write cycle of a commit slot, followed by a pass and a read-back of the other rules of the bank, and a check of ``REG_STAGE`` after each pulse. It fails on the RTL of release 1.4, and each level's sign-off fault list puts the earlier copy back. The layout flow now holds each input port's own buffer out of its repairs, and repeats the final repair with a wider margin while slew or capacitance misses remain after routing. Every level is laid out again in full.

The figures below are from run 15 of ``runs/15_release_1_4_1.rst``: ``make signoff`` in one piece from a clean clone of commit ``f97d7e0`` on an empty build folder, followed by ``make release`` over the five levels on its layouts. The five levels give **SIGNOFF PASS**, every own check passes, and the five DEFs equal those of a first build at commit ``8ac6b76``, whose checksums ``make signoff`` holds. ``make release`` passes at all five, the record 23 of 23 at each. Release 1.4.1 is the commit that records both runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Core clock
     - Setup
     - Hold
     - Power
     - Drop
   * - ``cqm``
     - 8.70 ns
     - +1.040 ns
     - +0.073 ns
     - 95.3 mW
     - 0.12%
   * - ``cqm_peak``
     - 8.70 ns
     - +0.943 ns
     - +0.088 ns
     - 96.7 mW
     - 0.21%
   * - ``cqm_135``
     - 7.40 ns
     - +0.146 ns
     - +0.068 ns
     - 111.8 mW
     - 0.19%
   * - ``cqm_lp``
     - 8.70 ns
     - +0.461 ns
     - +0.085 ns
     - 78.5 mW (goal 80.0)
     - 0.09%
   * - ``cqm_2k``
     - 8.70 ns
     - +0.571 ns
     - +0.090 ns
     - 97.0 mW
     - 0.17%

Open items:

- At every level one mutant of the default draw survives sign-off's bench (29 of 30): the reset copy taken straight from the pin in functional mode. Only the rule macros' pin check in the benches that make builds catches it, which sign-off's bench does not take.
- The ``cqm_135`` setup margin fell from 0.310 ns to 0.146 ns with the new layout.
- One build before run 15 showed a spare tie net whose extraction by sign-off was partial while its routing check passed. It was not settled, and run 15's layouts do not show it.
- The later rounds of the final repair have not run in a real layout.
- A table whose every rule survives step A draws 98.1 mW at ``cqm_lp`` by our own run on run 15's layout, not by sign-off.
- Carried over from release 1.4: the cell counts over the estimates, the peak-rate setup margin (0.943 ns against 1.189 ns in release 1.0), a simulation without delays that cannot show a corrupted row, and the assumed feed points and black-box SRAMs.

Release 1.4
-----------

Release 1.4 adds the level ``cqm_2k``, the base revision with 2,048 descriptors in two 1024x64 queue macros, for the chip variant that keeps about twice as many frames in flight. It is laid out flat at 115 MHz in an L of its own, 2,441.28 x 1,625.40 um, fixed at 51.0% of its measured scan netlist. Release 1.4 also mends two faults of the RTL that every level carries and a fault of the build, so all five levels are laid out again in full from their RTL, the base revision included. Outlines, pins, pin order, macro placement and supply grids do not change, nor does ``REG_ID``.

Mends:

- Pops go on while the release channel is held off. A free cache used to spill onto its free list only while no frame waited for a decision, so a frame held at the head by a full release FIFO stopped every spill, the caches filled with the descriptors that pops freed, and ``pop_req_ready`` stayed low until ``pop_rel_ready`` rose. A cache now spills unless an enqueue of the same cycle uses its macro (queue manager section of the plan). Every accepted pop is answered 4 cycles after acceptance while the channel is held, as the interface specification requires.
- A core reset no longer moves the rule macros' inputs between clock edges. The flops that drive their enables, address and write data take the core reset through a copy whose assertion waits for a ``core_clk`` edge, so a reset changes no row other than the one that a commit cut by it was writing (plan, Clocks and resets).
- ``make peak-src`` applies the peak-rate patch again, and CI builds the peak-rate copy beside the other levels' copies, so a patch that no longer applies fails CI.

The bench demands both: the ``queues`` and ``release`` runs pop every other cycle behind a full release FIFO and require every pop to be taken at once and answered after 4 cycles, and the ``core_reset`` run asserts the core reset between clock edges during a commit slot and during a pass, while a check in the benches that make builds allows the rule macros' pins to change only at a rising ``core_clk`` edge. Both fail on the RTL of release 1.3.1. The specification documents gain ten clarifications (pop latency when requests wait, lone-frame edges, full release FIFO, a commit cut by a core reset, and others).

The derivative is a patch of the base revision (``eco/depth_2k.patch``) in which every index, pointer and count width follows from the depth. ``REG_FREE_COUNT`` and ``REG_QLIMIT`` reset to 2,048, the frame counts to 0, ``REG_BACKLOG`` reads 22 bits while ``bklg_bytes`` saturates at 2^20 - 1, and ``REG_ID`` reads 0x43514D13. Every port is cycle for cycle that of the base revision until one bank of the base has given out its 512 never-used indices after a reset, and after that each flow's handles, lengths, order and release causes are the same while at most 1,024 descriptors are in use (interface specification, the 2,048-descriptor derivative). The floorplan keeps the base's macro stacks, closes the band over queue macro 1 to cells, and moves the backlog pins west of that macro. The queue macros hang on an early clock branch.

The figures below are from run 13 of ``runs/14_release_1_4.rst``: ``make signoff`` in one piece from a clean clone of commit ``2355bc8`` on an empty build folder, followed by ``make release`` over the five levels on its layouts. The five levels give **SIGNOFF PASS**, every own check passes, and the five DEFs equal those of a first build at commit ``d551fb1``, whose checksums ``make signoff`` holds. ``make release`` passes at all five, the record 23 of 23 at each. Release 1.4 is the commit that records both runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Core clock
     - Setup
     - Hold
     - Power
     - Drop
     - ``REG_ID``
   * - ``cqm``
     - 8.70 ns
     - +1.151 ns
     - +0.070 ns
     - 95.0 mW
     - 0.10%
     - 0x43514D11
   * - ``cqm_peak``
     - 8.70 ns
     - +0.894 ns
     - +0.083 ns
     - 96.3 mW
     - 0.15%
     - 0x43514D12
   * - ``cqm_135``
     - 7.40 ns
     - +0.310 ns
     - +0.074 ns
     - 112.9 mW
     - 0.19%
     - 0x43514D11
   * - ``cqm_lp``
     - 8.70 ns
     - +0.766 ns
     - +0.078 ns
     - 78.7 mW
     - 0.15%
     - 0x43514D11
   * - ``cqm_2k``
     - 8.70 ns
     - +0.710 ns
     - +0.070 ns
     - 96.7 mW
     - 0.15%
     - 0x43514D13

Every level has coverage of 100% of lines and branches and catches 30 of 30 mutants and 20 of 20 in control logic. The lone frame is queued 77 cycles after its last beat, 80 at ``cqm_lp``.

Open items of the release:

- A table whose every rule survives step A draws 98.2 mW at ``cqm_lp`` by our own run on run 13's layout, not by sign-off.
- At seed 5 the survivors are the mutants of release 1.1 that change no output. The mended spill had left control mutant 94 alive, which writes a free cache's entry without a push, until a step of the ``queues`` run filled a cache to 8 again. Run 14 ran every check that reads the cases again on run 13's layouts.
- The rule macros' pin check runs in the benches that make builds, not in sign-off's bench, and a simulation without delays cannot show a row that a reset corrupts.
- Carried over: the cell counts over the estimates, the peak-rate setup margin (0.894 ns against 1.189 ns in release 1.0), and the assumed feed points and black-box SRAMs.

Release 1.3.1
-------------

Release 1.3.1 completes the bench for the two-step read of ``cqm_lp`` and signs off all four levels in one run. The RTL and the layouts are those of release 1.3, and the four DEFs keep their checksums: the rebuilt release-1.0 base, the release-1.1 peak-rate revision, the release-1.2 grade and the release-1.3 ``cqm_lp``.

The bench takes each level's classification latency from its design file, as it takes the clock periods, and moves the timed pops and waits of the cases by the difference to the latency they were written for (71 cycles, 74 at ``cqm_lp``). Pops that meet frames still being sent start as much later. The queues run checks that a lone frame is queued exactly that latency plus 6 cycles after its last beat, and sign-off holds the figure per level (77 cycles, 80 at ``cqm_lp``). At ``cqm_lp`` the timed sweeps now meet the queue manager's collisions where the base meets them, and coverage is 100% of lines and branches. The match run gains LLC and Ethernet II frames against EtherType and DSAP rules in every bank and held-key slot, so that the LLC term of the EtherType and DSAP tests decides a match, and mutant 28 of ``cqm_lp``'s default draw is killed. Nothing that the bench asserted before was weakened.

``make lp-compare`` now judges every bench run to its end. After a stall behind the policer the results are compared in order, each 3 or 6 cycles after release 1.1, and the pop port, release channel and backlog bus are compared in every run, at the results' lateness. A broken copy that drops a result after a stall joins ``make lp-compare-fault`` and the faults of sign-off.

The figures below are from run 11 of ``runs/12_release_1_3_1.rst``: ``make signoff`` in one piece from a clean clone of commit ``f42ba33`` on an empty build folder, followed by ``make release`` over the four levels on its layouts. Release 1.3.1 is the commit that records both, and the commits after ``f42ba33`` change only documents, run records and a comment of the make file. The four levels give **SIGNOFF PASS**, every own check passes, and ``make release`` passes at all four, the record 23 of 23 at each. Timing, power and drop are those of release 1.3.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Power
     - Coverage
     - Mutants, default draw
     - Lone frame queued
   * - ``cqm``
     - +1.128 ns
     - +0.079 ns
     - 95.1 mW
     - 100%, 100%
     - 30, 20
     - 77 cycles
   * - ``cqm_peak``
     - +0.962 ns
     - +0.085 ns
     - 95.8 mW
     - 100%, 100%
     - 30, 20
     - 77 cycles
   * - ``cqm_135``
     - +0.350 ns
     - +0.077 ns
     - 112.5 mW
     - 100%, 100%
     - 30, 20
     - 77 cycles
   * - ``cqm_lp``
     - +1.077 ns
     - +0.086 ns
     - 78.1 mW
     - 100%, 100%
     - 30, 20
     - 80 cycles

Open items of the release:

- ``cqm_lp`` fills the base outline to 53.4% of its scan netlist, where the base revision, whose 51% fixed that outline, fills it to 50.7%. The two-step read adds 648 flops.
- At seed 5, mutant 11 of ``cqm_lp`` stays undecided by sign-off's proof on a busy machine, which judged it equivalent in an earlier run.
- A table whose every rule survives step A draws 97.6 mW at ``cqm_lp`` by our own run, not by sign-off.
- Carried over: the cell counts over the estimates, the mutants of the seeded draws that no test can see, the peak-rate setup margin, and the assumed feed points and black-box SRAMs.

Release 1.3
-----------

Release 1.3 adds the level ``cqm_lp``, the base revision at 115 MHz with a two-step rule read, so that the classifier draws less power on the sustained workload. Step A reads macros 2 and 3 of every bank, which hold every enable, the prefix lengths and the small fields, and tests them against the held keys. Step B reads macro 0 three cycles later only for a rule with a prefix length and macro 1 only for one with a port test, and only while some key is still alive. Function, register map, ``REG_ID``, throughput, outline, pins, pin order and supply pins are those of release 1.1. Every classification result leaves three core cycles later, and a rule read-back is acknowledged two core cycles later, within the register port's bound. The other three levels and their layouts are unchanged.

The change is ``eco/low_power.patch`` on a copy of the release-1.1 RTL and model, laid out in full by the base flow in the base outline (``make lp-TARGET``). The bench and the generated cases are those of release 1.2.1 and pass unchanged on the copy. ``make lp-compare`` runs the copy beside the release-1.1 RTL under the bench's stimulus and random traffic and finds every result exactly three cycles later and every acknowledge the same.

The figures below are from run 10 of ``runs/11_release_1_3.rst``: ``make signoff`` on a build folder that a clean clone of commit ``6328d22`` had filled with all four layouts, continued at commit ``771d910``, which changed only the fault entries of ``cqm_lp``. The four levels give **SIGNOFF PASS**. ``make release LEVELS=cqm_lp`` passes the release bars at ``cqm_lp``. The other three layouts are those of release 1.2.1, bit for bit, where ``make release`` passed, and were not run through the release bars again.

.. list-table::
   :header-rows: 1

   * - Level
     - Core clock
     - Setup
     - Hold
     - Power
     - Drop
     - ``REG_ID``
   * - ``cqm``
     - 8.70 ns
     - +1.128 ns
     - +0.079 ns
     - 95.1 mW
     - 0.16%
     - 0x43514D11
   * - ``cqm_peak``
     - 8.70 ns
     - +0.962 ns
     - +0.085 ns
     - 95.8 mW
     - 0.20%
     - 0x43514D12
   * - ``cqm_135``
     - 7.40 ns
     - +0.350 ns
     - +0.077 ns
     - 112.5 mW
     - 0.15%
     - 0x43514D11
   * - ``cqm_lp``
     - 8.70 ns
     - +1.077 ns
     - +0.086 ns
     - 78.1 mW
     - 0.11%
     - 0x43514D11


Open items of the release:

- The scan netlist of ``cqm_lp`` fills the base outline to 53.4%, where the specification asked for about 51%. The step-B copy of the held keys alone is 392 flops, and the floorplan check holds the level to 54%.
- Mutant 28 of the default draw survives at ``cqm_lp``, in logic that release 1.1 already had, and the bench cannot gain a test in this release. The check passes with 29 of 30.
- After a stall of 50 cycles or more behind the policer, results of ``cqm_lp`` can come up to six cycles later than in release 1.1, not three (interface specification, Classification).
- A table whose every rule survives step A and uses addresses and ports draws 97.6 mW, 2.5 mW more than release 1.1 on the workload (our own run, not a sign-off figure).

Release 1.2.1
-------------

What changed in the bench, and why. Release 1.2 left level ``cqm_135`` **SIGNOFF OPEN** because the testbench, locked for that release, expected every register acknowledge 8 to 10 control edges after the request, which is the window of the 115 MHz clock. In release 1.2.1 the bench derives the window from the two clock periods by the rule that the interface specification states once, in its section Register port. The request passes its two control flops and six core edges (two synchronizer stages, the bus request, the decode, the done flag and the acknowledge flop). The acknowledge then passes two control synchronizer stages and the acknowledge flop, and the host samples it at the next edge. A synchronizer takes a level at the first receiving edge, or at the second when the change falls near an edge. The rule gives 8 to 10 edges at 8.70 ns, as before, and 7 to 9 at 7.40 ns.

A synchronizer in simulation never takes the later edge, so the bench also holds every access that starts clear of a core reset to a narrower bound of 8 edges at both clocks. The interface window alone let a copy of the RTL whose crossing is one control edge longer pass at both clocks, and this bound catches it. The bound for a ``REG_RULE_CMD`` write comes from the same stages plus 69 core cycles (a pass that has just started, the commit slot and the done flag). It is 40 edges at 8.70 ns and 35 at 7.40 ns, where the bench had a fixed 42. Copies of the crossing that are one control edge longer and one shorter fail at both clocks (``make ack-faults``), and sign-off plants both as faults at ``cqm`` and ``cqm_135``. Nothing else in ``tb/`` changed. The RTL is that of release 1.1.

Layout. The layouts and views are those of release 1.2, bit for bit. The grade's final DEF now has a checksum (``eco/grade_135_1_2.sha256``), which ``make signoff`` checks together with those of the rebuilt release-1.0 layout and the release-1.1 peak-rate layout.

Power and drop. The own estimates of power and drop that stood in for sign-off at ``cqm_135`` (``make g135-power-estimate``, ``make power-estimate``) are retired, and so is the script that judged the acknowledge window (``scripts/ack_window.py``). Sign-off now measures the grade on the workload at 112.5 mW, with 0.15% (1.75 mV) of drop on VSS and 0.11% (1.35 mV) on VDD, against 112.3 mW and 0.15% (1.751 mV on VSS) by the estimate of release 1.2.

The figures below are from run 9 of ``runs/10_release_1_2_1.rst``, ``make signoff`` in one piece from a clean clone of commit ``9f675d2`` on an empty build folder. Release 1.2.1 is the commit that records that run and the ``make release`` run on its layouts. The three levels give **SIGNOFF PASS**, and ``make release`` passes at all three.

.. list-table::
   :header-rows: 1

   * - Level
     - Core clock
     - Setup
     - Hold
     - Power
     - Drop
     - ``REG_ID``
   * - ``cqm``
     - 8.70 ns
     - +1.128 ns
     - +0.079 ns
     - 95.1 mW
     - 0.16%
     - 0x43514D11
   * - ``cqm_peak``
     - 8.70 ns
     - +0.962 ns
     - +0.085 ns
     - 95.8 mW
     - 0.20%
     - 0x43514D12
   * - ``cqm_135``
     - 7.40 ns
     - +0.350 ns
     - +0.077 ns
     - 112.5 mW
     - 0.15%
     - 0x43514D11

Open items at release 1.2.1, none of them a sign-off item: the cell counts, the eight invisible mutants, the peak-rate setup margin, and the assumed feed points and black-box SRAMs.

Release 1.2
-----------

Release 1.2 is commit ``ef27231``. Its layouts and figures are those of run 7 (``make signoff`` in one piece from a clean clone of commit ``01b07f3``), rebuilt bit for bit by run 8 from a clean clone of commit ``b151141`` on an empty build folder (``runs/09_grade_135.rst``). The commits after ``01b07f3`` add the own estimate of power and drop and its figures in ``tb/pending`` (whose rows keep their keys), the grade's checks in CI and the folder that its bench run needs in a clean checkout, the make file's reading of an OPEN verdict (run 7's last line read FAILED for want of it), one procedure of the early clock script that gives the same layout bit for bit, documents and run records. The commits after ``b151141`` take the grade through placement in CI with its floorplan, scan, equivalence and early sign-off checks, move the own power estimate into OpenROAD (which gives the base sign-off's power and drop), and record run 8. ``make release`` ran on run 8's layouts at commit ``df035e3``.

What changed, and why. A chip variant runs the core clock at 135 MHz, so the base revision of release 1.1 is laid out again for 7.40 ns as level ``cqm_135``, with the same RTL, cycle behaviour, ``REG_ID``, outline, pins, pin order and supply pins. The levels ``cqm`` and ``cqm_peak`` are those of release 1.1 and are rebuilt unchanged. Every port keeps its share of the period (``constraints/cqm_135_*.sdc``). The policer counts cycles, so the same ``REG_RATE`` polices 17.4% more traffic at 135 MHz, and ``REG_ID`` reads the same in both grades. The driver scales every rate by the core clock, which it takes from the chip's variant (``doc/integration.rst`` has the rate table at both clocks).

Layout. The grade is built in a copy of the tree with ``eco/grade_135.patch``, so that the scripts of the other levels stay as they are. A 512x64 read of the queue macros does not fit 7.40 ns with the macro clocked beside its capture flops. After the clock tree, ``eco/grade_135_macro_clock.tcl`` therefore derives the offset that the read needs from the timer on the placed design, plus 0.25 ns, and hangs each queue macro on a higher tap of the tree through a buffer of its own. On the routed layout the two macros are clocked 0.50 and 0.36 ns ahead of their capture flops, with +0.45 and +0.35 ns of read setup at the slow corner and about 2 ns of capture hold at the fast corner. Everything else closed by the flow's own repairs at the new constraints. No RTL step was needed, so there is no RTL patch. The sites stay at 59.7% at most on the plan's definition.

.. list-table::
   :header-rows: 1

   * - Level
     - Core clock
     - Setup
     - Hold
     - Power
     - Drop
     - ``REG_ID``
   * - ``cqm``
     - 8.70 ns
     - +1.128 ns
     - +0.079 ns
     - 95.1 mW
     - 0.16%
     - 0x43514D11
   * - ``cqm_peak``
     - 8.70 ns
     - +0.962 ns
     - +0.085 ns
     - 95.8 mW
     - 0.20%
     - 0x43514D12
   * - ``cqm_135``
     - 7.40 ns
     - +0.350 ns
     - +0.077 ns
     - 112.3 mW (own estimate)
     - 0.15% (own estimate)
     - 0x43514D11

Sign-off. Runs 7 and 8 gave **SIGNOFF PASS** at ``cqm`` and ``cqm_peak``, and the project's own checks passed on all three levels. The rebuilt release-1.0 layout and the release-1.1 peak-rate layout kept their DEF checksums after the grade's changes. ``cqm_135`` met every layout target of its limits at 7.40 ns (timing of both modes at three corners, port budgets, clocks, DRC, LVS, antennas, equivalence with the RTL, and pins, pin order and outline frozen against the base layout), but it was **SIGNOFF OPEN**. At 7.40 ns some acknowledges came after 7 edges, outside the bench's window, so every bench run failed there, and with it coverage, mutants, gate simulation, power, drop and the goals on bench figures of that level. These stood in ``tb/pending``. ``make g135-bench`` showed that the runs ended their scripts with no other error, and ``make g135-power-estimate`` gave 112.3 mW and 0.15% of drop by an own method that gave the base layout sign-off's figures within 0.2%. Its first version, in the layout tool, read the base 10% low in power, because that tool weighs the scan flops' internal power differently from the timer that sign-off uses. The estimate was therefore moved to OpenROAD. ``make release`` on run 8's layouts (at commit ``df035e3``), as on run 7's, passed the release bars at ``cqm`` and ``cqm_peak`` and failed at ``cqm_135`` for that reason alone, since the release bars allow no pending item (``runs/release_*.txt``). The bench's window was to be widened once the bench could change, and the RTL was not to be changed for it.

Open items at release 1.2: the bench's acknowledge window at 135 MHz and the ``cqm_135`` items that depend on it, the cell counts, the eight invisible mutants, the peak-rate setup margin, and the assumed feed points and black-box SRAMs.

Release 1.1
-----------

Release 1.1 is commit ``0522fad``. Its layouts, views and figures are those of the ``make signoff`` run in one piece from a clean clone of commit ``4302716`` (run 6 of ``runs/08_release_1_1_signoff.rst``). The commits after ``4302716`` change only documents, run records and the floorplan picture of the peak-rate revision.

What changed, and why. Release 1.0 dropped ``pop_rel_valid`` after one cycle whether or not the handle was taken, and offered it again two cycles later. That breaks the valid/ready rule that the requirements name for the pop port, and a burst builder that registers its ready from valid livelocks on it until classification stops. In release 1.1 the offer holds, with its handle and cause, until an edge where ``pop_rel_ready`` is high, and the next handle follows in the next cycle (``doc/interface.rst``, Release port). ``REG_ID`` gains a metal revision field in bits 7:4. The base revision reads 0x43514D11 and the peak-rate revision 0x43514D12 (0x43514D01 and 0x43514D02 in release 1.0).

Base revision. Its release-1.0 layout had been handed off, so release 1.1 is a metal-only change of it, made by ``make eco-layout`` from the release-1.0 layout that ``make r10-layout`` rebuilds from committed files and checks against the handed-off DEF. No cell is added, moved or resized. The release channel needed no new gate, because the transfer gate and the clear of the offer only take other inputs. The ``REG_ID`` field takes a NAND2 and an inverter of spare group 12. Eleven nets were rerouted, on Metal1 to Metal3, with every other wire held. The masks that change are Metal1, Via1, Metal2, Via2 and Metal3. Via3 and all layers above are unchanged, which sign-off's frozen check holds. The record is ``runs/07_eco_release_1_1.rst``.

Peak-rate revision. It takes the same RTL change, with the peak-rate patch renewed, as a full run in the same outline, pins, macros and grid. Its match site is screened every 40 um in placement, against 50 um in release 1.0, which keeps every site within the plan's 65% and the SRAM inputs within their slew limit (``runs/08_release_1_1_signoff.rst``).

Verification. The Murphi model of the queue messages moved to the new channel and catches its new seeded fault, and the release run of the testbench drives four receivers, among them the registered-ready receiver and the rate case. It failed on the release-1.0 RTL and passes on release 1.1 (``runs/06_release_1_1_verification.rst``). Sign-off plants the release-1.0 RTL as a fault that the bench must catch.

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup
     - Hold
     - Power
     - Drop
     - ``REG_ID``
     - Masks changed
   * - ``cqm``
     - +1.128 ns
     - +0.079 ns
     - 95.1 mW
     - 0.16%
     - 0x43514D11
     - Metal1, Via1, Metal2, Via2, Metal3
   * - ``cqm_peak``
     - +0.962 ns
     - +0.085 ns
     - 95.8 mW
     - 0.20%
     - 0x43514D12
     - all (full run), and its byte counting still needs the approval named in the integration notes

Open items at the release, none of them a sign-off item:

- Cell counts 33% and 34% over the specification's estimates (40,711 and 44,141 cells).
- Eight mutants of the seeded draws that no test can see, listed in ``runs/05_mutant_draws.rst``. The peak-rate revision's mutants were drawn at the default seed only.
- The peak-rate layout's setup margin is 0.962 ns, against 1.189 ns in release 1.0.
- The ``REG_ID`` gates come from the spare group beside the read-back logic, which the placer put above the register bridge band, and not from a group in that band (``runs/07_eco_release_1_1.rst``).
- The drop analysis rests on assumed TopMetal2 feed points every 150 um, and DRC and LVS take the SRAMs as the kit's black boxes.

Release 1.0
-----------

Release 1.0 is commit ``b90ace5`` (the repository keeps no tags). Its layouts, views and figures are those of the one-piece ``make signoff`` run of commit ``8f1754f`` (run 2 of ``runs/04_closure.rst``). On those layouts, ``make release`` ended in **SIGNOFF PASS** at both levels, with 31 checks passed and nothing open (``runs/release_cqm.txt`` and ``runs/release_cqm_peak.txt`` as they stood at ``b90ace5``). A further ``make signoff`` from a clean clone of ``b90ace5`` gave the same figures at both levels (run 3 of ``runs/04_closure.rst``).

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup
     - Hold
     - Power
     - Drop
     - ``REG_ID``
   * - ``cqm``
     - +1.128 ns
     - +0.079 ns
     - 95.1 mW
     - 0.16%
     - 0x43514D01
   * - ``cqm_peak``
     - +1.189 ns
     - +0.094 ns
     - 95.9 mW
     - 0.12%
     - 0x43514D02

Its release channel offers each handle for one cycle and repeats it two cycles later, which breaks the valid/ready rule of the pop port. A receiver that registers its ready from valid livelocks on it, and classification then stops. Release 1.1 replaces it. The release-1.0 RTL stays in ``eco/release_1_0.patch``, and ``make r10-layout`` rebuilds the release-1.0 base layout from it and checks it against the handed-off DEF.
