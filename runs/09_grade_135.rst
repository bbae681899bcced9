Release 1.2: the 135 MHz grade
===============================

The grade is the base revision's release-1.1 RTL laid out again at a core period of 7.40 ns, as level ``cqm_135``. It is built by ``make g135-TARGET`` in ``build/g135``, a copy of the tree with ``eco/grade_135.patch`` applied: the copy's flow takes the grade's constraints (``constraints/cqm_135_*.sdc``) and hangs the queue macros on an early clock branch after the tree (``eco/grade_135_macro_clock.tcl``). The RTL is not changed, so no lockstep run and no new Murphi run are needed. The figures below are from the development build of commit 0b93dbf (layout DEF checksum ``ccf56b3e``), and the last section gives ``make signoff`` in one piece.

Where the time went
-------------------

Before any layout work, the routed base layout of release 1.1 (run 6) was timed against the grade's function constraints at the slow corner, with its extracted wires. Setup failed by up to 0.212 ns (TNS -7.84 ns) at 132 endpoints, all in the core clock's group; the asynchronous and crossing groups met:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Endpoints
     - Count
     - Worst (ns)
     - Cause
   * - ``u_queue.g_macro[*].capture_q``
     - 100
     - -0.170
     - 512x64 read: 6.81 ns clock to output at the slow corner with the late derate, the macro clocked 0.26 ns after its capture flop
   * - ``u_policer.g_flow[*].tokens_q``
     - 23
     - -0.024
     - the one-cycle check and debit
   * - ``u_queue.g_flow[*].bklg_q``, ``backlog_q``
     - 5
     -
     - backlog sums
   * - ``u_regs.own_rdata``
     - 3
     - -0.117
     - register read-back, a NAND4 of size 1 driving 73 fF
   * - ``u_queue.rb_rdata``
     - 1
     - -0.212
     - read-back mux, the same kind of weak long net

The queue reads need the clock plan; the rest are sizing and buffering, which the flow's repairs at 7.40 ns do. No path asked for an RTL step.

Clock plan: the early branch of the queue macros
------------------------------------------------

Before the tree the grade's layout constraints give the two queue macros' clock pins an ideal latency of -0.45 ns, so that placement and its repairs time their address, data and enable pins against the planned early clock. After the tree, the hook builds the branch. With the macro on its capture flops' leaf (as in the base flow), it takes the worst read setup slack from the timer, which holds the Liberty figures of the placed design (clock to output at the pin's slew and load, flop setup 0.29 to 0.34 ns, 0.26 ns uncertainty, 5% derates), and asks for that much more plus 0.25 ns for the routes to come. It then times a buffer from each tap above the leaf, placed beside the tap's driver and driving the clock pin on a net of its own, and keeps the latest tap that meets the target. From the clock-tree log:

.. code-block:: text

   g_macro[0]: on leaf clknet_leaf_90_core_clk ... read setup slack -0.131 ns, so the clock must arrive by 1.388 ns (margin 0.25 ns), 0.366 ns before the capture flops
   g_macro[0]: early branch from clknet_5_0_0_core_clk through early_clock_buffer_0 (sg13g2_buf_8): clock at 1.245 ns, capture flops at 1.756 ns, designed offset 0.511 ns (target 0.369 ns); read setup +0.408 ns, hold +1.998 ns
   g_macro[1]: on leaf clknet_leaf_560_core_clk ... read setup slack -0.056 ns, so the clock must arrive by 1.458 ns (margin 0.25 ns), 0.277 ns before the capture flops
   g_macro[1]: early branch from clknet_7_16_0_core_clk through early_clock_buffer_1 (sg13g2_buf_8): clock at 1.384 ns, capture flops at 1.741 ns, designed offset 0.357 ns (target 0.283 ns); read setup +0.353 ns, hold +2.102 ns

The offsets that the plan estimated (0.45 to 0.5 ns) assumed the slowest read with the steepest slew at every pin; the derivation from the placed design asks for 0.28 and 0.37 ns, and the taps give 0.36 and 0.51 ns. The first build left the two new buffers' supply pins open (the floorplan check after the tree found 4 open pins); ``global_connect`` at the end of the hook closed them.

On the routed layout, from ``make g135-clock-report`` (extracted wires, each corner in a session of its own; offset is the macro's clock against the mean of its capture flops, early and late averaged):

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 14 14 14 12

   * - Macro, corner
     - Offset (ns)
     - Read setup (ns)
     - Read hold (ns)
     - Enables setup (ns)
     - Address, data setup (ns)
     - Insertion (ns)
   * - ``g_macro[0]``, slow
     - -0.498
     - +0.452
     - +5.545
     - +2.238
     - +1.398
     - 1.856
   * - ``g_macro[1]``, slow
     - -0.356
     - +0.353
     - +5.773
     - +1.815
     - +2.474
     - 1.856
   * - ``g_macro[0]``, fast
     - -0.208
     - +4.692
     - +1.977
     - +5.242
     - +5.013
     - 0.832
   * - ``g_macro[1]``, fast
     - -0.142
     - +4.652
     - +2.086
     - +5.098
     - +5.387
     - 0.832

The enables (``A_MEN``, ``A_WEN`` and ``A_REN``) keep at least 1.8 ns of setup at the slow corner, so none needed a flop next to the macro. The capture flops keep about 2 ns of hold at the fast corner. The flops' skew is 0.236 ns at the slow corner (0.149 ns fast); the rule banks' macros stay within 0.034 ns of their capture flops.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 24 18 14 44

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Notes
   * - Synthesis at 7.40 ns
     -
     -
     - 40,888 cells (sign-off's count; 40,711 at 8.70 ns)
   * - Placement, ideal clocks
     - +0.051
     -
     - no path group negative; macro latency -0.45 ns
   * - Clock tree and repair, placement estimates
     - +0.345
     - +0.091
     - 195 buffers, 3,110 cells resized, 251 hold buffers
   * - Global route and repair, route estimates
     - -0.068
     - +0.053
     - one endpoint (``u_regs.own_rdata[27]``, a weak read-back net); 78 tracks over the router's planned capacity on 78 gcell edges (the base layout: 154); 3,122 buffers, 11,656 cells resized
   * - Routed, flow's last repairs
     - +0.35
     - +0.08
     - the flow's own report, layout constraints
   * - Sign-off, worst of three corners and both modes
     - +0.350
     - +0.077
     - DRC (main and extra rules), LVS, antennas clean

The stages after placement took 22 s (tree), 31 s (global route) and 92 s (detailed route) at four threads.

Site density
------------

``make g135-check-stages`` runs the floorplan check on the placed design, after the tree and after global routing. The budget is judged, as for ``cqm``, on the scan netlist's cells in each site; "as placed" counts every cell there, with taps, spare cells, the clock tree and the repairs' buffers and upsizing. The release-1.1 base layout (run 6) is measured at the same stages for comparison.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Stage
     - Parser
     - Match
     - Bridge
     - Queue
     - Note
   * - Base, placed
     - 58.3 (63.3)
     - 58.4 (63.4)
     - 58.6 (64.1)
     - 57.5 (65.0)
     - scan netlist (as placed), %
   * - Grade, placed
     - 58.6 (63.5)
     - 58.5 (63.8)
     - 59.6 (64.7)
     - 57.6 (65.0)
     -
   * - Base, after the tree
     - 58.4 (66.6)
     - 58.3 (65.7)
     - 58.6 (67.8)
     - 57.2 (67.3)
     -
   * - Grade, after the tree
     - 58.7 (66.5)
     - 58.4 (66.7)
     - 59.7 (69.0)
     - 57.5 (68.0)
     -
   * - Base, after global routing
     - 58.4 (66.7)
     - 58.3 (66.3)
     - 58.5 (68.1)
     - 56.8 (68.7)
     -
   * - Grade, after global routing
     - 58.7 (66.9)
     - 58.4 (67.8)
     - 58.9 (70.7)
     - 56.3 (70.8)
     -

Every site stays within the 65% budget on the plan's definition, at 59.7% at most. The grade's repairs take at most 2.6 points more of a site than the base's at the same stage (bridge, 70.7% against 68.1% as placed), inside the six points that the plan leaves. No region was redrawn and no channel trimmed.

Testbench at 7.40 ns
--------------------

The first sign-off run of ``cqm_135`` on this layout failed every bench run with the same error, ``access to 0x001 acknowledged 7 control edges after the request, expected 8 to 10``. The bench's window for the register acknowledge was worked out for a 115 MHz core clock: the crossing takes about four control and four core cycles, and at 7.40 ns the four core cycles take 5.2 ns less, so some acknowledges come one control edge earlier. The bench is locked for this release and the RTL is not changed to meet the other clock's window, so the bench items of ``cqm_135`` (bench, coverage, mutants, gate simulation, power, drop and the goals on bench figures) stand in ``tb/pending`` with this reason.

``make g135-bench`` runs the twelve runs at 7.40 ns with the error limit lifted. Every run reached the end of its script, and every error was such an acknowledge (50 in ``release`` to 695 in ``registers``). The figures are those of ``cqm``: ``frame_cycles`` 16.00, ``frame_cycles_commits`` 16.31, ``pop_latency_cycles`` 5, ``pop_spacing_cycles`` 2, ``release_spacing_cycles`` 1. The check fails on the release-1.0 RTL, which the same runs stop with a watchdog in ``release`` and a withdrawn offer in ``queues``.

Sign-off of the development layout
----------------------------------

The first whole run (``signoff run signoff/cqm_135.toml``, 8 threads, about 40 minutes) passed 23 checks, among them lock, design, size, placement, structure, grid, antenna, crossings, macros, equivalence (``equiv`` and ``rtl``), frozen (pins, pin order and outline against the base layout), parasitics, electrical, corners, slack (39 items), exceptions, clocks, constrained, sdc, routing, LVS and DRC. It failed bench, coverage, mutants, gatesim, power and ir for the reason above, goals on the missing bench figures, and record, since ``runs/signoff.csv`` had no row for the level yet; ``--record`` then wrote the figures of size, placement, routing, slack, sdc, exceptions and constrained.

Power and drop, own estimate
----------------------------

Sign-off's power check runs the bench's workload on the final netlist at the constraints' period, and that run fails the acknowledge window at 7.40 ns, so sign-off gives no power and no drop for ``cqm_135``. ``make g135-power-estimate`` stands in. A copy of the routed netlist (``scripts/power_toggles.py``) counts every net's toggles, sampled 1 ps after each clock edge so that glitches are left out as in sign-off, over the stream window of the workload run, with the locked bench unchanged and its error limit lifted (the run's only errors are the early acknowledges, which ``scripts/ack_window.py`` checks). A timer then reads the typical Liberty, the final layout, the function constraints with the propagated tree, the typical SPEF and the activity, reports power, and analyses both supply grids fed at the points of ``signoff/cqm_power.toml`` with the kit's layer resistances (``scripts/power_estimate.tcl``). The same steps on the base layout (``make power-estimate``) are held against sign-off's own figures for it.

First version: in the layout tool. Run on the layout tool's final database, the estimate read the base layout 10% low:

.. list-table::
   :header-rows: 1
   :widths: 28 18 22 18

   * - Figure
     - Base, estimate
     - Base, sign-off (run 6)
     - ``cqm_135``, estimate
   * - Stream window (ns)
     - 305,535 to 350,080
     - 305,535 to 350,079
     - 293,773 to 331,661
   * - Power (mW)
     - 85.85
     - 95.1
     - 101.62
   * - VDD drop
     - 1.256 mV, 0.105 %
     -
     - 1.459 mV, 0.122 %
   * - VSS drop
     - 2.426 mV, 0.202 %
     - 1.91 mV, 0.16 %
     - 3.395 mV, 0.283 %

Instance by instance against sign-off's power of the base, the SRAMs (55.6 mW) and the switching power (12.2 against 12.0 mW) agreed. The whole gap of 9.2 mW was the internal power of the scan flops ``sg13g2_sdfrbpq_1``, 12.05 mW against 21.29 mW in sign-off.

Cause. On the layout of run 8, with sign-off's activity file of the base beside the estimate's, the activities of every pin of the 9,075 ``sg13g2_sdfrbpq_1`` flops are the same in both (sums of density and duty for ``CLK``, ``D``, ``Q``, ``SCD``, ``SCE`` and ``RESET_B`` agree to the fourth digit), so the counting is not the cause. Nor are the constraints (the layout tool gives 12.05 mW of scan-flop internal power with and without the clocks defined) or the parasitics (12.05 mW with sign-off's own typical SPEF). The same script in OpenROAD, on the final DEF with the same activities, gives 20.96 mW for these flops and 94.9 mW in all. The flops' Liberty holds clock-pin internal power for seven pin states and a default, so the two timers most likely weigh those tables differently; which of them reads them as the library means was not settled here. Sign-off's power check uses OpenROAD's timer, and the layout tool was seen to miss sign-off's figure at this step by 10%, and ``scripts/power_estimate.tcl`` runs in OpenROAD, from the final DEF (OpenROAD cannot read the layout tool's database). Its guard on the annotation now counts the pins whose activity has the origin 'user' (set from the counts) or 'clock' (the timer's own activity on the free-running clock network; the power was the same with the clocks undefined). Its first run in OpenROAD read the annotation report in the layout tool's format, found 0% of the pins annotated and stopped with an error, as it should on a bad input.

Second version: in OpenROAD, commit ``07c074a``, on the layouts of run 8 (commit ``b151141``), the same activity counts:

.. list-table::
   :header-rows: 1
   :widths: 28 18 22 18

   * - Figure
     - Base, estimate
     - Base, sign-off (run 8)
     - ``cqm_135``, estimate
   * - Power (mW)
     - 94.92
     - 95.1
     - 112.28
   * - VDD drop
     - 1.222 mV, 0.102 %
     -
     - 1.290 mV, 0.108 %
   * - VSS drop
     - 1.912 mV, 0.159 %
     - 1.91 mV, 0.16 %
     - 1.751 mV, 0.146 %
   * - Pins annotated
     - 99.0 %
     -
     - 99.0 %

The estimate now equals sign-off's figures on the base within 0.2% in power and to the microvolt in drop. The grade's power, 112.3 mW, is the plan's figure of about 112 mW. Its worst drop is lower than the base's although it draws more power: the estimate does not say where the worst node lies, and this was not looked into; both levels stay far under the 3% limit. 1% of the pins keep no activity from the counts: on the base, 322 pins of constant nets such as the spare cells (origin 'propagated') and 1,770 pins of origin 'unknown', among them SRAM data outputs, whose nets the counts do not name; these were not looked into further. The script stops with an error, not a zero, on a missing input, on fewer than 95% of the pins annotated, on no power, and on a grid with no voltages or sources. The grade's target took 15 minutes with the model build, four threads, beside a sign-off run; the power and drop step alone takes about 3 minutes.

Run 7: make signoff in one piece, commit 01b07f3
------------------------------------------------

``make signoff`` from a clean clone of commit ``01b07f3``, with ``build/`` linked to a new empty folder, took 1 hour 42 minutes on 15 cores. It built the three layouts side by side: the release-1.0 base layout, rebuilt and checked against its checksum, with the metal-only change of release 1.1 on it; the peak-rate layout in full; and the 135 MHz grade in its patched copy. Its DEF equals the development layout above bit for bit (``ccf56b3e``), so the figures above hold for it. The sign-off runs went two at a time:

.. code-block:: text

   SIGNOFF PASS cqm: 33 passed; not applicable: levels
   SIGNOFF PASS cqm_peak: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN cqm_135 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: rebuilt, levels, faults

The figures of ``cqm`` and ``cqm_peak`` equal those of run 6. ``cqm_135`` failed nothing outside its rows in ``tb/pending``, and its record check passed against the figures of the development layout. Every own check passed: the floorplan and scan checks of all levels (for the grade after placement, the tree and global routing, with the densities above), the LEF checks, the clock reports, scan shift through the eight chains of each level, the four-state runs, both comparisons with the base layout (``PASS  outline, pins, pin order, macros and grid are the same``), ``ACK WINDOW CHECK PASS`` for the grade's bench at 7.40 ns, and both checksums after all layouts were built:

.. code-block:: text

   cd build/r10/flow && sha256sum -c .../eco/release_1_0.sha256
   final.def: OK
   cd build/peak/flow && sha256sum -c .../eco/peak_1_1.sha256
   final.def: OK

The run's last line was nevertheless ``MAKE SIGNOFF FAILED: signoff``, with ``cqm_135: no verdict of SIGNOFF PASS or OPEN``: the make file took a verdict as open only when a colon followed the level's name, and sign-off writes ``SIGNOFF OPEN cqm_135 (not signed off):``. Commit ``09bf208`` reads both forms; fed run 7's three logs through a stand-in that prints them, it takes ``cqm_135`` as open, and a planted ``SIGNOFF FAIL`` line still fails. The check lines of the three levels are in ``runs/signoff_cqm.txt``, ``runs/signoff_cqm_peak.txt`` and ``runs/signoff_cqm_135.txt``.

make release on run 7
---------------------

``make release`` ran on run 7's layouts from the same checkout, brought to commit ``09bf208`` for the verdict pattern (no layout input changed), and took 21 minutes:

.. code-block:: text

   SIGNOFF PASS cqm: 33 passed; not applicable: levels
   SIGNOFF PASS cqm_peak: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL cqm_135 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: rebuilt, levels, faults
   RELEASE FAILED

The release bars allow no pending item, so ``cqm_135`` fails there on the same items that ``tb/pending`` lists for the bench's acknowledge window, and on nothing else. ``cqm`` and ``cqm_peak`` pass the release bars as in release 1.1. The check lines are in ``runs/release_cqm.txt``, ``runs/release_cqm_peak.txt`` and ``runs/release_cqm_135.txt``.

Run 8: make signoff in one piece again, commit b151141
------------------------------------------------------

On a machine whose build folder was empty, ``make signoff`` ran again from a clean clone of commit ``b151141``, with ``build/`` linked to a new empty folder. It took 2 hours 23 minutes on 15 cores; CI in a clean clone and the own power estimates ran beside it for part of that time, so it is slower than run 7. The three layouts came out bit for bit as in run 7 (DEF checksums ``ccf56b3e`` for ``cqm_135``, ``f7b745dc`` for the base and ``65ef2b6b`` for the peak-rate revision), and the check lines of the three levels equal run 7's apart from their times:

.. code-block:: text

   SIGNOFF PASS cqm: 33 passed; not applicable: levels
   SIGNOFF PASS cqm_peak: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN cqm_135 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: rebuilt, levels, faults
   ...
   PASS  outline, pins, pin order, macros and grid are the same
   final.def: OK        (release-1.0 base layout, eco/release_1_0.sha256)
   final.def: OK        (release-1.1 peak-rate layout, eco/peak_1_1.sha256)
   MAKE SIGNOFF OPEN: pending items in a level, every own check passed

``make signoff`` exits with 2 on an OPEN level, by design. Every own check passed, as in run 7. Sign-off of ``cqm`` measured 95.09 mW and 1.912 mV (0.159%) of drop, the figures that the own estimate now reproduces (section above).

``make release`` then ran on these layouts from the same checkout, brought to commit ``df035e3`` (CI, the power estimate and documents changed; no layout or sign-off input), and took 53 minutes:

.. code-block:: text

   SIGNOFF PASS cqm: 33 passed; not applicable: levels
   SIGNOFF PASS cqm_peak: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL cqm_135 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: rebuilt, levels, faults
   cqm_135: no verdict of SIGNOFF PASS or OPEN
   RELEASE FAILED

As in run 7, ``cqm_135`` fails the release bars on its pending bench items alone. Memory in use on the whole machine, sampled every 15 to 20 seconds: 32.2 GB at most while the release runs of ``cqm`` and ``cqm_peak`` went side by side (7 threads each), and 19.6 GB at most during the part of run 8 that was sampled (from the sign-off run of ``cqm_135`` beside the end of ``cqm_peak``'s). Two sign-off runs side by side therefore fit the 47 GB of this machine, and three would not be safe; the make file runs two at a time (``SIGNOFF_PARALLEL``), base and peak-rate first. The check lines of run 8 and of this release run are in ``runs/signoff_*.txt`` and ``runs/release_*.txt``.
