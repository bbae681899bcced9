Release 1.3: the two-step rule read (``cqm_lp``)
================================================

Release 1.3 adds the level ``cqm_lp``, the base revision at 115 MHz whose rule banks read macros 2 and 3 in step A and macros 0 and 1 three cycles later, only for rows that step A leaves alive (plan, "Release 1.3"). The RTL change is ``eco/low_power.patch`` on a copy of the release-1.1 RTL and model, laid out in full in the base outline by ``make lp-TARGET``. The bench and the cases were locked for this release and pass unchanged on the copy.

Read rates before the RTL
-------------------------

The reference model of the copy reads the workload's table in passes of four keys (``make lp-read-rates``): 73.5% of 16,896 bank rows survive step A, macro 0 is read in 48.4% and macro 1 in 31.0%, so the banks read 8.38 macros a cycle (37.6 mW at 39.05 pJ a read) instead of 12 (53.9 mW). The copy's model gives the committed cases unchanged (``make lp-cases``).

Layout 1: a second write bus
----------------------------

The first RTL wrote macros 2 and 3 together in the first cycle of a commit slot and macros 0 and 1 together three cycles later, over two 64-bit write buses, and kept the upper half of a read-back word in a 128-bit register of pass control. Placed at 115 MHz, the scan netlist filled the outline to 53.9% and the trial route left 2,221 gcells over capacity, against 1,286 for the rebuilt release-1.0 placement with the same script. Every channel mouth of the rule banks carried 55 to 73 more nets (304 of 332 tracks above ``u_bank0.u_sram3``), which is the second bus and the delayed row.

The bus went back to one, shared in time: macro 2 in cycle c, macro 3 in c + 1, macros 0 and 1 in c + 3 and c + 4. The done flag stays in c + 4, as in release 1.1, with macro 1 written at the end of that cycle, before any pass or read-back can read the row. The registers take the upper half of a read-back word in c + 2 and the lower half in c + 5, so pass control needs no register for it.

.. list-table::
   :header-rows: 1

   * - Placed design
     - Scan netlist
     - Trial route, gcells over capacity
     - Worst channel mouth (nets of 332 tracks)
   * - Rebuilt release 1.0
     - 50.7%
     - 1,286
     - 244
   * - Layout 1, two write buses
     - 53.9%
     - 2,221
     - 310
   * - Layout 2, one bus
     - 53.7%
     - 1,322
     - 241

Layout 2: rule macros clocked through the capture gates
-------------------------------------------------------

Layout 2 routed in 6 minutes with no DRC marker and +1.166 ns of setup in the flow. Its first sign-off run failed every gate-level run on the final netlist (12 of 24), with flows and read-backs wrong, and equivalence named the twelve rule macros' ``A_CLK`` pins:

::

   FAIL  equiv        5 of 6 items passed, 817 s
           fail macros: 12 of 3904 macro inputs differ from the synthesised netlist: u_bank2.u_sram3.u_macro/A_CLK, ...

The hook after the clock tree hangs each SRAM clock pin on the leaf net of its capture flops. In ``cqm_lp`` those flops sit behind a clock gate that opens only in the cycle after a read, so the macros were clocked through the gate and read nothing. The patch now gives the copy's hook one more step: when a clock gate lies between the leaf and the root, the macro goes onto the net that clocks the gate. The scripts of the other levels are unchanged.

Layout 2 with that fix drew 80.6 mW by sign-off's power check, against the goal of 80.0 mW. The rule macros took 38.0 mW (54.2 mW in release 1.1), but the rest rose by 1.7 mW: the match array by 1.6 mW and the clock tree by 1.3 mW, mostly in the fields carried from step A, which were clocked in every cycle, and in the four copies of each bank's result priority and flow.

Layout 3: the carried fields gated
----------------------------------

The carried priority, flow, prefix lengths and port enables now load only in rows where some key is alive, each bank registers one result priority and flow for all held keys, and the 29 reserved bits of macro 3 are captured only for a read-back. The comparison run also found that the merge took the primary flow three cycles later than release 1.1, so that a ``REG_CONFIG`` write under traffic gave some unmatched frames the new flow in ``cqm_lp`` and the old one in release 1.1. The merge now takes it three cycles before its result.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 2
     - Layout 3
   * - Flops added to release 1.1
     - 741
     - 648
   * - Scan netlist utilization
     - 53.7%
     - 53.4%
   * - Worst site density, scan netlist
     - 62.0%
     - 61.9%
   * - Trial route, gcells over capacity
     - 1,322
     - 1,034
   * - Setup and hold after routing, flow
     - +1.131 and +0.077 ns
     - +1.072 and +0.087 ns
   * - Power, sign-off
     - 80.6 mW
     - 78.1 mW

Layout 3 placed at the slow corner, with scan flops, clock gates, 5% OCV and uncertainty, gives these paths of the new stages (``make lp-paths``):

::

   step A, capture flops to alive masks and read requests       2.679 ns  u_bank2.capture_a[37] -> u_match.g_bank[2].read1_stage[0]
   read requests to the enables of macros 0 and 1               4.220 ns  u_match.g_bank[2].read0_stage[0] -> u_bank2.u_sram0.u_macro/A_MEN
   delayed row to the addresses of macros 0 and 1               4.785 ns  u_pass.bank_row_b[5] -> u_bank2.u_sram0.u_macro/A_ADDR[5]
   step B, capture flops to comparator results                  1.787 ns  u_bank2.capture0[56] -> u_match.hit[8]
   step-B copy of the held keys to comparator results           2.798 ns  u_pass.held_key_b[115] -> u_match.hit[1]
   write bus to the macros' data                                3.102 ns  u_pass.bank_wr_en_b[0] -> u_bank2.u_sram0.u_macro/A_DIN[42]
   step A's row and read enable, as in release 1.1              4.823 ns  u_pass.bank_rd_en -> u_bank1.u_sram2.u_macro/A_MEN

The read requests reach the macro enables with 4.2 ns to spare from the match site, so k = 3 holds without a flop at the macros (design review row 31). Utilization is 53.4% where the base revision has 50.7%: the step-B copy of the held keys alone is 392 flops. The floorplan check holds ``cqm_lp`` to 54% (plan, "Release 1.3").

Comparison with release 1.1
---------------------------

``make lp-compare`` on layout 3's RTL: 44 runs, the bench's twelve runs replayed into both designs and 32 random ones, 18.98 million random cycles and 415,064 classification results, each exactly three cycles later in ``cqm_lp``, with 12,124 commits, 2,976 invalidates, 4,441 read-backs and 42,483 ``REG_CONFIG`` writes under traffic and 104 resets. Every access had the same acknowledge, and read-backs were done two cycles later. On the ``queues`` run, with the pops moved by three cycles, the pop port, the release channel and the backlog bus followed release 1.1 exactly three cycles later. ``make lp-compare-fault`` fails both broken copies (a commit that writes all four macros in step A's slot, and a merge that takes the primary flow in its own result cycle).

What the comparison does not judge: the ``release`` run after cycle 2,710, where a stall of 501 cycles behind the policer holds both result records three cycles longer, so a pass starts three cycles later and the results come six cycles late (the interface specification gives this case); the pop and release outputs of the other bench runs; and ``REG_CONFIG`` writes near a reset.

The bench's workload run reads macro 0 in 48.4% and macro 1 in 31.0% of the bank rows in the window that sign-off's power covers, 8.38 macros a pass cycle, as the model does.

Mutants
-------

Sign-off draws its mutants from the copy's RTL. One survives, in new file but old logic: survivor 28, the LLC term of step A's EtherType test in ``cqm_rule_screen`` (``key.is_llc`` stuck at 0, bank 0, held key 1). The test is the one of release 1.1's comparator, moved unchanged, and no bench run makes that term decide. The bench cannot gain a test in this release, so the survivor is listed here and in the README. The check passes with 29 of 30 and 20 of 20.

Run 10: make signoff of release 1.3
-----------------------------------

Run 10 started as ``make signoff SIGNOFF_OPTIONS=--record`` from a clean clone of commit ``6328d22`` on an empty build folder. It built the four layouts side by side in about 18 minutes. The DEF of ``cqm_lp`` equals that of layout 3 bit for bit, and those of the other levels match their checksums. While run 10 was in its first sign-off runs, the sign-off run of layout 3 ended on its fault entries: the command of ``lp_commit_step_a`` failed on the clean copy, which had no fault folder. We stopped run 10, moved the entry to the level's own copy (commit ``771d910``, which changes only ``signoff/cqm_lp.toml``), pulled that commit into run 10's checkout and ran ``make signoff SIGNOFF_OPTIONS=--record`` again in the same build folder. Make found every layout up to date, and the sign-off runs and the project's checks ran in full. ``signoff run --only faults`` on layout 3 with the new entries passed 5 of 5 before run 10 reached ``cqm_lp``.

All four levels give SIGNOFF PASS. At ``cqm``, ``cqm_peak`` and ``cqm_135`` every figure of ``runs/signoff.csv`` is unchanged, and the record gains the 20 figures of ``cqm_lp``:

::

   SIGNOFF PASS cqm: 32 passed; not applicable: levels, record
   SIGNOFF PASS cqm_peak: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cqm_135: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS cqm_lp: 32 passed; not applicable: levels, record

.. list-table::
   :header-rows: 1

   * - Figure of ``cqm_lp``
     - Limit
     - Run 10
   * - Setup, worst of both modes and three corners
     - 0
     - +1.077 ns
   * - Hold
     - 0
     - +0.086 ns
   * - Power on the workload, typical corner
     - 80.0 mW
     - 78.13 mW
   * - Static drop, VDD and VSS
     - 3%
     - 0.112% (1.34 mV) and 0.081% (0.97 mV)
   * - Cells after synthesis, sign-off's count without buffers and ties
     - 61,000
     - 42,335 and 39,652
   * - Coverage of lines and branches
     - 90%
     - 99.7% and 99.3%
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 20 of 20
   * - Faults planted (release-1.0 channel, crossing one edge longer and shorter, two broken copies of the two-step read)
     -
     - 5 of 5 caught

Every own check passed, and the last line of run 10 is ``MAKE SIGNOFF PASSED``. Among them, for ``cqm_lp``: lint (10 warnings, each also given by release 1.1), the copy's model against the committed cases, the read rates, the floorplan check through the stages (sites at most 61.9%), the LEF check, the clock report (insertion 2.227 ns at the slow corner, skew 0.341 ns), the scan shift through all eight chains, the four-state runs, the comparison of pins, macros, outline and grid with the base layout, ``make lp-compare`` (44 runs, every result exactly three cycles later) and ``make lp-compare-fault`` (both broken copies caught). The checksums of the release-1.0, release-1.1 peak-rate and release-1.2 grade DEFs held. The continued run took 2 hours 34 minutes, most of it in the DRC decks.

The release-1.3 DEF of ``cqm_lp`` now has a checksum, ``eco/low_power_1_3.sha256``, which ``make signoff`` checks from the commit after run 10 on (``lp-check-frozen``).

``make lp-worst-power`` on run 10's layout gave 97.63 mW on the open table, all twelve macros read in every cycle of a pass: rule macros 54.19 mW, queue macros 1.45, flops 24.05, clock tree 11.31 and the rest 6.63 mW. This is our own run, not a sign-off figure.

Release run
-----------

``make release LEVELS=cqm_lp`` in run 10's checkout, with the record that run 10 wrote, ran the release bars on the layout of ``cqm_lp`` in 31 minutes: SIGNOFF PASS with 33 checks, the record 22 of 22, and ``RELEASE PASSED`` (check lines in ``runs/release_cqm_lp.txt``). The release bars were not run again on ``cqm``, ``cqm_peak`` and ``cqm_135``, whose layouts are those on which ``make release`` passed in release 1.2.1, bit for bit.

Not run: ``make release`` over all four levels in one piece, and a ``make signoff`` from an empty folder at ``771d910`` or later.
