Run 12: the 2,048-descriptor derivative ``cqm_2k``
==================================================

Release 1.4 adds ``cqm_2k``, the base revision of release 1.1 with 2,048 descriptors in two 1024x64 queue macros, in an outline of its own. This record gives the first synthesis, the outline and the floorplan trials, the layout to GDS at commit ``d75a5b6`` and the sign-off of ``cqm_2k`` on that layout. The five-level ``make signoff`` of release 1.4 has not been run yet.

First synthesis and outline
---------------------------

``make 2k-synth`` at commit ``48827e4`` gave 41,880 cells (without the 14 macros) and 9,504 flops, against 40,711 cells and 9,379 flops for the base from the same synthesis. The limits take about 31,000 cells as the estimate, so the netlist is 35% over it, about as far as the base is over its own, and far under the ceiling of 62,000. The scan netlist, the synthesized netlist with every flop swapped for its scan twin, measured 907,919 um2 against 892,875 um2 for the base (+1.7%, where the plan expected 1 to 1.5%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - Cells after synthesis
     - about 31,000 (ceiling 62,000)
     - 41,880
   * - Scan netlist
     - about 0.905 mm2
     - 0.908 mm2
   * - Core at 51%
     - 2.909 mm2
     - 2.914 mm2
   * - Bounding box
     - about 3.96 mm2 at 1.6 to 1
     - 3.968 mm2 at 1.5 to 1 (2,441.28 x 1,625.40 um)

The first trial used a box of 2,520.96 x 1,572.48 um (1.6 to 1) with queue macro 1 from the inner corner eastwards. Its placed design met every site budget, but the trial route (the flow's trial with 0.3 taken off every layer) overflowed 3,031 gcells, most of them in the 30-um band between that macro and the notch. At 1.5 to 1 the band grows to 56 um, and the same placement gave 2,532, so every further trial used the 1.5 to 1 box, the least that the limits allow.

Floorplan trials
----------------

Each trial placed the derivative's netlist at 4 threads and routed it globally with the flow's own layer adjustments (0.3 on Metal2, 0.2 on Metal3, 0.05 above). The base revision's placed design gives 30 gcells over capacity in the same route.

.. list-table::
   :header-rows: 1

   * - Placement of queue macro 1 (banks and queue macro 0 as in the base)
     - Gcells over capacity
     - Where
   * - From the inner corner eastwards, pins north to the notch edge
     - 764
     - the band's two mouths, and the east block behind it
   * - On bank 2, as in the base, band open to cells
     - 674
     - the band's west mouth (769 in one 200-um tile)
   * - From the inner corner, pins south, flush with the notch edge
     - 617
     - the 60-um corridor over bank 2, and west of the macro
   * - In the west column on bank 1, facing queue macro 0 across a 128-um band
     - 842
     - that band, which the header parser filled
   * - On bank 2, band closed to cells above the capture flops
     - 17
     - a few gcells by the rule banks' channels, as in the base

Every arrangement but the last leaves a region that the placer fills with queue logic and that reaches the rest of the block only through a thin band by a queue macro's pins, and the overflow gathers at that band's mouth. With the band closed to cells above the four rows of capture flops, it carries only the macro's own nets, on 266 horizontal tracks of Metal3 and Metal5. The backlog pins then go west of the macro, over the pocket under the notch where the backlog registers sit.

Placement
---------

``make 2k-check-floorplan`` on the placed design: scan netlist 51.0% (907,919 um2 over 1,780,634 um2), site densities on the scan netlist parser 59.0%, match 58.3%, register bridge 58.0%, queue 57.6%, all within 65%; every pin on its edge, eight chains, nothing in the notch or in a macro halo. The trial route gives 368 gcells over with 0.3 off every layer, and the channel mouths carry 195 to 254 nets on 332 tracks.

``make 2k-paths`` on the placed design at the slow corner, with scan flops, clock gates, 5% OCV and the uncertainty:

.. list-table::
   :header-rows: 1

   * - Path
     - Queue macro 0
     - Queue macro 1
   * - Read, ideal clock
     - +0.456 ns
     - +0.456 ns
   * - Early branch for 0.75 ns of read slack
     - 0.30 ns
     - 0.30 ns
   * - Read with the branch
     - +0.756 ns
     - +0.756 ns
   * - Address, from the capture flops (pointer loop)
     - +2.695 ns
     - +2.242 ns
   * - ``A_MEN``, ``A_WEN``, ``A_REN``
     - +2.586, +2.387, +2.839 ns
     - +3.145, +2.927, +3.106 ns
   * - Write data and mask
     - +6.601, +5.554 ns
     - +6.447, +4.725 ns

The reads are the worst paths of the placed design, so every path is within 5% of the period with the branch, and none fails.

Layout
------

The rest of the flow ran unchanged from the base revision's scripts. After the tree, the hook of the 135 MHz grade placed each macro's branch: queue macro 0 from a tap 410 um away through a ``sg13g2_buf_16``, 0.352 ns ahead of its capture flops (target 0.298 ns), and queue macro 1 from a tap 161 um away through a ``sg13g2_buf_8``, 0.349 ns ahead (target 0.329 ns). Repair after the tree inserted 707 buffers and 236 hold buffers, and the tree stage left +0.72 ns of setup. Global routing found no overflow, and the detailed route and antenna repair finished clean.

.. list-table::
   :header-rows: 1

   * - Figure (own scripts)
     - Value
   * - Insertion delay of ``core_clk``, slow, typical and fast (latest flop)
     - 1.707, 1.104 and 0.763 ns
   * - Skew at the registers, slow corner
     - 0.169 ns
   * - Queue macros ahead of their capture flops, slow corner
     - 0.330 and 0.326 ns
   * - Reads, slow corner
     - +0.638 and +0.603 ns setup, +6.55 ns hold
   * - Enables and addresses of the queue macros, slow corner
     - enables +2.024 and +3.329 ns, address and data +2.726 and +2.264 ns
   * - Site densities after the tree and after global routing, on the scan netlist
     - at most 59.0%
   * - Scan chains
     - 7 of 1,339 flops on ``core_clk``, 1 of 131 on ``ctl_clk``, shifted without mismatch
   * - Four-state runs
     - workload, core_reset and ctl_reset, no control output unknown after reset
   * - LEF abstract
     - 632 pins and 715 shapes within the L, none above TopMetal1

Sign-off of ``cqm_2k``
----------------------

``signoff run signoff/cqm_2k.toml`` on that layout at commit ``f5b208c`` passed every check but ``record``, because ``runs/signoff.csv`` had no row for the level yet. The run with ``--record`` at commit ``eaa2427`` wrote the row and gave **SIGNOFF PASS**, and the run with ``--release`` at commit ``d94111f`` gave **SIGNOFF PASS** under the release bars, its record 23 of 23 within 2%. Their check lines are in ``signoff_cqm_2k.txt`` and ``release_cqm_2k.txt``.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``cqm_2k``
     - Limit
   * - Setup, worst of both modes and three corners
     - +0.615 ns
     - 0
   * - Hold
     - +0.088 ns
     - 0
   * - Power on the workload, typical corner
     - 95.9 mW
     - reported
   * - Static drop, VDD and VSS
     - 0.11% and 0.09%
     - 3%
   * - Die area
     - 3,968,057 um2
     - 4,059,000 um2
   * - Cells after synthesis
     - 41,880
     - 62,000
   * - Coverage, lines and branches
     - 100% (851 of 851), 100% (419 of 419)
     - 90%
   * - Mutants, default draw
     - 30 of 30, 20 of 20 (mutant 17, a synchronizer stage without reset, proved equivalent and redrawn)
     - 26 of 30, 14 of 20
   * - Bench goals
     - 16.00 cycles a frame, pop latency 5, a flow every 2 cycles, a release a cycle, lone frame 77 cycles
     - as the base
   * - Faults
     - release 1.0's channel and the crossing one edge late and early fail the bench; the four broken copies of the comparison fail it
     - each must fail

Own checks
----------

On main after the merges, at commit ``eaa2427``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make 2k-lint``
     - 10 warnings, each also given by release 1.1
   * - ``make 2k-bench-depth``
     - the derivative with the bench built for 1,024 and the base with the bench built for 2,048 each fail 12 of 12 runs (``free count 1024, expected 2048 of 2048 descriptors with 0 frames held``)
   * - ``make 2k-bench-indices``
     - the limits run uses all 1,024 words of both banks and reuses the upper halves through the free lists
   * - ``make 2k-bench-faults``
     - all 34 broken copies fail the bench (release 1.0's channel among them), 5 caught by the limits run alone and 5 by the queues run alone
   * - ``make 2k-compare``
     - 44 runs, 19,931,755 core cycles; 4,896,927 cycles and 2,130,138 control edges compared cycle for cycle; after the boundary 717,267 decisions, 429,224 pops, 270,964 releases and 233,654 acknowledges in order; 247 frames decided apart for a reason that each design's inputs show (34 classified next to a table change, 14 policed, 199 at a queue limit); the bench's limits run cut at cycle 20,559, where more than 1,024 descriptors are in use
   * - ``make 2k-compare-self``, ``make 2k-compare-fault``
     - release 1.1 against itself equal in 16 runs; the four broken copies differ in 16, 4, 5 and 16 runs
   * - ``make 2k-check-frozen``
     - the DEF of a rebuild from a clean clone of commit ``e41149a`` equals the run-12 DEF

The comparison's boundary is earlier than the plan first said. Once a bank of release 1.1 has given out its 512 never-used indices, its next allocation takes the other bank, and its free caches may read the free list back; either changes how its write buffers fill. In the short form's runs these two events came in either order, one cycle to some hundred cycles apart, and always after the 512th index was given out. The comparison ends the cycle-equal phase at the earlier of the two and prints the cycle of the 512th index, and nothing differed before either. The interface specification and the design review (row 34) give the 512th index as the boundary.

Mutant draws
------------

Our own draw at seed 5 at ``cqm_2k`` (``signoff run signoff/cqm_2k.toml --only mutants --seed 5 -j 7`` at commit ``d94111f``) caught 28 of 30 and 19 of 20. The three survivors are those of the base revision at the same seed, in logic that the derivative leaves as it is, and ``runs/05_mutant_draws.rst`` gives why no output shows them:

.. code-block:: text

   note: survivor 1 (all): cqm_queue_wbuf.sv:58: 'lookup_valid && COUNT_BITS'(i) < count' stuck at 0 [...] u_queue.g_macro[1].u_wbuf.match
   note: survivor 2 (all): cqm_pass_ctrl.sv:188: u_pass.first_read is never reset
   note: survivor 93 (control): cqm_pass_ctrl.sv:188: u_pass.last_capture is never reset

At seed 5, mutant 11 of ``cqm_lp`` (``u_bank0.read1_q`` stuck at 1) was left undecided by sign-off's proof in run 11, on a machine that ran other jobs, and so counted as a survivor. We ran that draw again (``signoff run signoff/cqm_lp.toml --only mutants --seed 5 -j 7`` at commit ``f5b208c``) with nothing else running, the load average at 0.04 when it started. The proof decided mutant 11 equivalent, and the draw caught 28 of 30 and 20 of 20, its two survivors (2 and 20) those of ``runs/12_release_1_3_1.rst``.
