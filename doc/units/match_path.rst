Match path
----------

The match path takes match keys from the header parser and hands classified frames to the policer. Pass control gathers up to D keys, where D is ``DESC_PER_PASS`` (2 to 5, planned 4), and runs them through a pass over all 192 rules. The three rule banks deliver one row each per cycle, the match array compares the three rule words against every held key, and the merge keeps the best rule of each key. At the end of the pass the results leave in arrival order, each joined again with the handle and length that waited in a side FIFO.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Job
   * - ``cqm_pass_ctrl``
     - Next and held key sets, side FIFO, pass and slot sequencing, bank address and write bus, the 192 valid bits, result records and the classified-frame register
   * - ``cqm_rule_bank``
     - Four 64x64 macros (``u_sram0`` to ``u_sram3``, macro m holds rule-word bits 64m+63 to 64m) and 256 capture flops at their pins
   * - ``cqm_match``
     - 3 x D comparators, one for every bank and held key
   * - ``cqm_rule_match``
     - One comparator, with its result (hit, priority, flow) registered at the match site
   * - ``cqm_merge``
     - Running best rule of every held key, and the result flow at the end of a pass

Signals between the units
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 12 18 46

   * - Signal
     - Width
     - From, to
     - Meaning
   * - ``bank_rd_en``
     - 1
     - pass control, banks
     - Read the row in all four macros of every bank
   * - ``bank_row``
     - 6
     - pass control, banks
     - Row to read or write
   * - ``bank_wr_en``
     - 3
     - pass control, banks
     - Write one macro of this bank
   * - ``bank_wr_macro``
     - 2
     - pass control, banks
     - Macro written in this cycle
   * - ``bank_wr_data``
     - 64
     - pass control, banks
     - Write bus shared by all banks, a quarter of the staged rule word
   * - ``bank_word``
     - 3 x 256
     - banks, match array and pass control
     - Capture flops of each bank
   * - ``row_valid``
     - 3
     - pass control, match array
     - Valid bits of the captured row, one per bank
   * - ``held_key``
     - D x 147
     - pass control, match array
     - Held set
   * - ``match_hit``, ``match_priority``, ``match_flow``
     - 3 x D x (1, 8, 4)
     - match array, merge
     - Registered comparator results
   * - ``cmp_first``, ``cmp_last``
     - 1, 1
     - pass control, merge
     - The comparator results belong to row 0 or row 63 of a pass
   * - ``result_valid``, ``result_flow``
     - 1, D x 4
     - merge, pass control
     - End of a pass, and the flow of every held key

The boundary signals are ``desc_*`` from the parser (valid/ready), ``cls_*`` to the policer (valid/ready), ``rule_cmd_*``, ``rule_read_word`` and ``rule_valid`` to and from the registers, and ``primary_flow``.

Rule word
~~~~~~~~~

Rule i lives in bank i mod 3, row i div 3, so a pass reaches the rules in index order. Each bank splits the 256-bit word over its four macros.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Macro
     - Bits
     - Fields (bits)
   * - 0
     - 63 to 0
     - ``sa_addr`` (31:0), ``da_addr`` (63:32)
   * - 1
     - 127 to 64
     - ``sport_lo`` (79:64), ``sport_hi`` (95:80), ``dport_lo`` (111:96), ``dport_hi`` (127:112)
   * - 2
     - 191 to 128
     - ``sa_plen`` (133:128), ``da_plen`` (139:134), ``proto`` (147:140), ``tos_lo`` (155:148), ``tos_hi`` (163:156), ``tos_mask`` (171:164), ``etype`` (187:172), ``etype_mode`` (189:188), ``proto_en`` (190), ``tos_en`` (191)
   * - 3
     - 255 to 192
     - ``vid`` (203:192), ``vlan_mode`` (205:204), ``pcp_lo`` (208:206), ``pcp_hi`` (211:209), ``pcp_en`` (212), ``sport_en`` (213), ``dport_en`` (214), ``rule_priority`` (222:215), ``flow`` (226:223), reserved (255:227)

The capture flops stand at the macro pins with no logic in between, because a read leaves only about 2.7 ns of the cycle at the slow corner. A macro holds its output until the next read, so the capture flops simply reload it in other cycles. The valid bit of each rule is a flop in pass control, not a bit of the word, because the macros keep their contents through a reset and the valid bits must not.

Pass pipeline
~~~~~~~~~~~~~

A pass starting in cycle S presents row r to the macros in cycle S + r. The valid bits of that row are sampled on the same clock edge on which the macros read it, and travel beside the word, so a pass sees a rule and its valid bit from the same instant. The held set is loaded at the end of cycle S + 1, just as row 0 reaches the capture flops, because the comparators are still working on rows 62 and 63 of the previous pass in cycles S and S + 1.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12 12 12 12 12

   * - Cycle
     - S
     - S+1
     - S+2
     - S+3
     - S+4
     - S+63
     - S+64
     - S+65
     - S+66
     - S+67
     - S+69
   * - ``bank_row``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 63
     - next 0
     -
     -
     -
     -
   * - macro outputs
     -
     - row 0
     - row 1
     - row 2
     - row 3
     - row 62
     - row 63
     -
     -
     -
     -
   * - capture flops, ``row_valid``
     -
     -
     - row 0
     - row 1
     - row 2
     - row 61
     - row 62
     - row 63
     -
     -
     -
   * - held set
     - old
     - old
     - new
     - new
     - new
     - new
     - new
     - new
     - next
     -
     -
   * - comparator results
     -
     -
     -
     - row 0, ``cmp_first``
     - row 1
     - row 60
     - row 61
     - row 62
     - row 63, ``cmp_last``
     -
     -
   * - running best after
     -
     -
     -
     -
     - row 0
     - row 59
     - row 60
     - row 61
     - row 62
     - row 63
     -
   * - result
     -
     -
     -
     -
     -
     -
     -
     -
     -
     - ``result_valid``
     - ``cls_valid``

Pass control decides in cycle S + 63 what follows. A waiting rule command gets a slot from S + 64. Otherwise the next pass starts in S + 64 if keys wait in the next set and a result record is free. With keys always waiting and an unchanging table, passes follow each other with no idle cycle, and D frames are classified every 64 cycles (16.0 cycles per frame at D = 4, 32.0 at D = 2, 12.8 at D = 5). When the path is idle, a key accepted in cycle A starts a pass in cycle A + 2, so a lone frame at light load leaves 71 cycles after its parser handshake, counted from handshake to handshake with ``cls_ready`` high.

A pass takes every key whose handshake happened up to its cycle S, at most D. A key accepted in S + 1 or later goes to the next set and waits for the following pass. The merge reads ``primary_flow`` in cycle S + 67, the cycle of ``result_valid``, and the record of the pass is written at the end of that cycle. The first frame of the pass is offered in S + 69, and the others follow one per cycle while ``cls_ready`` is high.

Key sets, side FIFO and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Keys collect in the next set in arrival order. Handle and length go into the side FIFO at the same handshake and leave it when the frame enters the classified-frame register. ``desc_ready`` is a register, high when the next set will have a free slot after the coming clock edge. It falls after the handshake that fills the set, and rises in cycle S + 2 of the pass that takes the set.

Each pass reserves one of two result records when it starts, and a pass starts only if one is free. A record is freed when its last frame enters the classified-frame register. When ``cls_ready`` stays low, the two records fill, passes stop, the next set fills and ``desc_ready`` falls, so no frame is dropped or reordered. At most D keys wait in the next set and 2 x D frames belong to records, so the side FIFO holds 3 x D entries and never limits the parser.

Match semantics
~~~~~~~~~~~~~~~

A rule matches a key when its valid bit is set and every test below holds. Reserved bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Test
   * - ``sa_plen``, ``sa_addr``
     - Length 0 matches any key. Lengths 1 to 32 need ``ip_valid`` and the top ``sa_plen`` bits of the key's ``sa`` equal to those of ``sa_addr``. Lengths above 32 count as 32.
   * - ``da_plen``, ``da_addr``
     - As for the source address, on ``da``
   * - ``sport_en``
     - ``l4_valid`` and ``sport_lo`` <= ``sport`` <= ``sport_hi``
   * - ``dport_en``
     - ``l4_valid`` and ``dport_lo`` <= ``dport`` <= ``dport_hi``
   * - ``proto_en``
     - ``ip_valid`` and ``proto`` equal to the rule's
   * - ``tos_en``
     - ``ip_valid`` and ``tos_lo`` <= (``tos`` AND ``tos_mask``) <= ``tos_hi``
   * - ``etype_mode``
     - 0 any key. 1 needs ``is_llc`` clear and ``etype`` equal to the rule's. 2 needs ``is_llc`` and ``etype[7:0]`` equal to the rule's ``etype[7:0]``. 3 matches no key.
   * - ``vlan_mode``
     - 0 any key. 1 untagged keys only (``vlan_valid`` clear). 2 tagged keys, any VID. 3 tagged keys whose ``vid`` equals the rule's.
   * - ``pcp_en``
     - ``vlan_valid`` and ``pcp_lo`` <= ``pcp`` <= ``pcp_hi``

For example, a rule with ``sa_addr`` 10.1.0.0, ``sa_plen`` 16, ``proto_en`` with ``proto`` 17, and ``dport_en`` with 5060 to 5061 matches a UDP frame from 10.1.7.9 to port 5060. It does not match the same frame from 10.2.7.9, nor a non-IP frame, since a nonzero prefix length needs ``ip_valid``. With ``sa_plen`` 40 it would compare all 32 address bits.

Each comparator is a single cycle from the bank's capture flops, over up to 0.9 mm of wire, to its result register at the match site. Every test is a mask, an equality or a magnitude comparison of at most 32 bits, all side by side, so the comparator stays shallow once synthesis is given the wire's delay at its inputs.

Merge and ties
~~~~~~~~~~~~~~

The highest ``rule_priority`` wins, and among equal priorities the lower rule index wins. No index is carried. Each cycle the merge takes four candidates in index order, the running best and then banks 0, 1 and 2 of the current row. A candidate wins if it hits, has a strictly higher priority than every earlier candidate that hits, and at least the priority of every later one that hits. So within a row the lower bank wins a tie, and a later row replaces the running best only with a strictly higher priority. The six priority comparisons run in parallel. The running best is restarted at row 0 (``cmp_first``). A key with no hit gets ``primary_flow``, and ``cls_flow`` is the winner's ``flow``.

For example, rules 3, 4 and 5 share row 1 in banks 0, 1 and 2. If all three match with priority 9, rule 3 wins. If rule 3 has priority 7, rule 4 wins. Across rows, rule 8 (row 2, bank 2) and rule 64 (row 21, bank 1) both match with priority 10. Rule 8 becomes the running best at row 2, and rule 64 at row 21 does not replace it, since its priority is not higher. If rule 64 had priority 11, it would win.

Rule commands
~~~~~~~~~~~~~

The registers hold ``rule_cmd_valid`` with op, index and word stable until ``rule_cmd_done``, which is high for one cycle, and they drop ``rule_cmd_valid`` in the cycle after it (an assertion in pass control checks this). A waiting command takes a slot between two passes, or at once when the path is idle, and every slot stops the passes for its length.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Command
     - Slot
     - Action
   * - Commit
     - 4 cycles
     - Writes macros 0, 1, 2 and 3 of the row, one per cycle over ``bank_wr_data``. The valid bit is set at the end of the fourth cycle, and ``rule_cmd_done`` is high in the cycle after the slot.
   * - Invalidate
     - 1 cycle
     - Clears the valid bit at the end of the slot. ``rule_cmd_done`` is high in the cycle after the slot.
   * - Read back
     - 1 cycle
     - Reads the row. The word reaches the capture flops two cycles after the slot starts, and ``rule_read_word`` carries it in that cycle, with ``rule_cmd_done``.

A slot delays every later pass by its length, so under a steady stream a commit costs 4 cycles of classification and an invalidate or read-back 1 cycle. The following table counts from the first cycle of ``rule_cmd_valid`` to the cycle of ``rule_cmd_done``. The worst case under traffic is a command that arrives just after a decision cycle, so it waits 63 cycles for the next one.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Latency (cycles)
     - Commit
     - Invalidate
     - Read back
   * - Path idle
     - 5
     - 2
     - 3
   * - Passes running, worst case
     - 68
     - 65
     - 66

A pass that is running when a command arrives compares every key against the old rule throughout, and every later pass sees the new one. Because the valid bit travels with its row, a commit to row 63 under full traffic cannot pair the old word with the new valid bit (finding 5 of the design review).

Reset
~~~~~

The core reset clears the sequencing, the count of the next set, the side FIFO pointers, the result records, the 192 valid bits, the comparator pipeline flags and ``cls_valid``. Keys, handles and rule words are not cleared, and the macros keep their contents, so every rule is invalid until it is committed again. Frames inside the path are lost with the rest of the core's state, and a command in flight is abandoned, as the registers are reset too. ``desc_ready`` and ``cls_valid`` are low during the reset. ``desc_ready`` stays low in the first cycle after the reset is released and rises in the second.

The slot step counter, ``bank_rd_en``, ``bank_row`` and ``bank_wr_en`` drive the macros' enables and address with no flop between, so they take the core reset through the copy whose assertion is also synchronized to ``core_clk`` (see Clocks and resets). They clear just after the second ``core_clk`` edge after ``core_rst_n`` falls (the third when the first flop samples the fall too late), for every core reset however short, and release two edges after the rest of the core, before a frame taken after the reset can start a pass. The macros' inputs therefore change only just after a clock edge, also when a reset asserts or releases, and a reset changes no row other than the one that a commit cut by it was writing. Until these flops clear, that commit may write its own row again with words of the same command, and the row is undefined until it is committed again. The write data comes from the staging words, which the registers clear in the same way.

Sizes
~~~~~

The flops at D = 4 are below. Each further held key adds 147 flops to each key set, 129 to the side FIFO, 39 to the comparators, 13 to the merge and 8 to the records, and a few counter bits change width (2,027 flops at D = 2, 3,483 at D = 5).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Structure
     - Flops
     - Sizing
   * - Next set
     - 588
     - D x 147, clock-gated per key
   * - Held set
     - 588
     - D x 147, one clock gate
   * - Side FIFO
     - 516
     - 3 x D x 43, clock-gated per entry
   * - Valid bits
     - 192
     - one per rule
   * - Result records
     - 40
     - 2 x (D x 4 + 3) and two full flags
   * - Classified-frame register
     - 48
     - valid, flow, handle, length
   * - Sequencing, bank address, pipeline flags, pointers
     - 50
     -
   * - Capture flops
     - 768
     - 3 x 256
   * - Comparator results
     - 156
     - 3 x D x 13
   * - Running best and ``result_valid``
     - 53
     - D x 13 + 1
   * - Total
     - 2,999
     -

Pass control instantiates 4 x D + 1 clock gates (17 at D = 4), and their test enable is ``scan_en``. The banks pass ``test_mode`` to the SRAM wrappers, which hold the macro enables off during scan.

Two-step rule read (``cqm_lp``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level ``cqm_lp`` reads each row in two steps, so that the macros of a row are read only while some held key can still match it. Everything above holds for it, with the changes in this section. ``eco/low_power.patch`` makes them in a copy of the RTL and of the reference model.

Step A reads macros 2 and 3 of every bank on the pass row, exactly as the base revision reads all four. Its comparators test the valid bit, ``proto``, ``tos``, ``etype``, ``vlan_mode`` with ``vid``, and ``pcp`` against every held key, and register an alive mask of D bits per bank at the match site. In the same cycle they register two read requests per bank: macro 0 is wanted when the rule is valid, some key is alive and ``sa_plen`` or ``da_plen`` is not zero, and macro 1 when the rule is valid, some key is alive and ``sport_en`` or ``dport_en`` is set. These flops drive the enables of macros 0 and 1 directly, over the same distance as ``bank_rd_en``. Step B reads those macros k = 3 cycles after step A, at the row address delayed by three cycles, tests the address prefixes and the port ranges, and ANDs the result with the carried alive mask. A test whose macro was not read passes, because the rule does not use it. Priority and flow come from macro 3 and are carried from step A, so the merge is unchanged, except that it takes ``primary_flow`` three cycles before its result, in the cycle in which the base revision takes it. The rule word's layout does not change.

k is 3 because the step-A result cannot reach a macro enable any sooner. The row is captured two cycles after it is presented, and the comparators register one cycle later. A flop next to the macros would make k = 4 (finding 31 of the design review).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Cycle
     - S + r
     - S + r + 1
     - S + r + 2
     - S + r + 3
     - S + r + 4
     - S + r + 5
   * - Macros 2 and 3
     - read row r
     - output
     - captured
     -
     -
     -
   * - Step A
     -
     -
     - tests
     - alive mask, read requests
     -
     -
   * - Macros 0 and 1
     -
     -
     -
     - read row r if requested
     - output
     - captured if read
   * - Step B
     -
     -
     -
     -
     -
     - tests

The comparator results of row r are registered at the end of cycle S + r + 5, so they appear in S + r + 6, three cycles later than in the base revision. ``cmp_first``, ``cmp_last``, ``result_valid``, the result record and the classified-frame register follow three cycles later too, and the first frame of a pass is offered in S + 72. The next set still closes in cycle S and becomes the held set at the end of S + 1. Step B has its own copy of the held set's ``ip_valid``, ``sa``, ``da``, ``l4_valid``, ``sport`` and ``dport``, loaded at the end of S + 4, as row 0 reaches the capture flops of macros 0 and 1, so every key meets the same pass in both steps (finding 32).

The units exchange these signals in addition to, or in place of, those of the base revision.

.. list-table::
   :header-rows: 1
   :widths: 24 12 18 46

   * - Signal
     - Width
     - From, to
     - Meaning
   * - ``bank_rd_en``, ``bank_row``
     - 1, 6
     - pass control, banks
     - Read the row in macros 2 and 3 of every bank (step A)
   * - ``bank_wr_en``, ``bank_wr_macro``
     - 3, 1
     - pass control, banks
     - Write macro 2 or 3 of this bank
   * - ``bank_row_b``
     - 6
     - pass control, banks
     - Row of macros 0 and 1, ``bank_row`` delayed by three cycles
   * - ``bank_wr_en_b``, ``bank_wr_macro_b``
     - 3, 1
     - pass control, banks
     - Write macro 0 or 1 of this bank, three cycles after the step-A writes
   * - ``bank_rd_back_a``, ``bank_rd_back``
     - 3, 3
     - pass control, banks
     - This bank's read-back, in step A's and in step B's timeline
   * - ``match_read0``, ``match_read1``
     - 3, 3
     - match array, banks
     - Step-B read requests of each bank, registered at the match site
   * - ``held_key_b``
     - D x 98
     - pass control, match array
     - Step B's copy of the held set's address and port fields
   * - ``rule_read_high``
     - 1
     - pass control, registers
     - Take the upper half of a read-back word

The valid bit is sampled once, on the edge on which macros 2 and 3 read the row, and travels with the alive mask. Rows outside a pass, such as a read-back slot, are given to step A as invalid, so step B never reads for them.

A macro that is not read keeps its output. The capture flops of each macro are clock-gated and load only in the cycle after their macro was read, and the prefix lengths and port enables reach the step-B comparators through flops gated in the same way. So in a row that step B does not read, neither the captured word nor the comparators' other operands change, and the comparators do not toggle. The step-B copy of the held set changes once per pass. The fields carried from step A (priority, flow, prefix lengths and port enables) load only in rows where some key is alive, since a row with none gives no hit, and each bank registers its result priority and flow once for all held keys. The 29 reserved bits of macro 3 are tested by neither step, so their capture flops load only for a read-back.

Rule commands keep their slot and its cost to the passes. The slot is taken in step A's timeline between two passes, and step B's timeline has the same slot three cycles later, between the same two passes' step B. Let c be the first cycle of the slot.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Command
     - Slot
     - Action
   * - Commit
     - 4 cycles
     - Writes macro 2 in cycle c and macro 3 in c + 1, and macros 0 and 1 in c + 3 and c + 4, one per cycle over ``bank_wr_data``. The valid bit is set at the end of c + 3, and ``rule_cmd_done`` is high in c + 4, as in the base revision. Macro 1 is written at the end of that cycle, before any pass or read-back can read the row.
   * - Invalidate
     - 1 cycle
     - As in the base revision.
   * - Read back
     - 1 cycle
     - Reads macros 2 and 3 in c and macros 0 and 1 in c + 3. The next pass may reload the step-A capture flops in c + 3, so the registers take the upper half of the word (staging words 4 to 7) in c + 2 (``rule_read_high``). ``rule_cmd_done`` is high in c + 4, and the registers take the lower half in c + 5, when it has reached its capture flops. The host cannot read a staging word before the acknowledge has crossed to ``ctl_clk``.

So no pass sees a rule half old and half new. A commit costs the passes 4 cycles and an invalidate or a read-back 1, as before. Commits and invalidates are acknowledged in the same cycle as in the base revision, and a read-back two cycles later, so its worst latency under traffic becomes 68 cycles, equal to a commit's. The interface's bound of 69 core cycles holds with k = 3. A slot that waited until step B had left the pass would cost 7 cycles for a commit and break that bound (finding 30).

A core reset clears the alive masks, the read requests and the flags that say which macro was read, so no macro is enabled by a stale mask after the reset. As in the base revision, the inputs of every rule macro, those of step B included, change only just after a ``core_clk`` edge when a core reset asserts or releases. ``test_mode`` still holds every macro enable off in the SRAM wrappers, and the new clock gates take ``scan_en`` as their test enable, as the others do.

Throughput and order do not change. A pass starts only when one of the two result records is free, and a record is freed three cycles later than in the base revision, when its last frame leaves. This moves a pass start only if ``cls_ready`` is held low for long enough to keep both records full, about 50 cycles. Then the results come more than three cycles late, but still in order.
