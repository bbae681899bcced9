Runs
====

Each run that decided something has a record in this folder, and the table gathers the figures that the records give. Timing is sign-off's at its worst corner, except for the peak-rate layout, whose figures are the flow's on the extracted layout. Overflow counts gcell edges over the global router's planned capacity, and the DRC count is the detailed router's markers (for the final base layout, also sign-off's DRC deck). A blank cell is a figure that the record does not give.

.. list-table::
   :header-rows: 1
   :widths: 16 20 9 8 9 14 9 8 7

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Cell area (mm2)
     - Record
   * - First synthesis
     - synthesis at D = 2, 4 and 5
     -
     -
     -
     -
     -
     - 0.756 (D = 4, before scan)
     - 01
   * - Layout 1
     - clock tree, stopped
     -
     -
     -
     -
     -
     -
     - 02
   * - Layout 2
     - detailed route
     -
     -
     -
     - 4,891 edges
     - 826
     -
     - 02
   * - Layout 3
     - routed GDS
     - -0.121
     -
     -
     -
     - 0
     -
     - 02
   * - Layout 4
     - routed GDS
     -
     -
     -
     -
     -
     -
     - 02
   * - Layout 5
     - routed GDS
     - -0.442
     -
     -
     -
     -
     -
     - 02
   * - Layout 6
     - routed GDS
     - -0.556
     -
     -
     -
     -
     -
     - 02
   * - Layout 7
     - routed GDS
     - +1.110
     - 0
     - +0.051
     -
     -
     -
     - 02
   * - Layout 8
     - routed GDS
     - +1.110
     - 0
     - +0.086
     - 32 edges, 1 track each
     - 0
     - 0.880
     - 02, 03
   * - Layout 9
     - routed GDS
     - +0.717
     - 0
     - +0.087
     -
     - 0
     -
     - 02
   * - Layout 10
     - routed GDS
     - +1.029
     - 0
     - +0.085
     - 29 edges, 1 track each
     - 0
     - 1.015
     - 02, 03
   * - Final base layout, commit 053b32b
     - whole sign-off, failed on its record check only
     - +1.029
     - 0
     - +0.085
     - 29 edges, 1 track each
     - 0 (router), 0 (deck)
     - 1.015
     - 03
   * - Peak-rate layout
     - routed GDS, whole sign-off failed on its record check only
     - +1.17
     - 0
     - +0.08
     - 70 edges, 1 track each
     - 0
     - 1.098
     - 03

   * - Base layout with screens, spare and decap cells, commit 8f1754f
     - ``make signoff`` in one piece, SIGNOFF PASS
     - +1.128
     - 0
     - +0.079
     -
     - 0 (router), 0 (deck)
     - 1.019
     - 04
   * - Peak-rate layout with screens, spare and decap cells, commit 8f1754f
     - ``make signoff`` in one piece, SIGNOFF PASS
     - +1.189
     - 0
     - +0.094
     -
     - 0 (router), 0 (deck)
     - 1.095
     - 04
   * - Release 1.1, peak-rate layout of run 4, commit 6a8f8f0
     - ``make signoff`` in one piece, SIGNOFF PASS at both levels, failed on the peak-rate floorplan check (match site 65.6 %)
     - +0.465
     - 0
     - +0.084
     -
     - 0 (router), 0 (deck)
     - 1.094
     - 08
   * - Release 1.1, base revision: metal-only change of the release-1.0 layout, commit 4302716 (run 6)
     - ``make signoff`` in one piece, SIGNOFF PASS
     - +1.128
     - 0
     - +0.079
     -
     - 0 (router), 0 (deck)
     - 1.019
     - 07, 08
   * - Release 1.1, peak-rate layout with match screens every 45 um, commit f05f303 (run 5)
     - ``make signoff`` in one piece, stopped after the electrical check failed (SRAM input slew)
     - +1.041
     - 0
     - +0.098
     -
     -
     - 1.092
     - 08
   * - Release 1.1, peak-rate layout with match screens every 40 um, commit 4302716 (run 6)
     - ``make signoff`` in one piece, SIGNOFF PASS
     - +0.962
     - 0
     - +0.085
     -
     - 0 (router), 0 (deck)
     - 1.096
     - 08
   * - 135 MHz grade, development layout, commit 0b93dbf
     - routed GDS, sign-off of the level: every layout check passed; bench items failed (acknowledge window)
     - +0.350
     - 0
     - +0.077
     - 78 tracks on 78 edges
     - 0 (router), 0 (deck)
     - 1.040
     - 09
   * - Release 1.2, all three levels, commit 01b07f3 (run 7)
     - ``make signoff`` in one piece: SIGNOFF PASS at ``cqm`` and ``cqm_peak``, SIGNOFF OPEN at ``cqm_135`` (bench items pending), every own check passed
     - +0.350 (``cqm_135``)
     - 0
     - +0.077 (``cqm_135``)
     -
     - 0 (router), 0 (deck)
     - 1.040 (``cqm_135``)
     - 09
   * - Release 1.2, all three levels, commit b151141 (run 8)
     - ``make signoff`` in one piece again on an empty build folder: the same layouts bit for bit and the same verdicts as run 7; ``make release`` at ``df035e3``: PASS at ``cqm`` and ``cqm_peak``, FAIL at ``cqm_135`` on its pending bench items
     - +0.350 (``cqm_135``)
     - 0
     - +0.077 (``cqm_135``)
     -
     - 0 (router), 0 (deck)
     - 1.040 (``cqm_135``)
     - 09
   * - Release 1.2.1, all three levels, commit 9f675d2 (run 9)
     - ``make signoff`` in one piece on an empty build folder with the bench's window from the clock periods: the same layouts bit for bit, SIGNOFF PASS at all three levels; ``make release`` on its layouts: PASS at all three levels
     - +0.350 (``cqm_135``)
     - 0
     - +0.077 (``cqm_135``)
     -
     - 0 (router), 0 (deck)
     - 1.040 (``cqm_135``)
     - 10

   * - ``cqm_lp`` layout 1, two write buses
     - placement and trial route
     - +1.315 (placed)
     - 0
     -
     - 2,221 gcells (trial)
     -
     - 0.948 (scan netlist)
     - 11
   * - ``cqm_lp`` layout 2, one write bus
     - routed GDS; sign-off: 12 of 24 gate-level runs and equivalence failed (SRAM clocks behind the capture gates); with the hook fixed, 80.6 mW against the goal of 80.0
     - +1.131 (flow)
     - 0
     - +0.077 (flow)
     - 1,322 gcells (trial)
     - 0 (router)
     - 0.944 (scan netlist)
     - 11
   * - ``cqm_lp`` layout 3, carried fields gated
     - routed GDS; sign-off of the level: every check passed but the fault entries (a command that failed on a clean copy) and the record (no row yet); 78.1 mW
     - +1.077
     - 0
     - +0.086
     - 344 tracks on 344 edges
     - 0 (router), 0 (deck)
     - 1.066
     - 11

   * - Release 1.3, all four levels, commits 6328d22 and 771d910 (run 10)
     - ``make signoff``: layouts from a clean clone on an empty build folder, sign-off and own checks continued in the same folder at ``771d910``: SIGNOFF PASS at all four levels, ``cqm_lp`` at 78.1 mW; the other three layouts bit for bit as released
     - +1.077 (``cqm_lp``)
     - 0
     - +0.086 (``cqm_lp``)
     - 344 tracks on 344 edges (``cqm_lp``)
     - 0 (router), 0 (deck)
     - 1.066 (``cqm_lp``)
     - 11

   * - Release 1.3.1, all four levels, commit f42ba33 (run 11)
     - ``make signoff`` in one piece from a clean clone on an empty build folder: SIGNOFF PASS at all four levels, every layout bit for bit as released; then ``make release`` over the four levels
     - +1.077 (``cqm_lp``)
     - 0
     - +0.086 (``cqm_lp``)
     - 344 tracks on 344 edges (``cqm_lp``)
     - 0 (router), 0 (deck)
     - 1.066 (``cqm_lp``)
     - 12

   * - Derivative ``cqm_2k``, floorplan trials (run 12)
     - placement and global route with the flow's layer adjustments, five placements of the queue macros in a 1.5 to 1 box
     -
     -
     -
     - 17 to 842 gcells over capacity (17 chosen)
     -
     -
     - 13
   * - Derivative ``cqm_2k``, commit d75a5b6 (run 12)
     - routed GDS and views, then sign-off of ``cqm_2k`` alone: SIGNOFF PASS with ``--record`` (commit eaa2427) and with ``--release`` (commit d94111f)
     - +0.615
     - 0
     - +0.088
     - 156 tracks on 155 edges
     - 0 (router), 0 (deck)
     - 1.035
     - 13

   * - Release 1.4, all five levels, commit 2355bc8 (run 13)
     - ``make signoff`` in one piece from a clean clone on an empty build folder, every level laid out in full from the mended RTL: SIGNOFF PASS at all five levels, the DEFs equal to a first build at ``d551fb1``; then ``make release`` over the five levels
     - +0.310 (``cqm_135``)
     - 0
     - +0.070 (``cqm``, ``cqm_2k``)
     - 20 (``cqm_2k``) to 866 (``cqm_peak``) tracks over the adjusted capacity, all with free tracks
     - 0 (router), 0 (deck)
     - 1.019 (``cqm``) to 1.096 (``cqm_peak``)
     - 14

   * - Release 1.4, function checks again, commit 1ff9980 (run 14)
     - the sign-off command's bench, coverage, mutant, gate-level, fault, power and goal checks at each level, and the own checks that run the bench, on run 13's layouts with the ``queues`` run's new free-cache step: all pass
     -
     -
     -
     -
     -
     -
     - 14

   * - Release 1.4.1, first layouts, commit 5f70667 (run 15a)
     - routed GDS of all five levels with the reset copy mended, then sign-off's timing and logic groups at each: port buffer missing at ``ctl_rst_n`` (``cqm``), rule macro address slew 0.627 ns (``cqm_lp``), a spare tie net partly extracted (``cqm_135``); second layouts at 8ac6b76 with the port-buffer hold and the repeated final repair pass both groups
     - +0.146 (``cqm_135``, second layouts)
     - 0
     - +0.068 (``cqm_135``, second layouts)
     -
     -
     -
     - 15

   * - Release 1.4.1, all five levels, commit f97d7e0 (run 15)
     - ``make signoff`` in one piece from a clean clone on an empty build folder: SIGNOFF PASS at all five levels, the DEFs equal to the second layouts of run 15a; then ``make release`` over the five levels
     - +0.146 (``cqm_135``)
     - 0
     - +0.068 (``cqm_135``)
     -
     - 0 (router), 0 (deck)
     - 1.014 (``cqm_135``) to 1.100 (``cqm_peak``)
     - 15

The check-line files ``signoff_*.txt`` and ``release_*.txt`` hold those of run 15 and of the ``make release`` run on its layouts. Those of earlier runs are in the history, at the commits that their records name.

Records: ``01_first_synthesis.rst`` (first synthesis and the size parameter), ``02_layout_closure.rst`` (layouts 1 to 10), ``03_full_rtl.rst`` (the full RTL in the final outline, its whole sign-off and the peak-rate layout), ``04_closure.rst`` (site density, decap and spare cells, ``make signoff`` in one piece), ``05_mutant_draws.rst`` (mutant draws 2 to 5 and the pop figures), ``06_release_1_1_verification.rst`` (model, testbench, coverage and mutants of release 1.1), ``07_eco_release_1_1.rst`` (the metal-only change of the base layout), ``08_release_1_1_signoff.rst`` (``make signoff`` of release 1.1 in one piece, and ``make release``), ``09_grade_135.rst`` (the 135 MHz grade: where the time went, the early clock branch, stages, site density, the bench at 7.40 ns, power estimate, and ``make signoff`` of release 1.2), ``10_release_1_2_1.rst`` (the bench's acknowledge window from the clock periods, the broken copies of the crossing, and ``make signoff`` and ``make release`` of release 1.2.1), ``11_release_1_3.rst`` (the two-step rule read of ``cqm_lp``: layouts 1 to 3, the comparison with release 1.1, the power, and ``make signoff`` of release 1.3), ``12_release_1_3_1.rst`` (the bench's classification latency and LLC frames, the comparison that judges every run, the mutant draws, and run 11, ``make signoff`` and ``make release`` of all four levels in one piece), ``13_release_1_4.rst`` (the derivative ``cqm_2k``: first synthesis, outline, floorplan trials, the early clock branch, layout and sign-off of run 12), ``14_release_1_4.rst`` (the mends of the spill behind a full release FIFO, the core reset at the rule macros and the peak-rate patch, and run 13, ``make signoff`` and ``make release`` of all five levels laid out again), ``15_release_1_4_1.rst`` (the reset copy for core resets that no clock edge sees, the port-buffer and final-repair fixes of the layout flow, and run 15, ``make signoff`` and ``make release`` of all five levels laid out again).
