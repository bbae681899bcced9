Building and checking CQM
=========================

Every result of the repository is rebuilt by ``make`` from a clean checkout. The build folder is ``build/``, which may be a link to a larger disk. Each stage is redone when the content of its inputs changes.

The test command, which CI runs through ``.ci/run``, is ``make ci``. It checks the generated test cases against their generator, builds the peak-rate copy with its own cases and runs its bench, runs the sign-off command's lock, design, bench, coverage and mutant checks on the base revision, and takes the layout flow through placement with the floorplan and scan check, the equivalence proof of the placed netlist against the RTL and the sign-off command's early checks. The 135 MHz grade gets the same layout steps in its patched copy, after a check of its sign-off configuration, and its bench runs at 7.40 ns. ``cqm_lp`` gets them in its own copy too, after the lint of that copy against release 1.1 and a check that its model gives the committed cases, followed by the bench on its RTL and the short comparison with release 1.1. The 2,048-descriptor derivative ``cqm_2k`` gets them in its copy after its lint, with the queue macros' paths at placement, followed by its bench, the bench built for the wrong depth on both RTLs, and the short comparison with release 1.1. Every level's patched copy is built, so a patch that no longer applies fails CI. The function checks, the peak-rate copy and the four flows run side by side, three at a time.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make bench``
     - the twelve testbench runs in the simulator, built with the base revision's bench defines
   * - ``make cases``, ``make cases-check``
     - the cases written again by the reference model, compared with the committed ones
   * - ``make ack-faults``
     - the bench at both core periods on the RTL and on copies of the register crossing one control edge longer and shorter
   * - ``make model``
     - the Murphi models of the queue manager (installs rumur if missing)
   * - ``make final views``
     - the base revision to GDS in ``build/flow/`` and its hand-off views in ``build/views/`` (any flow target, such as ``place`` or ``route``, by name)
   * - ``make peak-final peak-gds peak-views``
     - the peak-rate revision to GDS and its views, from a patched copy in ``build/peak/``
   * - ``make g135-final g135-views``
     - the 135 MHz grade to GDS and its views, from a patched copy in ``build/g135/`` (any flow target as ``g135-TARGET``)
   * - ``make g135-bench``
     - the twelve testbench runs at 7.40 ns
   * - ``make g135-check-stages``
     - the floorplan check on the grade after placement, the clock tree and global routing
   * - ``make lp-final lp-views``
     - ``cqm_lp`` to GDS and its views, from a patched copy in ``build/lp/`` (any flow target as ``lp-TARGET``)
   * - ``make lp-bench``
     - the twelve runs on the copy's RTL at its classification latency
   * - ``make lp-compare``, ``make lp-compare-fault``
     - ``cqm_lp`` against the release-1.1 RTL under the bench's stimulus and random traffic, and on three broken copies (the short form, ``lp-compare-short``, runs in CI)
   * - ``make lp-read-rates``, ``make lp-worst-power``
     - the model's step-A and step-B read rates on the workload's table, and power on a table that reads every macro
   * - ``make lp-lint``, ``make lp-cases``, ``make lp-paths``
     - lint of the copy against release 1.1, the copy's model against the committed cases, the new stages' paths at placement
   * - ``make 2k-final 2k-views``
     - ``cqm_2k`` to GDS and its views, from a copy in ``build/2k/`` patched by ``eco/depth_2k.patch`` and ``eco/depth_2k_layout.patch`` (any flow target as ``2k-TARGET``)
   * - ``make 2k-bench``, ``make 2k-lint``, ``make 2k-paths``
     - the twelve runs on the copy's RTL and cases at 2,048 descriptors, lint of the copy against release 1.1, and the queue macros' reads, enables and addresses at placement with the early clock branch
   * - ``make 2k-bench-depth``, ``make 2k-bench-faults``, ``make 2k-bench-indices``
     - the bench built for the wrong depth on both RTLs, the bench on 34 broken copies of the derivative, and the descriptor indices that the limits run uses and reuses
   * - ``make 2k-compare``, ``make 2k-compare-self``, ``make 2k-compare-fault``
     - ``cqm_2k`` against the release-1.1 RTL under the bench's stimulus and random traffic, release 1.1 against itself, and four broken copies (the short form, ``2k-compare-short``, runs in CI)
   * - ``make 2k-check-stages``, ``make 2k-picture``
     - the floorplan check after placement, the clock tree and global routing, and ``doc/layout_2k.png``
   * - ``make signoff``
     - all five levels from a clean checkout, the sign-off command on each, and the project's own checks
   * - ``make release``
     - the sign-off command's release bars on the layouts that ``make signoff`` built
   * - ``make compare-revisions``, ``make g135-compare``, ``make lp-compare-revisions``
     - pins, pin order, macros, outline and grid of the peak-rate revision, the grade or ``cqm_lp`` equal those of the base
   * - ``make check-lef``
     - the LEF abstract leaves the notch and TopMetal2 free

The bench takes the level's clock periods and classification latency from its design file in ``designs/``, as the sign-off command does: the core period as ``+period_ns``, the latency as the define ``CQM_CLASSIFY_CYCLES`` (71 cycles, 74 at ``cqm_lp``), and the depth as ``CQM_DESCRIPTORS`` (2,048 at ``cqm_2k``, 1,024 where none is given). The timed pops and waits of the cases carry the latency that they were written for, and the bench moves them by the difference.

Tools and run times
-------------------

The project needs the sign-off command ``signoff`` (configured in ``signoff/``), OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, KLayout, Verilator, ngspice and Python 3. Synthesis, place and route, simulation and equivalence run on the tools listed with their versions in ``tools/README.rst``, which also says which tool runs each step.

``make signoff`` builds the five layouts side by side, then runs the sign-off command on the levels two at a time (``SIGNOFF_PARALLEL``), seven threads each, and then the project's own checks. ``runs/12_release_1_3_1.rst`` gives the time and memory that each level took in run 11.

The metal-only change of release 1.1 (``eco/release.mk`` with its scripts) and the checks of the earlier layouts' checksums are outside the build since every level is laid out in full again. They last ran at commit 7ccf5dc, where ``make eco-layout`` rebuilt the release-1.0 layout and applied the change. ``make signoff`` checks the DEFs of the five layouts against the release-1.4.1 checksums (``flow/final_1_4_1.sha256``, ``eco/*_1_4_1.sha256``). The release-1.4 checksums beside them are outside the build and match the layouts built at commits d551fb1 to e617b83.
