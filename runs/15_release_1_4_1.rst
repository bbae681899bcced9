Run 15: release 1.4.1, the reset copy for short core resets
===========================================================

Release 1.4 gave the flops that drive the rule macros' pins a copy of the core reset whose assertion waits for a ``core_clk`` edge. A core reset that no ``core_clk`` edge sees low never asserted that copy. This record gives the cause, the mend, the test that now fails without it, the two layout faults that the new layouts showed and their fixes, and run 15: ``make signoff`` of all five levels in one piece from a clean clone of commit ``f97d7e0`` on an empty build folder, then ``make release`` on its layouts.

The fault
---------

The copy was ``stage2 | edge_stage2``: the synchronized reset ORed with the second of two flops that sample it. When ``core_rst_n`` falls and rises between two edges, ``stage1`` and ``stage2`` clear at once, ``stage1`` sets at the first edge and ``stage2`` at the second. ``edge_stage1`` samples ``stage2`` low at the first edge, and ``edge_stage2`` falls at the second edge, the same edge at which ``stage2`` rises, so the OR never goes low. In silicon its inputs switch in opposite directions just after one edge, so it can also pulse low for a fraction of a nanosecond and clear only some of the flops behind it.

The rest of the core is then reset, ``slot_active`` included, while ``bank_rd_en``, ``bank_row``, ``bank_wr_en`` and ``slot_step`` in ``cqm_pass_ctrl`` and the eight staging words in ``cqm_regs`` keep their values. ``bank_wr_en`` is cleared only by a slot's start or end, so a commit cut in its slot leaves it set, and the next pass counts ``bank_row`` from 0 to 63 with the write enable on: the macro that ``slot_step`` selects writes the staged word into every row. The staging words keep the old words, where the register table gives 0.

The mend
--------

The copy is ``edge_stage2`` alone (``rtl/cqm_reset_sync.sv``), one flop, so it moves only just after an edge, in both directions. ``stage2`` stays low until the second edge after ``core_rst_n`` rises, so ``edge_stage1`` samples it low even for a reset that no edge sees, and the copy asserts just after the second edge after the fall (the third when ``edge_stage1`` samples the fall late). It releases two edges after the rest of the core, just after the fourth edge after ``core_rst_n`` rises. The core takes its first header beat at the fourth edge and its first register access at the eighteenth, so the flops are cleared before either, and free before a frame taken after the reset can start a pass. ``cqm_lp``'s step-B flops and read requests hang on the same copy, and no patch of another level touches the synchronizer. The plan (Clocks and resets), the match path and register units and the integration notes say what the copy does now.

The test
--------

The bench gains a script op for a core reset pulse that falls and rises inside one ``core_clk`` period (``OP_CORE_PULSE``), and the ``core_reset`` run a step of pulses at 230 to 690, 100 to 450 and 550 to 950 thousandths of the period (``pulses_between_edges``). After each pulse the staging words must read 0. A staging write raised at once after a pulse must land and be acknowledged in 11 to 13 control edges. Commits of rule 4 (bank 1, row 1), started at one phase of the two clocks and cut by a pulse in each of the four write cycles of their slot, are followed by a frame offered three cycles after the release, and rules 1, 43, 97 and 190 of bank 1 must then read back exactly. Where the rule macros' pin check is built in (the benches that make builds), the run requires 12 pulses that met a rule macro write. Only the ``core_reset`` cases change (``make cases-check``). On the RTL of release 1.4 (``e617b83``)::

   ERROR cycle 71928 (625773.1 ns) core_reset: read 0x008: 0xe8b64921, expected 0x00000000 (mask 0xffffffff)
   BENCH FAIL: 8 errors in core_reset

With the error limit lifted there are 597 errors, and every kept rule of bank 1 reads back rule 4's new words in its first two words from the first round on, and in words 2 and 3 from the second. On the mended RTL ``make bench``, ``make lp-bench``, ``make 2k-bench``, ``make g135-bench`` and ``make peak-bench`` pass every run, each with 12 pulses in macro writes.

Every level's sign-off configuration gains the fault ``reset_copy_or`` (``tests/faults/reset_copy_or.patch``), which puts the OR back. Sign-off's bench catches it at all five levels in run 15, for example::

   pass reset_copy_or: caught by bench:run/test=core_reset: BENCH FAIL: 8 errors in core_reset, after: ERROR cycle 71928 (625773.1 ns) core_reset: read 0x008: 0xe8b64921, expected 0x00000000 (mask 0xffffffff)

Layouts
-------

Run 15a, a first build of all five levels at ``5f70667`` (the mend alone) in a scratch checkout, with ``signoff run --only timing,logic`` at each level, found three items that the mend did not cause but that its new layouts showed:

- ``cqm``: ``port_buffers: 1 ports meet logic with no buffer or pad between: ctl_rst_n``. In the placed design the port drove one buffer. The setup repair after the tree removed 1,305 buffers, this one among them, and hung ``u_ctl_rst.stage2`` on the port's own net.
- ``cqm_lp``: slew 0.627 ns at ``A_ADDR[1]`` of macros 2 and 3 of bank 1, against 0.5952 ns. The final repair, which runs once on the extracted layout, had left no slew miss on its estimates, and the routed nets came out longer.
- ``cqm_135``: sign-off's extraction gave a partial network for one spare cell's tie net (``spare_29_tie_1_low``: pin B of ``spare_29_nand_1`` on a node of its own), while its routing check passed the same layout (6 of 6 items, no open).

Two fixes went into the flow (``06413b7``). ``flow/port_buffers.tcl`` holds each data input port's own buffer out of the placement, post-tree and final repairs (``set_dont_touch`` around them), and warns at the end of the final stage for any input port that drives more than one cell. The warning named ``ctl_rst_n`` on run 15a's base layout. The final repair runs again, with a margin of 10% and then 15% instead of 5%, while slew or capacitance misses remain on the extracted layout. The patches of the grade and of ``cqm_2k`` renew their post-tree hunk for it. No fix was made for the tie net. It is open below.

The second build (``8ac6b76``) passed the timing and logic groups at every level. At every level the first round of the final repair left no slew or capacitance miss, so the later rounds never ran in a real layout. At ``cqm_lp`` the final stage warns for 9 input ports whose single load is a hold delay cell that the post-tree repair put ahead of the port's buffer. Sign-off's port check accepts them. These DEFs are those whose checksums ``flow/final_1_4_1.sha256`` and ``eco/*_1_4_1.sha256`` hold, and run 15 rebuilt them bit for bit.

.. list-table:: Setup slack by sign-off (ns): run 13, run 15a and run 15
   :header-rows: 1

   * - Level
     - Run 13
     - Run 15a
     - Run 15
   * - ``cqm``
     - +1.151
     - +0.830
     - +1.040
   * - ``cqm_peak``
     - +0.894
     - +0.607
     - +0.943
   * - ``cqm_135``
     - +0.310
     - +0.242
     - +0.146
   * - ``cqm_lp``
     - +0.766
     - +0.725
     - +0.461
   * - ``cqm_2k``
     - +0.710
     - +0.586
     - +0.571

The layouts move by several tenths of a nanosecond from a small change, and the grade's margin is now the smallest of the five, 2% of its period.

Run 15
------

``make signoff SIGNOFF_OPTIONS=--record`` started at 16:13 in a clean clone of ``f97d7e0`` on an empty build folder and built the five layouts side by side in about 4 minutes, views and feed points included. Sign-off ran two levels at a time with seven threads each: ``cqm`` and ``cqm_peak`` to 16:48, ``cqm_135`` and ``cqm_lp`` to 17:20, ``cqm_2k`` to 17:49, and the own checks after that. The machine's memory in use peaked at 36.0 GB (``scripts/memory_log.py``, every 15 seconds).

Every own check passed, and the run ended with ``MAKE SIGNOFF PASSED`` after 2 h 27 min (8,842 s). Some of their lines:

.. code-block:: text

   final.def: OK                       (each of the five checksums)
   scan netlist utilization 50.9 % ... target 51 %          (base; 54.6, 51.0, 53.4 and 50.8 % at the others)
   core_clk slow  registers  9250  insertion 1.830 ns  earliest 1.435 ns  mean 1.620 ns  skew 0.232 ns   (base)
   LP COMPARE PASS: 44 runs, every result in order, 3 cycles later or 6 within a stall's reach (465 s)
   lateness of cqm_lp results, cycles: 3 x416445 outside a stall's reach; 3 x7, 6 x548 within the reach of 1 stalls
   FAULTS PASS: the bench fails on all 34 broken copies
   INDICES PASS: the limits run uses every index and reuses each upper half through the free list
   DEPTH COMPARE PASS: 44 runs (221 s)

Clock insertion at the slow corner is 1.830, 1.557, 1.789, 2.267 and 1.927 ns at ``cqm``, ``cqm_peak``, ``cqm_135``, ``cqm_lp`` and ``cqm_2k``, and the highest site density on the scan netlist 59.3, 64.7, 59.4, 62.4 and 59.2%.

.. list-table:: Sign-off, run 13 against run 15
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Drop
     - Cells after synthesis
   * - ``cqm``
     - +1.151 / +1.040
     - +0.070 / +0.073
     - 95.0 / 95.3
     - 0.10% / 0.12%
     - 40,815 / 40,988
   * - ``cqm_peak``
     - +0.894 / +0.943
     - +0.083 / +0.088
     - 96.3 / 96.7
     - 0.15% / 0.21%
     - 44,234 / 44,293
   * - ``cqm_135``
     - +0.310 / +0.146
     - +0.074 / +0.068
     - 112.9 / 111.8
     - 0.19% / 0.19%
     - 40,933 / 41,030
   * - ``cqm_lp``
     - +0.766 / +0.461
     - +0.078 / +0.085
     - 78.7 / 78.5
     - 0.15% / 0.09%
     - 42,269 / 42,285
   * - ``cqm_2k``
     - +0.710 / +0.571
     - +0.070 / +0.090
     - 96.7 / 97.0
     - 0.15% / 0.17%
     - 41,760 / 41,646

Every level keeps coverage of 100% of lines and branches and catches 20 of 20 mutants in control logic. Of the 30 mutants of the default draw it catches 29 at every level. The mend changed the draw, which now takes one mutant in the synchronizer::

   survivor 12 (all): rtl/cqm_reset_sync.sv:39: u_queue.g_macro[0].u_sram.test_mode inverted as the condition of 'test_mode ? rst_n_in : edge_stage2', in the logic of u_core_rst.rst_n_edge_out

In functional mode this mutant takes the reset copy straight from the pin, so the flops behind it clear between edges. Only the rule macros' pin check sees that, and sign-off's bench takes no check inside the design. With the mutant applied by hand, ``make bench`` fails the ``core_reset`` run at its first reset between edges::

   ERROR cycle 3855 (33542.8 ns) core_reset: cqm_tb.dut.u_bank0.u_sram0.u_macro.u_pin_watch: A_MEN A_DIN changed at 33537.369 ns, 3.219 ns after the last rising core_clk edge

Each level's check lines are in ``signoff_*.txt``, and ``signoff.csv`` is renewed from this run.

``make release`` ran on the same layouts in the same checkout, started at 17:55 beside the own checks: **RELEASE PASSED** in 53 min (3,179 s), SIGNOFF PASS 32, 32, 32, 33 and 32 at ``cqm``, ``cqm_peak``, ``cqm_135``, ``cqm_lp`` and ``cqm_2k``, the record 23 of 23 at each. Its check lines are in ``release_*.txt``.

``make lp-worst-power`` ran in run 15a's checkout at ``8ac6b76``, whose ``cqm_lp`` DEF equals run 15's: 98.08 mW on the open table (54.19 mW in the rule macros), against 98.24 mW on release 1.4's layout. That checkout holds no sign-off of ``cqm_lp``, so the target's last step, the power by group, stopped on the missing folder, and ``scripts/power_groups.py`` was run by hand against run 15's sign-off of ``cqm_lp``.

CI (``.ci/run`` with an empty HOME, in a clean clone of ``f97d7e0``) passed in 15 min 13 s at low priority beside the layouts and sign-off of run 15. It passed again at ``770ed6c``, the commit that records this run, in 6 min 44 s on an otherwise idle machine.

The commits after ``f97d7e0`` change no RTL, flow script, constraint or case. They renew the documents' figures, draw the layout pictures again from run 15a's layouts (equal to run 15's), and add the check lines, ``signoff.csv`` and this record.

Open
----

- Sign-off's extraction once gave a spare tie net a partial network while its routing check passed the same layout (run 15a, ``cqm_135``). Whether the net's wires or the extraction were at fault was not settled. The flow has no check of its own for it, and the layouts of run 15 do not show it.
- The later rounds of the final repair have not run in a real layout.
- The ``cqm_135`` setup margin is 0.146 ns (2% of its period), against 0.310 ns in release 1.4.
- Mutant 12 of the default draw survives sign-off's bench at every level, as above.
