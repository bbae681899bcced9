CQM plan
========

CQM is the upstream service-flow classifier and queue manager of the cable modem chip. It takes the first 64 bytes of every upstream frame from the LAN bridge, classifies the frame against 192 rules into one of 16 service flows, polices it against that flow's token bucket, and queues its descriptor on the flow's linked list until the burst builder pops it. It is built flat in IHP SG13G2 at 115 MHz, in an L-shaped outline whose missing northeast quarter holds the burst builder's frame buffers. From release 1.2 the base revision is also made at 135 MHz in the same outline.

What the block does at its ports and registers is in the interface specification. This document is the specification of how it does it: the units and their pipelines, the clocks and resets, the test structures, the floorplan, and the sizes and margins behind them.

The match array follows the header descriptor and the split address, port and action tables of the firewall classifier described in "Sygnały poszczególnych modułów sprzętowego systemu Firewall", sections 8.7 (module fw_engine) and 8.8 (module classifier_main), an appendix to a doctoral thesis on a hardware firewall. The rest of that design is background only.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Module
     - Job
   * - Header parser
     - ``cqm_hdr_parser``
     - Takes up to eight beats of a header and extracts the 147-bit match key
   * - Pass control
     - ``cqm_pass_ctrl``
     - Descriptor queue, held and next sets, row sequencing, valid bits, command slots, side FIFO of handle and length
   * - Rule bank (3 copies)
     - ``cqm_rule_bank``
     - Four 64x64 macros forming a 256-bit rule word, read capture, write path
   * - Match array
     - ``cqm_match``, ``cqm_rule_match``
     - 3 x D comparators at one site
   * - Priority merge
     - ``cqm_merge``
     - Best of three banks and the running best, for each held descriptor
   * - Policer
     - ``cqm_policer``
     - 16 token buckets in flops
   * - Queue manager
     - ``cqm_queue_mgr``
     - 16 linked lists and the free lists in two 512x64 macros, pop, release, backlog
   * - Registers
     - ``cqm_regs``
     - Register decode and read-back, rule staging, per-flow counters
   * - Register bridge
     - ``cqm_reg_bridge``
     - Control-clock port and the crossing to the core

Memories, clock gates and synchronizers sit behind wrappers: ``cqm_sram_64x64`` and ``cqm_sram_512x64`` (BIST inputs tied off, ``A_DLY`` tied to 1 as the macro datasheet asks, enables held off in test mode), ``cqm_clock_gate`` on ``sg13g2_slgcp_1``, ``cqm_sync`` and ``cqm_reset_sync``.

Data flow
---------

A frame's header enters the parser on the west edge. The parser's key goes to pass control, and the frame's handle and length wait in a side FIFO. Pass control gathers up to D keys into the next set. When the running pass ends, the next set becomes the held set and a new pass starts at once. In each of its 64 cycles the pass reads one row of every bank, and the match array compares the three rule words against all held keys. The merge keeps the best match of each held key. At the end of the pass the D results leave in arrival order, each joined with its handle and length, and go through the policer to the queue manager, which queues the frame or releases its handle.

.. include:: units/parser.rst

.. include:: units/match_path.rst

.. include:: units/policer.rst

.. include:: units/queue_mgr.rst

.. include:: units/registers.rst

Clocks and resets
-----------------

``core_clk`` (115 MHz, 8.70 ns) clocks everything but the register port's own side. ``ctl_clk`` (50 MHz, 20.0 ns) clocks the control half of ``cqm_reg_bridge`` and nothing else. The two are asynchronous. The only signals that cross are the bridge's request, acknowledge and busy levels, each through a ``cqm_sync``, and the payload that those levels qualify: write enable, address and write data towards the core, read data back. The payload is held in flops with no reset and is taken on the far side only under a synchronized level, two or more cycles after it last changed. Each crossing path is bounded in the constraints by a ``set_max_delay`` of one core period with its hold check cut.

``core_rst_n`` and ``ctl_rst_n`` assert asynchronously and are released through a ``cqm_reset_sync`` on their own clock. Each acts on its own domain only. The register section above gives the bridge's behaviour at each reset, and the interface specification the state of every port and register.

The rule macros need one more step. A 64x64 macro samples its enables, address and write data at the clock edge, with ``A_MEN`` needing 0.32 to 0.97 ns of setup and about 0.38 ns of hold at the slow corner, and these pins are driven from flops in pass control and the register hub with no flop between. A reset that cleared these flops between two edges could catch the row address half cleared inside that window, or pulse the decoded write enable of another macro, and a macro would then write a row that no command named. So ``cqm_reset_sync`` of the core has a second output (``core_rst_n_edge`` in ``cqm``) that moves only just after a ``core_clk`` edge. Two flops follow the synchronized reset, and the output is the second of them. It asserts just after the second ``core_clk`` edge after ``core_rst_n`` falls (the third when the first flop samples the fall too late). This holds for every core reset, however short: the synchronized reset falls with ``core_rst_n`` and rises only at the second edge after ``core_rst_n`` rises, so the first flop samples it low even when ``core_rst_n`` was low at no edge. The output releases two edges after the core reset of the rest of the core, just after the fourth edge after ``core_rst_n`` rises (the fifth when the synchronizer's first flop resolves late). The flops behind it are therefore cleared no later than the rest of the core leaves reset, before the parser takes its first beat (fourth edge) or the register hub its first access (eighteenth edge), and they are released before a frame taken after the reset can start a pass. In test mode it follows the pin, like the other reset.

This output clears the flops that drive the rule macros' enables, write enables, address and write data: the slot step counter, ``bank_rd_en``, ``bank_row`` and ``bank_wr_en`` in ``cqm_pass_ctrl``, and the eight rule staging words in ``cqm_regs``. The rule macros' inputs then change only just after a ``core_clk`` edge, also when a core reset asserts or releases, and a core reset changes no row other than the one that a commit cut by it was writing. Until these flops clear, that commit may write its own row again with words of the same command. The row can then hold old and new words, so it is undefined until it is committed again. The same holds at ``cqm_lp``. Like the other synchronized resets, this copy is timed as recovery and removal, from its second flop.

Configuration registers sit in the units that use them, on a register bus that ``cqm_regs`` drives from the core side of the bridge. A unit answers a read in the cycle after the request from a flop of its own, so no read path crosses the die in one cycle.

Test and clock gating
---------------------

Scan is full, with eight chains. Chains 0 to 6 hold the core domain and chain 7 the control domain, so no chain crosses clocks and no lockup latch is needed. The layout flow swaps every flop for its scan twin after the floorplan and stitches the chains by location after the first global placement. No chain ends on a synchronizer's first stage. ``test_mode`` bypasses the reset synchronizers, so the tester drives both resets directly, and holds the SRAM enables off so that shifting never disturbs the arrays. ``scan_en`` drives the flops' scan enables and the clock gates' test enables, through a buffer tree.

Clock gates are instantiated through ``cqm_clock_gate`` where a group of flops loads rarely: the held and next descriptor sets, the side FIFO, the rule staging buffer, the per-flow counters, the policer's and queue manager's configuration registers, and the token buckets. Each gate's enable is the load condition of its group, so the flops behind it need no enable multiplexer.

Sizing
------

``DESC_PER_PASS`` sets how many frames a pass holds. Passes are 64 cycles, so a pass classifies a frame every 64 / D cycles: 32 at D = 2, 16 at D = 4 and 12.8 at D = 5. The chip's worst case of 1.49 Mpps is one frame every 77 cycles at 115 MHz, and the specification's throughput target is 16 cycles a frame, so D must be at least 4.

The first synthesis of the full RTL counted cells and flops per unit at D = 2, 4 and 5 (run ``synth-sizes`` at commit 69ef81f, recorded in ``runs/``). D = 2 comes nearest the specification's estimate of 30,500 cells, but misses the throughput target by a factor of two, so D is set to 4, the smallest value that meets it. The base netlist at D = 4 has 40,627 cells, 33% over the estimate. Most of the difference is in the queue manager (write buffers, free caches and per-flow tables in flops) and the policer, which together hold 3,790 flops against the plan's 1,470.

Planned size
~~~~~~~~~~~~

The specification's sizes are estimates, so the plan now takes the measured netlists as the planned size of each revision. Cells are standard cells without the 14 macros, and areas are standard-cell areas.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Specification's estimate
     - Base revision ``cqm``
     - Peak-rate revision ``cqm_peak``
   * - Cells after synthesis
     - 30,500 and about 33,000
     - 40,627
     - 44,141
   * - Flops
     -
     - 9,381
     - 10,019
   * - Area after synthesis
     -
     - 0.756 mm2
     - 0.812 mm2
   * - Area of the scan netlist
     -
     - 0.892 mm2
     - 0.958 mm2
   * - Utilization of the scan netlist
     - 51% and about 55%
     - 50.7%
     - 54.5%
   * - Area of the final layout, spare cells included
     -
     - 1.019 mm2
     - 1.096 mm2

The base figures after synthesis are those of the first synthesis at D = 4 (commit 69ef81f). The flow's synthesis of the frozen RTL gives the same counts, which the whole sign-off of commit 895cbba reports (40,627 cells, 9,381 registers), and so does the rebuild of the release-1.0 base layout in the ``make signoff`` run of commit 4302716. The peak-rate figures are those of release 1.1, from the synthesis of the patched copy in that run, whose sign-off reports 44,141 cells and 10,019 registers. Synthesis itself prints 14 more cells for each, because it counts the macros. The scan netlist areas and utilizations are from the floorplan check of each placed layout in that run (base 892,180 um2, peak-rate 958,219 um2, both over the 1,758,394 um2 of core that the macros leave free), and the final areas from its sign-off. Both layouts carry the 36 spare groups (5,487 um2), and sign-off counts decap and fill cells apart.

The peak-rate revision adds 3,514 cells (8.6%), 638 flops (6.8%) and 0.066 mm2 to the scan netlist (7.4%), close to the specification's 8% more logic. Nearly all of it is in the policer, which grows from 5,235 to 8,636 cells and from 1,094 to 1,734 flops. These 640 flops are the peak bucket and rate register of the 16 flows, and the release channel of release 1.1 has 2 flops fewer in the queue manager. Both revisions stay well inside sign-off's size check, which counts 37,809 and 41,385 cells without buffers and ties against its bars of 91,500 and 99,000 (``make signoff`` run of commit 4302716).

Timing budget
-------------

At the slow corner a 64x64 SRAM gives its data 5.15 to 5.47 ns after the clock, and a 512x64 SRAM 6.42 to 6.73 ns (the kit's Liberty). With 5% late derate and 0.26 ns of setup uncertainty, 2.7 ns are left for a 64x64 read and 1.37 ns for a 512x64 read, so every SRAM output goes straight into a capture flop beside the macro. The SRAM inputs need up to 1.38 ns of hold at the slow corner and 0.64 ns at the fast one, and hold repair pads them.

Two single-cycle paths are long by design. The rule word travels from a bank's capture flops over up to 0.9 mm of wire into the comparators, whose results are registered at the match site. The queue manager's next pointer goes from its capture flops to the address multiplexers of both descriptor macros. Every other path between sites is registered at both ends.

Ports are registered at the boundary, so each port budget covers only the wire from the pin to its flop. The budgets count from the mean clock arrival at the registers.

``pop_rel_ready`` is the exception. From release 1.1 on it decides the release transfer in the cycle where it arrives, through a few gates into the release FIFO's count, entries and output flops. It arrives 3.05 ns after the mean clock arrival, so at the slow corner a register that it reaches has about 4.6 to 4.8 ns once uncertainty, setup and the 5% late derate are counted. At the fast corner the shortest of these paths (pin, port buffer, the transfer gate and one gate into the count) was expected to take about 0.1 to 0.15 ns against about 0.2 to 0.25 ns of hold need. In the base revision of release 1.1, a metal-only change, any hold delay can only come from spare inverters, so the rewired nets were timed at both corners on the rebuilt release-1.0 layout before any routing. There the port already passes an input buffer and the hold buffer of the release-1.0 ready flop. Tapped after that hold buffer, the shortest new path keeps 0.34 ns of hold at the fast corner and the longest 1.50 ns of setup at the slow corner, so no spare inverter was needed (``runs/07_eco_release_1_1.rst``).

.. include:: units/layout.rst

Revisions
---------

The RTL of the base revision is frozen. The outline was fixed from its scan netlist at 51% utilization, and from now on an RTL change needs a reason from a report, a review or a failing test.

The peak-rate revision is a patch, ``eco/peak_rate.patch``, which ``make peak-src`` applies to a copy of the committed tree in ``build/peak/src``. It adds a peak bucket to the policer and to the reference model, and the cases of the copy are generated from the patched model. The copy is then implemented as a full run of the same flow, with the same outline, pin, macro and grid scripts. The peak-rate netlist was synthesized and placed on the base floorplan before the outline was frozen. It filled the outline to 54.6% by the plan's definition, and the peak-rate netlist of release 1.1 fills it to 54.5%, the specification's "about 55%".

Release 1.1
~~~~~~~~~~~

Release 1.1 changes the release channel, which now holds its offer until it is taken (queue manager section), and sets the metal revision of ``REG_ID`` to 1. From release 1.1 on, ``rtl/``, ``tb/`` and the models hold the 1.1 design. The release-1.0 RTL is kept as ``eco/release_1_0.patch``, which make applies to a copy of the tree to rebuild the release-1.0 base layout, since the flow repeats exactly.

The release-1.0 base layout had been handed off, so the base revision of release 1.1 is a metal-only change of that layout. Every cell keeps its master and place, fill and decap included, and no cell is added or resized. The new connections are rewires of existing nets, and any gate they need, hold delay included, comes from the spare groups next to the logic that it changes. The channel needs no new gate, since the transfer gate and the clear of the offer only change inputs. ``REG_ID`` takes a NAND2 and an inverter of the group beside the register read-back, which the placer put above the register bridge band. Cells that the change leaves unused stay, with their inputs on defined nets. Pins, outline and grid do not change.

Only the nets that the change touches are rerouted, on Metal1 to Metal3 and their vias, and Metal4 and above are held. The router's incremental mode on a routed database also moves untouched neighbours and clock trunks, whatever their wire type, so we hold the untouched wiring explicitly as special wiring in a session read from the DEF, route the changed nets alone and splice them in. The change keeps the level name ``cqm`` and its locked limits. Its sign-off holds the base layers, pins, outline and held masks to the rebuilt release-1.0 layout in a ``[frozen]`` table, checks equivalence against the resynthesized 1.1 RTL, and runs every other check as before.

The peak-rate revision of release 1.1 takes the same RTL change as a full run in the same outline, pins, macros and grid, with the peak-rate patch renewed against the 1.1 sources.

Release 1.2, the 135 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip variant runs the core clock at 135 MHz, so release 1.2 lays out the base revision of release 1.1 again for a core period of 7.40 ns, as level ``cqm_135``. Function, cycle behaviour, ``REG_ID``, outline, pins and supply pins stay those of release 1.1, so the chip takes the faster block without touching its floorplan. The control clock stays at 50 MHz and scan shift at 25 MHz. The levels ``cqm`` and ``cqm_peak`` stay as they are, and there is no peak-rate grade at 135 MHz.

Everything the block counts in core cycles runs 135/115 faster in real time. The neighbours count in the same cycles, but the policer's rate is a real-time figure, and a bucket is refilled by ``REG_RATE`` every 16 cycles. The same R polices 17.4% more traffic at 135 MHz, and ``REG_ID`` cannot tell the grades apart. So the driver scales every rate by the core clock, which it learns from the chip's variant, and the interface specification gives the rate at both clocks.

The budgets keep the base revision's shares of the period, because the neighbours run on the same clock.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Budget
     - 115 MHz
     - 135 MHz
     - Reason
   * - Core period
     - 8.70 ns
     - 7.40 ns
     -
   * - Core uncertainty, setup and hold
     - 0.26 and 0.05 ns
     - 0.26 and 0.05 ns
     - Same clock source
   * - Header stream, in and out
     - 4.35 ns
     - 3.70 ns
     - Half the period
   * - Pop port, in and out
     - 3.05 ns
     - 2.60 ns
     - 35% of the period
   * - Backlog bus, out
     - 3.50 ns
     - 2.98 ns
     - 40% of the period
   * - Register port, on ``ctl_clk``
     - 9.0 ns
     - 9.0 ns
     - Control clock unchanged
   * - Clock insertion delay
     - 3.0 ns
     - 3.0 ns
     - The burst builder is balanced to it
   * - Static drop per rail
     - 3%
     - 3%
     -

Power has no target. It rises with the clock, and 95.1 mW scaled by 135/115 gives about 112 mW on the workload (estimate).

Where the time goes
^^^^^^^^^^^^^^^^^^^

The base layout has +1.128 ns of setup slack at 8.70 ns. The period shrinks by 1.30 ns, so every path with less than 1.30 ns of slack today fails unless it changes. The ones to watch are the rule word's trip to the comparators, the comparators and merge, the policer's one-cycle check and debit, and the register read-back.

The floor is set by the queue macros. A 512x64 read at the slow corner adds up as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Time (ns)
   * - Clock to output, from the Liberty
     - 6.42 to 6.73
   * - The same with 5% late derate
     - 6.74 to 7.07
   * - Setup of the capture flop (a scan flop, ``sg13g2_sdfrbpq_1``)
     - 0.29 to 0.34
   * - Setup uncertainty
     - 0.26
   * - Total, against a period of 7.40
     - 7.29 to 7.67

The derate on the macros' own clock branch adds about 0.1 ns more. These reads close only if the queue macros see the clock about 0.45 to 0.5 ns before their capture flops do. We build that as a designed offset and report it. The macros' address and data pins can give the time. Their setup at the slow corner is negative (-0.07 to -0.94 ns), and the pointer loop from the capture flops into the address pins takes about 4 ns, which leaves about +2.5 ns at an offset of 0.5 ns. The early clock also shortens the hold need of the SRAM inputs, which falls to about 0.19 ns at the fast corner. At the fast corner a macro's clock to output is at least 1.85 ns, so the capture flops keep more than 1.3 ns of hold at 0.5 ns of offset.

The enables are the exception. ``A_MEN``, ``A_WEN`` and ``A_REN`` need up to 0.97, 0.97 and 0.65 ns of setup, depending on slew, and the early clock takes 0.45 to 0.5 ns off the paths into them. So the enable paths are timed at placement, and an enable that is decided late in the cycle is driven from a flop next to its macro.

A 64x64 read leaves 1.3 to 1.6 ns for wire and setup at 7.40 ns, so the rule banks' capture flops stay at the pins. Their macros' clock may be pulled in the same way if a report asks for it.

Implementation
^^^^^^^^^^^^^^

The grade starts from the base flow, floorplan, grid, pins and macro placement of release 1.1, with new constraints (``constraints/cqm_135_func.sdc``, ``cqm_135_shift.sdc`` and ``cqm_135_layout.sdc``). ``make g135-TARGET`` applies ``eco/grade_135.patch`` to a copy of the tree and runs the flow's target there, with its output in ``build/g135``. The patch points the copy's flow at the grade's constraints and adds the early clock settings. The scripts of ``cqm`` and ``cqm_peak`` are not changed, so the rebuilt release-1.0 layout keeps its checksum, and the release-1.1 peak-rate layout gets one. Both are checked after each change of the grade.

The early branch is built in two steps. Until the tree exists, the layout constraints give the queue macros' clock pins an ideal latency of -0.45 ns, so placement and its repairs see the planned offset. Once the tree stands, ``eco/grade_135_macro_clock.tcl`` takes each macro's worst read setup slack from the timer with the macro still on its capture flops' leaf, and derives the arrival that the macro needs with 0.25 ns in hand for the routes still to come. It then tries each tap higher in the tree, through a separate buffer, and keeps the latest tap that meets that arrival. Every tap's figures are printed. The offset is built by the clock-tree step, not left to the repair step.

The first run stops at placement and lists every path group with negative slack at the slow corner, with scan flops, clock gates, OCV and uncertainty counted. We fix each group at its cause, in this order: the clock plan, placement (site positions, screens, the capture flops at the pins), sizing and buffering, and only then the RTL. An RTL change for the grade moves logic across a register stage without changing what any port sees in any cycle, needs a reason from a report, and is a patch in ``eco/`` that make applies to a copy, since ``rtl/`` holds release 1.1 as signed off. The grade has no RTL patch so far.

The outline, pins, pin order and supply pins are frozen against the base layout, and the macros stay where they are unless a report shows that one must move. The site budget of 65% holds. The base sites read at most 58.6%, so the grade's upsizing and buffering have about six points in the worst site. We measure each site on the release-1.1 placement first and track it through the stages with ``make g135-check-stages``. A site that reaches the budget has its region redrawn within the fixed outline and macros, or its channels trimmed, and only then is the RTL step taken. Detailed routing starts only with no overflow and placed timing within about 5% of the period (0.37 ns).

The first layout of the grade (``runs/09_grade_135.rst``) derived offsets of 0.28 and 0.37 ns from the placed design and built 0.36 and 0.51 ns. On the routed layout the queue macros' reads keep +0.35 and +0.45 ns of setup at the slow corner and about 2 ns of hold at the fast one, and the sites read at most 59.7% on the scan netlist at every stage.

Verification
^^^^^^^^^^^^

The generated cases must pass unchanged on the RTL and the netlists of ``cqm_135``. Equivalence proves the ``cqm_135`` netlist equal to the RTL it was built from. Coverage and mutants are judged as at ``cqm``. The first sign-off run of the grade found a fault in the bench, which was then locked: its window for the register acknowledge, 8 to 10 control edges, holds only at 115 MHz, and at 7.40 ns some acknowledges come after 7. Release 1.2 listed the grade's bench items as open. In release 1.2.1 the bench derives the window from the two periods (see Verification), and sign-off judges every item of the grade at 7.40 ns (design review, row 28).

Equivalence cannot show that a retimed stage behaves like release 1.1 at the ports, and the locked bench may not reach the collisions that such a stage can break. For example, a link write decided a cycle earlier misses a pop that frees its target in that cycle. So an RTL patch, if one is made, runs in lockstep with the release-1.1 RTL, every output compared in every cycle from reset, under the bench's stimulus and long random traffic with both resets. A patch that touches the queue manager's pipeline goes through its Murphi model again.

Release
^^^^^^^

``make signoff`` builds and judges the three levels from a clean clone, and ``make release`` must pass on all three. For ``cqm_135`` it cannot while the bench's acknowledge window stands, since the release bars allow no pending item. The views of ``cqm_135`` are built as for the other levels (``make g135-views``), with timing reports at 7.40 ns, and ``make g135-compare`` shows that its pins, pin order, outline and supply pins equal those of the base layout. The README gains the grade as a column of its targets table and a release 1.2 section.

Release 1.3, the two-step rule read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's power budget wants the classifier cheaper on the sustained workload. In run 9 sign-off gives the base revision 95.1 mW on that workload at the typical corner, 55.6 mW of it in the SRAMs and 9.9 mW in the clock tree. Nearly all of the SRAM share is the rule banks. Each of the twelve 64x64 macros is read in every cycle of a pass, and a read costs 39.05 pJ at the typical corner by the Liberty, so the banks draw 12 x 39.05 pJ x 115 MHz = 53.9 mW. The queue macros, used only on enqueue, pop and release, take about 1.7 mW.

Release 1.3 reads each row in two steps, as level ``cqm_lp``: the base revision at 115 MHz with the function, register map, ``REG_ID``, throughput, outline, pins and supply pins of release 1.1. Step A reads macros 2 and 3, which hold every enable, the prefix lengths and the small fields, and step B reads macro 0 only for a rule with a prefix length and macro 1 only for one with a port test, and only while some held key is still alive. The match path section gives the pipeline, the command slots and the reset. Software sees nothing new but a classification latency three cycles longer, and a read-back acknowledged two cycles later. The levels ``cqm``, ``cqm_peak`` and ``cqm_135`` stay as released.

Read rates
^^^^^^^^^^

The reference model gives the rates on the workload's own table of 192 rules and its 352 frames, taken in passes of four (``make lp-read-rates``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Workload table
     - Open table
     - Release 1.1
   * - Bank rows where some held key survives step A
     - 73.5%
     - 100%
     -
   * - Bank rows that read macro 0
     - 48.4%
     - 100%
     - 100%
   * - Bank rows that read macro 1
     - 31.0%
     - 100%
     - 100%
   * - Macros read per cycle of a pass
     - 8.38
     - 12
     - 12
   * - Rule bank power, 39.05 pJ a read at 115 MHz
     - 37.6 mW
     - 53.9 mW
     - 53.9 mW

The counts are over 88 passes, 16,896 bank rows: 12,422 survive step A, 8,175 read macro 0 and 5,236 read macro 1. Single passes read 7.64 to 8.69 macros a cycle. The open table is the workload table with every step-A test switched off and a prefix and a port test added to each rule that had none (``model/worst_workload.py``), so every held key survives and every row reads all four macros. A screen on macros 0 and 2, as first planned, passes 50.4% of bank rows and would read 9.02 macros a cycle (40.5 mW), because 88 of the workload's rules have no prefix and 52 of those test nothing in macros 0 and 2 (finding 29 of the design review). The bench's own count of reads on the workload run is in the integration notes.

Budgets
^^^^^^^

The target is at most 80.0 mW on the sign-off workload, 16% below release 1.1. The step-B reads save 16.3 mW in the banks by the model's rates. Clock-gating the unread capture flops and keeping the step-B comparators still should save 1 to 2 mW more, against 648 new flops: the step-B copy of the held keys (392), the carried alive masks, read requests, prefix lengths, port enables, priorities and flows (180 more than the base revision's comparator results), the delayed row, enables and flags of pass control (51), the delayed primary flow of the merge (12) and the flags that gate the capture flops and time the read-back (13). The carried fields load only in rows where some key is alive, and each bank registers one result priority and flow for all held keys where the base revision registers one for each. So the block should come to about 77 to 79 mW. Cell count, site density (at most 65%), timing, port budgets, insertion delay and drop keep the base targets. The outline is the base revision's, which the base scan netlist fixed at 51%, so that figure belongs to the base and is no target of ``cqm_lp``. The new flops bring its scan netlist to 53.4% of that outline, and its floorplan check holds it to 54%.

A table in which every rule survives step A and uses addresses and ports reads all twelve macros in every cycle, so its power is that of release 1.1 plus the overhead of the new flops. The integration notes give it from our own power run on such a table.

A read order of four single-macro steps would save about 24.7 mW, but each step adds about 3 cycles, and the command bound of 69 cycles leaves room for only one such step. It would need a bench whose command bound follows the step skew.

Implementation
^^^^^^^^^^^^^^

``make lp-TARGET`` applies ``eco/low_power.patch`` to a copy of the tree, RTL and model, and runs the flow's target there, with its output in ``build/lp``. The bench and the cases are not patched. The copy is a full run of the base flow with its floorplan, pins, pin order, supply pins, macro placement and grid, and its sign-off holds pins, pin order and outline to the base layout in a ``[frozen]`` table. The released layouts of the other levels keep their checksums.

The new paths are the step-A comparators into the alive masks and read requests, the read requests' trip of about 0.9 mm to the enables of macros 0 and 1, the delayed row address to the same macros, the step-B comparators from the capture flops to the results, and the write bus, which now serves step B too. Each is a path of the kind that the base revision already closes: the requests take the place of ``bank_rd_en``, and the step-B comparators do less work than the base revision's full comparators. The first run stops at placement with these paths listed at the slow corner. The patch also changes one step of the copy's flow: the hook after the clock tree hangs each SRAM clock pin on the leaf net of its capture flops, and in ``cqm_lp`` those flops sit behind a clock gate, so the macro goes onto the net that clocks the gate instead.

Verification
^^^^^^^^^^^^

The bench and the generated cases, locked for release 1.3, passed unchanged on the RTL and the netlists of ``cqm_lp``. Release 1.3.1 gives the bench each level's classification latency, as described under Verification, and adds LLC and Ethernet II frames against EtherType and DSAP rules in every bank and held-key slot, which step A's EtherType test needs. ``make lp-cases`` shows that the copy's model gives the committed cases, and ``make lp-lint`` that the copy's RTL gives no lint warning that release 1.1 does not.

``make lp-compare`` runs ``cqm_lp`` beside the release-1.1 RTL. Under the bench's stimulus and long random traffic with random tables (tables whose every rule survives step A, tables with invalid rows, and commits, invalidates and read-backs under traffic to rows 0 and 63 among others) and both resets, both designs must give the same classification results in the same order, each exactly three cycles later in ``cqm_lp``, or six within the reach of a stall behind the policer, and the same acknowledge for every command. The replay moves ``cqm_lp``'s pops and release ready by three cycles, and the pop port, the release channel and the backlog bus must then follow release 1.1 exactly as late as the results in every run. A run with six-cycle results is replayed again with the pops moved by six from the first such result, so that the outputs within the stall's reach are judged too. What may differ by the interface specification (policing at a refill that falls in the three cycles) is listed as a span with its flow, and the order of the pops and releases of every other flow is still judged. The comparison fails on a copy whose commit writes all four macros in step A's slot, on one whose merge takes the primary flow late and on one that drops a result after a stall (``make lp-compare-fault``), and its short form runs in CI.

Release 1.4, the 2,048-descriptor derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip variant with a longer request-grant cycle keeps about twice as many frames in flight, so release 1.4 adds level ``cqm_2k``, the base revision of release 1.1 with 2,048 descriptors in two single-port 1024x64 macros in place of the 512x64 pair. The parser, match array, policer, ports and clocks are those of release 1.1, and the interface specification gives what changes at the ports and registers. The levels ``cqm``, ``cqm_peak``, ``cqm_135`` and ``cqm_lp`` stay as released, so ``rtl/`` and ``model/`` keep release 1.1. The derivative is a patch, ``eco/depth_2k.patch``, which ``make 2k-src`` applies to a copy of the tree in ``build/2k/src``. The copy's cases come from its own model, which holds the depth as ``DESCRIPTORS``.

Queue manager at depth 2,048
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The queue manager works as in release 1.1, with every width derived from ``DESCRIPTORS`` in ``cqm_pkg``. An index has 11 bits. Its top bit selects the bank and the 10 bits below it address the macro word. Counts of frames and free descriptors have 12 bits, because they reach 2,048 itself, and the byte count of a flow has 22. Release 1.1 wrote several of these widths by hand and selected the bank with bit 9. A width left at 10 bits would alias index 1,024 onto index 0 of its bank, and a bank select left at bit 9 would send indices 512 to 1,023 to bank 1. So the patch writes no descriptor width as a number in the queue manager, its write buffers or its free caches.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Table
     - Release 1.1
     - ``cqm_2k``
   * - Head, tail, count
     - 16 x (10 + 10 + 11)
     - 16 x (11 + 11 + 12)
   * - Backlog, exact and saturated
     - 16 x 21, 16 x 20
     - 16 x 22, 16 x 20
   * - Queue limit
     - 16 x 11
     - 16 x 12
   * - Free count
     - 11
     - 12
   * - Write buffer entry, word index and word
     - 9 + 57
     - 10 + 58
   * - Free cache entry
     - 9
     - 10
   * - High-water counter, per bank
     - 10
     - 11
   * - Free list head and length, per bank
     - 9 + 10
     - 10 + 11
   * - Index in RD, WAIT and DATA, forwarded next index
     - 4 x 10
     - 4 x 11

Allocation takes a bank's never-used indices from its high-water counter before it turns to that bank's free list, as in release 1.1, and the counter now lasts to 1,024. So a bank reads its free list back only after all 1,024 of its indices have been used since the reset, and an index above 511 of a bank comes back to use only through the free cache, its spill to the free list and its refill. A spill writes the bank bit and the list head into the next field (bits 53 to 43), and a refill takes the new list head from bits 52 to 43 of the captured word. The free cache (8 indices per bank, spill at 4), the write buffers (4 entries, stall at 3) and the pipeline keep the depths and the timing of release 1.1.

Release 1.1 runs out of never-used indices in a bank after 512 allocations. From then on it takes indices of the other bank, and later refills from its free lists, where ``cqm_2k`` still allocates from the counter. The write buffers then fill differently, even before release 1.1 first reads a free list, which is why ``cqm_2k`` equals release 1.1 cycle for cycle only until one bank of release 1.1 has given out its 512 never-used indices. The interface specification states what stays equal after that.

The macro wrapper ``cqm_sram_1024x64`` is written like ``cqm_sram_512x64`` (BIST inputs tied off, ``A_DLY`` tied to 1, enables held off in test mode) and replaces it in the copy. The instance names do not change, so the queue macros are still ``u_queue.g_macro[0].u_sram.u_macro`` and ``u_queue.g_macro[1].u_sram.u_macro`` for the constraints and layout scripts. The copy names the 1024x64 macro wherever the flow, the scripts and the bench name the 512x64, so synthesis, layout and the bench read its Liberty, LEF and model.

Size
^^^^

Both netlists below come from the same synthesis version, by ``make synth`` and ``make 2k-synth`` at commit 48827e4. Cells are standard cells without the 14 macros, and areas are standard-cell areas, except the macro row.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``cqm``
     - ``cqm_2k``
   * - Cells after synthesis
     - 40,711
     - 41,880
   * - Flops
     - 9,379
     - 9,504
   * - Area after synthesis
     - 0.756 mm2
     - 0.770 mm2
   * - Queue manager, cells and flops
     - 14,171 and 2,694
     - 15,282 and 2,819
   * - Macros, 12 rule macros and 2 queue macros
     - 0.906 mm2
     - 1.134 mm2

The derivative adds 1,169 cells (2.9%), 125 flops and 0.014 mm2 of standard cells (1.8%), nearly all in the queue manager. The 125 flops are the wider per-flow tables and queue limits (80), the write buffers and free caches (32), the pop pipeline (4), the free-list registers (6), the free count, and one capture flop per macro for the wider next field. Synthesis drops the capture flops of the flow and spare bits, which are never read. Each 1024x64 macro is 784.48 x 336.46 um against 784.48 x 191.34 um, so the macros take 0.228 mm2 more. The outline follows from the scan netlist of the derivative's placed trial, as for the base.

Floorplan
^^^^^^^^^

The scan netlist of the derivative measured 0.908 mm2 of standard cells, 1.7% more than the base's 0.892 mm2 and a little over the 1 to 1.5% that we had estimated. At 51% it needs 0.908 / 0.51 + 1.134 = 2.914 mm2 of L-shaped core. We kept the base's macro stacks: bank 0 with queue macro 0 under it in the northwest corner, bank 1 in the southwest corner, and bank 2 with queue macro 1 on it in the southeast corner. The east stack is now 741.5 um tall, so the band between queue macro 1 and the notch's south edge is what the outline's proportion leaves of the south arm. We took the box at 1.5 to 1, the least that the limits allow, which leaves that band 56 um tall (30 um at 1.6 to 1). The box is 2,441.28 x 1,625.40 um with a notch of 1,220.64 x 812.70 um, 3,968,057 um2 against the ceiling of 4,059,000 um2, and the scan netlist fills it to 51.0%. No growth was needed, because every site stays within 65% on the placed trial.

We judged five macro placements in this outline by the global route of their placed trial, with the flow's own layer adjustments. Each of the others leaves a region that the queue logic fills and that opens onto the rest of the block only through a thin band at a queue macro's pins, and the overflow sits at that band's mouth.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Placement of the queue macros (banks as in the base)
     - Gcells over capacity
     - Worst 200-um tile
   * - Queue macro 1 on bank 2, band over it open to cells
     - 674
     - 769
   * - Queue macro 1 from the inner corner eastwards, pins north
     - 764
     - 492
   * - Queue macro 1 from the inner corner, pins south, flush with the notch edge
     - 617
     - 326
   * - Both queue macros in the west column, facing each other across a 128-um parser band
     - 842
     - 634
   * - Queue macro 1 on bank 2, band closed to cells above the capture flops (chosen)
     - 17
     - 16
   * - Base revision, for reference
     - 30
     -

The chosen floorplan closes the band over queue macro 1 with a placement blockage above its capture flops' four rows, so that the band carries only that macro's own nets to its open west end, and the backlog pins move to the notch's south edge west of the macro (x = 1,281.60 to 1,587.84 um, 0.96 um apart), over the pocket where the backlog registers now sit. The sites keep the base's rectangles. On the placed trial the scan netlist fills the parser site to 59.0%, the match site to 58.3%, the register bridge band to 58.0% and the queue site to 57.6%.

Early clock of the queue macros
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A 1024x64 read takes about 7.3 ns from clock to output at the slow corner by its Liberty, at the light loads of the capture flops at its pins, and 7.65 ns with the 5% late derate, against up to 7.1 ns for the 512x64. On the placed design with an ideal clock, 5% OCV, the capture flops' scan setup and the uncertainty, the read meets 8.70 ns by 0.456 ns. The tree, its skew bound of 0.25 ns and the setup repair's margin of 0.3 ns would take that and more, so the queue macros hang on an early clock branch, as in the 135 MHz grade. ``make 2k-paths`` derives it at placement from the timer's Liberty figures: the read must keep 0.75 ns, so each macro's clock must come 0.30 ns early. With that offset every enable and address path into the macros keeps at least 2.24 ns (the pointer loop from the capture flops of queue macro 1 to its own address), and the write data and masks at least 4.73 ns.

After the tree, the hook of the 135 MHz grade times every tap above the macro's leaf and takes the latest one that gives the read 0.55 ns of slack, the repair's 0.3 ns and 0.25 ns for the routes. In run 12 it hung queue macro 0 on a ``sg13g2_buf_16`` from a tap 410 um away and queue macro 1 on a ``sg13g2_buf_8`` from a tap 161 um away, 0.352 and 0.349 ns ahead of their capture flops. On the final layout the macros see the clock 0.330 and 0.326 ns ahead at the slow corner, the reads keep +0.638 and +0.603 ns, their capture flops +6.55 ns of hold, and the enables and addresses +2.02 and +2.26 ns (``make 2k-clock-report``).

Verification
^^^^^^^^^^^^

``make 2k-lint`` lints the copy's RTL with every warning class on, beside release 1.1 linted the same way, and fails on any warning that release 1.1 does not also give. The two are compared line by line, except for the bit range after a signal name, which moves with the wider register fields. The copy gives 10 warnings, each also given by release 1.1 (unused package constants and unused bits of the register write data). A copy whose ``REG_QLIMIT`` write takes bits 10 to 0 again fails it with a width warning. The bench runs on the copy with the copy's cases, at the depth that the level's design file gives it (``make 2k-bench``). The comparison with release 1.1 follows the rules of the interface specification.

Mends in every level
^^^^^^^^^^^^^^^^^^^^

Release 1.4 also mends two faults of the RTL that every level carries: a free cache now spills while a frame waits at the head of the frame FIFO (queue manager section), and the flops that drive the rule macros' pins take the core reset through the copy that asserts on a clock edge (Clocks and resets). ``rtl/`` and ``model/`` hold release 1.1 with these mends, and the comparisons of ``cqm_lp`` and ``cqm_2k`` with release 1.1 run against that RTL. Since the mends change logic, every level is laid out again in full from its RTL in its own outline, pins, macros and grid, the base revision included. The metal-only change of release 1.1, the rebuild of the release-1.0 layout that it starts from and the checksums of the earlier layouts stay in ``eco/``, outside the build and CI, and last ran at commit 7ccf5dc.

Verification
------------

The Python reference model in ``model/`` writes the expected results of directed and random cases into ``tests/cases/``. The self-checking testbench in ``tb/`` was written from this specification and the interface specification, not from the RTL. It has twelve runs, listed in the design review with the findings they cover. The workload run prints ``FIGURE frame_cycles``, the mean number of cycles between classification results over 80 passes after the first eight, counted where the results show at the ports: a queued frame raising its flow's backlog, or a release.

The bench takes the level's classification latency from its design file, as the define ``CQM_CLASSIFY_CYCLES`` (71 cycles from a lone frame's last beat, 74 at ``cqm_lp``). The timed pops and waits of the cases carry the latency that they were written for, and the bench moves them by the difference, as it moves the pop schedules that meet frames still being sent. The queues run checks that every lone frame is queued exactly that latency plus 6 cycles of the policer and queue manager after its last beat, so a bench built for another latency than the design's fails.

The bench runs at the core period that it is given and at the 20.0 ns control period, and every figure in it that depends on the ratio of the two is derived from them. The only such figures are the acknowledge bounds of the register port. The bench computes them from the crossing's stages by the rule that the interface specification gives (Register port): the window that a host may rely on, the narrower bound of a simulation, where no synchronizer resolves late, and the bound of a rule command, which waits for up to 69 more core cycles. Each run prints them. The generated cases hold three more figures that depend on the ratio, written for 8.70 ns: the acknowledge counts of the first access after a control reset (11 edges) and after a core reset (11 to 13), and each run's watchdog, which is about one and a half times the run's length in core cycles. The counts are exact at the bench's clock phase, and all three still hold at 7.40 ns, where register traffic takes up to 18% more core cycles.

The queue manager's protocol was model-checked in Murphi before its RTL was written. ``model/queue_messages.m`` checks the messages (enqueue, pop request and response, release) and ``model/queue_pipeline.m`` the pipeline cycle by cycle, both at two flows and four descriptors in two macros. The queue manager's section above lists what they check, what they found and what they leave out.
