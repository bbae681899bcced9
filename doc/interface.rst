CQM interface
=============

CQM sits between the LAN bridge and the upstream burst builder. The LAN bridge hands it the first 64 bytes of every upstream frame. CQM classifies the frame against 192 rules into one of 16 service flows, checks it against that flow's token bucket and queues its descriptor. The burst builder pops descriptors flow by flow, and takes back the buffer of every frame that CQM discards. A request generator reads the queued bytes of each flow from the backlog bus, and software configures the block through the register port.

This document gives everything that is seen at the ports and in the registers. The internal pipeline is in the plan.

Ports
-----

Every output that switches is driven from a flop at the block boundary. Every input that switches goes straight into a flop, except ``pop_rel_ready``, which acts through the release logic at the edge where it is sampled and reaches no output before that edge. All ports except the register port are on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 115 MHz (8.70 ns), or 135 MHz (7.40 ns) in the 135 MHz grade
   * - ``ctl_clk``
     - in
     - 1
     - Control clock, 50 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion, release synchronized inside
   * - ``ctl_rst_n``
     - in
     - 1
     - Control reset, as above for ``ctl_clk``
   * - ``test_mode``
     - in
     - 1
     - Scan test: bypasses the reset synchronizers and holds the SRAM enables off. Low in function.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable. Low in function.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Eight scan chains. Chains 0 to 6 are on ``core_clk``, chain 7 on ``ctl_clk``.
   * - ``hdr_tvalid``, ``hdr_tready``
     - in, out
     - 1, 1
     - Header stream handshake (AXI4-Stream)
   * - ``hdr_tdata``
     - in
     - 64
     - Header bytes; byte 0 of a beat is ``hdr_tdata[7:0]`` and is first on the wire
   * - ``hdr_tkeep``
     - in
     - 8
     - Byte enables
   * - ``hdr_tlast``
     - in
     - 1
     - Last beat of a header
   * - ``hdr_tuser``
     - in
     - 43
     - ``{length[10:0], handle[31:0]}`` on the first beat of a header
   * - ``pop_req_valid``, ``pop_req_ready``
     - in, out
     - 1, 1
     - Pop request handshake
   * - ``pop_req_flow``
     - in
     - 4
     - Flow to pop
   * - ``pop_rsp_valid``
     - out
     - 1
     - Pop response, one cycle, no ready
   * - ``pop_rsp_empty``
     - out
     - 1
     - The flow's queue was empty
   * - ``pop_rsp_flow``
     - out
     - 4
     - Flow of the request answered
   * - ``pop_rsp_handle``, ``pop_rsp_length``
     - out
     - 32, 11
     - Buffer handle and frame length of the popped frame (zero when empty)
   * - ``pop_rel_valid``, ``pop_rel_ready``
     - out, in
     - 1, 1
     - Release handshake (valid/ready), one per frame that CQM discards
   * - ``pop_rel_handle``
     - out
     - 32
     - Buffer handle of the discarded frame
   * - ``pop_rel_cause``
     - out
     - 2
     - 0 nonconforming, 1 no free descriptor, 2 queue limit
   * - ``bklg_bytes``
     - out
     - 320
     - Queued bytes of flow f in bits 20f+19 to 20f, saturated at 2^20 - 1
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - Register port handshake, four-phase levels on ``ctl_clk``
   * - ``reg_we``
     - in
     - 1
     - Write when high
   * - ``reg_addr``
     - in
     - 12
     - Word address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - Write and read data

Speed grades
~~~~~~~~~~~~

The base revision is made in two speed grades, which differ only in the core clock and in the port budgets that follow from it. Function, cycle behaviour, ``REG_ID``, outline, pins and supply pins are the same in both. The peak-rate revision is made at 115 MHz only.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 14 12 14 16

   * - Grade
     - Levels
     - ``core_clk``
     - Header stream
     - Pop port
     - Backlog bus
     - Register port
   * - 115 MHz
     - ``cqm``, ``cqm_peak``, ``cqm_lp``, ``cqm_2k``
     - 8.70 ns
     - 4.35 ns
     - 3.05 ns
     - 3.50 ns
     - 9.0 ns
   * - 135 MHz
     - ``cqm_135``
     - 7.40 ns
     - 3.70 ns
     - 2.60 ns
     - 2.98 ns
     - 9.0 ns

A budget is the input and output delay of the interface, counted from the mean clock arrival at the block's registers (the backlog bus is an output only). The register port's budget is on ``ctl_clk``, which runs at 50 MHz in both grades, and scan shifts at 25 MHz in both. Everything that this document counts in cycles is the same number of cycles in both grades, for example the pop latency of 4 cycles, 16 cycles per classified frame and one release a cycle. At 135 MHz each of these takes 115/135 of the time.

Header stream
-------------

A header is one to eight beats of the AXI4-Stream. Every beat that is not the last has all eight ``hdr_tkeep`` bits set. The last beat, marked by ``hdr_tlast``, has ``hdr_tkeep`` set contiguously from bit 0. The sender presents only the first 64 bytes of a frame, so a frame of 64 bytes or more gives exactly eight beats. If eight beats pass without ``hdr_tlast``, CQM accepts and ignores the further beats up to the one with ``hdr_tlast``.

``hdr_tuser`` is read on the first beat only. Its length is the frame's full length in bytes (up to 2,047), which the policer charges and the queues count. The handle is opaque to CQM and comes back on the pop or release port.

The parser extracts the following fields. Offsets are bytes from the start of the header, and multi-byte fields are big-endian.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Rule
   * - VLAN tag
     - Bytes 12 and 13 equal to 0x8100 mark an 802.1Q tag when at least 16 bytes were received. Then ``vlan_valid`` is 1, the PCP is byte 14 bits 7 to 5, the VID is the low 12 bits of bytes 14 and 15, and the type/length field moves to bytes 16 and 17. The L3 offset is 14 untagged and 18 tagged.
   * - EtherType
     - A type/length value of 0x0600 or more is an EtherType.
   * - LLC DSAP
     - A value below 0x0600 is an 802.3 length. The frame is LLC, and its DSAP is the byte at the L3 offset.
   * - IPv4
     - EtherType 0x0800 with version 4 and IHL of 5 or more in the byte at the L3 offset. ToS is byte L3+1, protocol L3+9, source address L3+12 to L3+15, destination address L3+16 to L3+19. The frame counts as IPv4 only if all those bytes were received.
   * - Ports
     - TCP (6) or UDP (17), not a non-first fragment (fragment offset in bytes L3+6 and L3+7 is zero), with the four port bytes at L4 = L3 + 4 x IHL all received within the 64 bytes. Source port at L4, destination port at L4+2.

A field whose condition fails is zero and its valid flag is clear. For example, a tagged IPv4 TCP frame with IHL 5 has its ports at bytes 38 to 41, while one with IHL 12 has them at byte 66, outside the header, so it is matched as IPv4 without ports.

``hdr_tready`` is low while the core is in reset, and low when the descriptor queues in front of the match array are full. The stream can deliver one beat per cycle, so a steady stream of 64-byte headers offers one header every 8 cycles, twice what a pass classifies at ``DESC_PER_PASS`` = 4.

Classification
--------------

Rules are numbered 0 to 191. Each rule is a 256-bit word written through the staging registers, plus a valid bit. The word's fields are below. Bit positions are within the 256-bit word, and staging word w holds bits 32w+31 to 32w.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Field
     - Bits
     - Test (all enabled tests must hold)
   * - ``sa_addr``, ``sa_plen``
     - 31:0, 133:128
     - Prefix length 0 matches any frame. Lengths 1 to 32 need an IPv4 frame whose source address agrees with ``sa_addr`` in its top ``sa_plen`` bits. Lengths above 32 count as 32.
   * - ``da_addr``, ``da_plen``
     - 63:32, 139:134
     - Destination address, as for the source
   * - ``sport_lo``, ``sport_hi``, ``sport_en``
     - 79:64, 95:80, 213
     - When enabled, the frame has ports and ``sport_lo`` <= source port <= ``sport_hi``
   * - ``dport_lo``, ``dport_hi``, ``dport_en``
     - 111:96, 127:112, 214
     - The same for the destination port
   * - ``proto``, ``proto_en``
     - 147:140, 190
     - When enabled, an IPv4 frame with this protocol
   * - ``tos_lo``, ``tos_hi``, ``tos_mask``, ``tos_en``
     - 155:148, 163:156, 171:164, 191
     - When enabled, an IPv4 frame with ``tos_lo`` <= (ToS AND ``tos_mask``) <= ``tos_hi``
   * - ``etype``, ``etype_mode``
     - 187:172, 189:188
     - Mode 0 any frame, 1 an EtherType frame with this EtherType, 2 an LLC frame whose DSAP equals ``etype[7:0]``, 3 no frame. Mode 1 needs an ``etype`` of 0x0600 or more.
   * - ``vid``, ``vlan_mode``
     - 203:192, 205:204
     - Mode 0 any frame, 1 untagged frames only, 2 tagged frames, 3 tagged frames with this VID
   * - ``pcp_lo``, ``pcp_hi``, ``pcp_en``
     - 208:206, 211:209, 212
     - When enabled, a tagged frame with ``pcp_lo`` <= PCP <= ``pcp_hi``
   * - ``rule_priority``
     - 222:215
     - Larger wins
   * - ``flow``
     - 226:223
     - Target service flow
   * - reserved
     - 255:227
     - Ignored; write zero

A frame goes to the flow of the matching valid rule with the highest ``rule_priority``. Among matching rules of equal priority the lowest rule index wins. A frame that no valid rule matches goes to the primary flow, ``REG_CONFIG[3:0]``.

For example, rule 3 (priority 5, flow 2) and rule 65 (priority 5, flow 7) both match a UDP frame, and rule 100 (priority 4, flow 9) matches it too. The frame goes to flow 2. If rule 100 had priority 6, it would go to flow 9.

Classification runs in passes of 64 cycles over the whole table, each against up to ``DESC_PER_PASS`` (D) held frames. Passes run back to back, so with a steady stream and an unchanging table D frames are classified every 64 cycles, 16 cycles per frame at D = 4. Frames leave classification in arrival order. A rule command takes a slot between two passes, and each slot delays the following passes by its length (see the plan's match path section).

Counting the edge that takes a lone frame's last beat as edge 0, its queued state (``bklg_bytes``, ``REG_QCOUNT``) is loaded at edge 76 and first sampled at edge 77 (79 and 80 at ``cqm_lp``). A lone frame that is released is first offered after edge 77 (80 at ``cqm_lp``).

A rule change is atomic for a pass. A pass compares every frame against either the old rule or the new one, never a mix of the two or of their valid bits.

In ``cqm_lp``, the base revision of release 1.3 with the two-step rule read, every frame leaves classification exactly 3 ``core_clk`` cycles later than in the base revision, so its descriptor is queued, its backlog counted and its handle released 3 cycles later. A lone frame at light load leaves classification 74 cycles after the parser takes it, against 71. A rule read-back is acknowledged 2 ``core_clk`` cycles later than in the base revision, which stays within the bound of the register port. Nothing else that a port sees changes: throughput, order, the rule commands' effect on passes, registers, ``REG_ID`` and every other timing are those of release 1.1. In the comparisons of ``cqm_lp`` and ``cqm_2k``, release 1.1 means the base revision with the two mends of release 1.4. Three consequences of the later results remain. A frame reaches the policer and the queue manager 3 cycles later, so a write of their registers within 3 cycles of a frame's arrival there can act on the frame in one revision and not in the other. For the same reason a refill of the frame's bucket that falls in those 3 cycles counts for it in ``cqm_lp`` and not in release 1.1, because the refill counter runs without regard to frames, so a frame at the edge of conformance can be queued in one revision and released in the other. And a pass starts only when one of two result records is free, which happens 3 cycles later too, so after ``hdr_tready`` has been held low by a stall of 50 cycles or more behind the policer (for example, a full release FIFO with ``pop_rel_ready`` low), a pass can start 3 cycles later than in release 1.1, and the results behind it come 6 cycles later. Their order is the same.

Policer
-------

Each flow has a token bucket in flops. ``REG_POLICE_EN`` bit f turns policing of flow f on. An unpoliced flow's frames always conform.

The bucket holds 24 bits of tokens, bytes in bits 23 to 8 and 1/256 byte in bits 7 to 0. A 4-bit counter, cleared by core reset, picks one flow each cycle, whose bucket is refilled to min(tokens + ``REG_RATE``, ``REG_BURST`` x 256). Each flow is therefore refilled every 16 cycles, and a rate R gives R x f_core / 4,096 bytes per second, where f_core is the core clock. That is 115 MHz in the base and peak-rate revisions and 135 MHz in the 135 MHz grade. For example, R = 2,280 gives 64.0 MB/s (about 512 Mbit/s) at 115 MHz and 75.1 MB/s (about 601 Mbit/s) at 135 MHz. The same R polices 17.4% more traffic at 135 MHz. ``REG_ID`` reads the same in both grades, so software learns the core clock from the chip's variant and scales every rate by it.

A frame of a policed flow conforms when the bucket's byte part is at least the frame's length. A conforming frame of a policed flow is debited by its length in the same cycle, so the next frame of that flow sees the debit. A frame that does not conform is released with cause 0 and is not debited. A conforming frame that the queue manager then releases stays debited. A write of ``REG_BURST`` also fills that flow's bucket to the new burst.

Queues
------

The queue manager holds up to 1,024 descriptors in 16 FIFO queues, one per flow. A frame that conforms is queued at the tail of its flow, unless the flow already holds ``REG_QLIMIT`` frames (released with cause 2) or no descriptor is free (released with cause 1). Any mix of flows can use all 1,024 descriptors.

``bklg_bytes`` shows, for each flow, the sum of the lengths of its queued frames. The count inside is 21 bits, because 1,024 frames of 2,047 bytes exceed 20 bits, and the output saturates at 2^20 - 1. ``REG_BACKLOG`` reads the 21-bit count.

Pop port
~~~~~~~~

A pop request is accepted in a cycle where ``pop_req_valid`` and ``pop_req_ready`` are both high. Each accepted request gets exactly one response, in acceptance order, with ``pop_rsp_flow`` equal to the requested flow. A request to an empty queue gets ``pop_rsp_empty`` high with handle and length zero. The response comes 4 cycles after acceptance, and one cycle later for each cycle that the request waits at decode. A request waits one cycle when the pop decoded in the cycle before was for the same flow, it waits behind earlier requests that wait, and it waits in the stalls that the plan lists. So requests for one flow in three consecutive cycles are answered after 4, 5 and 6 cycles. A flow may be popped every other cycle, and requests to different flows may come every cycle. A request may be withdrawn or changed before it is accepted. The queue manager's section of the plan gives the stalls and the sustained rates.

``pop_req_ready`` is low while the core is in reset and while the queue of two waiting requests could not take one more.

Release port
~~~~~~~~~~~~

Every discarded frame's handle leaves on the release port with its cause, in the order in which the frames were discarded. The port follows the valid/ready rule. A handle is taken at a rising edge of ``core_clk`` where ``pop_rel_valid`` and ``pop_rel_ready`` are both high. Once ``pop_rel_valid`` is high, it stays high with ``pop_rel_handle`` and ``pop_rel_cause`` unchanged until the handle is taken. If another handle waits, it is offered in the cycle after that edge, so with ``pop_rel_ready`` held high the channel moves one release a cycle, sixteen times the classification rate. ``pop_rel_valid`` never waits for ``pop_rel_ready``, and it falls only after the edge at which the last waiting handle is taken.

While ``pop_rel_ready`` is low, releases wait in a FIFO of four. When it is full, a frame that is to be released waits, and every frame behind it, so classification stops taking frames and ``hdr_tready`` eventually falls. A frame that is to be queued is still queued. Pops go on, each answered as without contention. No handle is lost or sent twice. For example, if the FIFO has filled with ready low and ready is then held high from cycle t, the four handles are taken at the edges that end cycles t, t + 1, t + 2 and t + 3.

Register port
-------------

The register port is a four-phase handshake on ``ctl_clk``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Event
   * - 1
     - The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
   * - 2
     - CQM performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. After a write it is zero.
   * - 3
     - The host lowers ``reg_req``.
   * - 4
     - CQM lowers ``reg_ack``. The host may then start the next access.

An access crosses the clock boundary twice. The request passes two ``ctl_clk`` flops (the port register and the request flop), then six ``core_clk`` edges (two synchronizer stages, the bus request, the decode, the done flag and the acknowledge flop). The acknowledge passes two ``ctl_clk`` synchronizer stages and the acknowledge flop, and the host samples ``reg_ack`` at the edge after that. A synchronizer takes a changed level at the first receiving edge after the change, or at the second when the first edge falls so close to the change that its first stage resolves to the old level. With core period Tcore and control period Tctl, the core raises its acknowledge a time t after the request flop changes, where t lies between 5 Tcore and 6 Tcore, or up to 7 Tcore with the later synchronizer edge. The host first sees ``reg_ack`` high at control edge 6 + floor(t / Tctl) after ``reg_req`` rises, or one edge later with the later synchronizer edge. Edges are counted from the first edge after the rise.

So ``reg_ack`` is first seen 6 + floor(5 Tcore / Tctl) to 7 + floor(7 Tcore / Tctl) edges after ``reg_req`` rises. At 115 MHz (8.70 ns) this is 8 to 10 edges, and in the 135 MHz grade (7.40 ns) 7 to 9. A simulation never takes the later synchronizer edge, so there the count is at most 6 + floor(6 Tcore / Tctl), which is 8 at both clocks. A write of ``REG_RULE_CMD`` is acknowledged only when the command is complete. Its done flag can wait for a pass that has just started (64 cycles), the commit slot (4 cycles) and one more flop, which adds 69 ``core_clk`` cycles to t, so the acknowledge is seen by edge 40 at 8.70 ns and by edge 35 at 7.40 ns. In ``cqm_lp`` a read-back waits no longer than a commit, since its one-cycle slot is followed by the three cycles of step B. A command that fails is acknowledged as quickly as any other access. After a core reset the core ignores requests for 15 cycles behind its two reset synchronizer stages, so an access that starts within 17 cycles of the reset's release can take longer.

Registers
~~~~~~~~~

Addresses are word addresses. An address not listed reads zero and ignores writes. Fields not listed read zero.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``REG_ID``
     - RO
     - 0x43514D11
     - Block code and revision, see below. The peak-rate revision reads 0x43514D12, and ``cqm_2k`` reads 0x43514D13.
   * - 0x001
     - ``REG_CONFIG``
     - RW
     - 0
     - [3:0] primary flow, for frames that match no rule
   * - 0x002
     - ``REG_RULE_CMD``
     - RW
     - 0
     - Write: [7:0] rule index, [9:8] command (1 commit, 2 invalidate, 3 read back, 0 none). Read: [7:0] and [9:8] of the last command, [16] its error flag.
   * - 0x008 + w
     - ``REG_STAGE`` w = 0 to 7
     - RW
     - 0
     - Staging buffer, word w holds rule-word bits 32w+31 to 32w
   * - 0x010 + w
     - ``REG_RULE_VALID`` w = 0 to 5
     - RO
     - 0
     - Valid bits of rules 32w+31 to 32w
   * - 0x020 + f
     - ``REG_ACCEPTED`` f
     - RO
     - 0
     - Frames queued on flow f, 32 bits, wraps
   * - 0x030 + f
     - ``REG_DISCARDED`` f
     - RO
     - 0
     - Frames of flow f released, any cause, 32 bits, wraps
   * - 0x100
     - ``REG_POLICE_EN``
     - RW
     - 0
     - [15:0] policing on, one bit per flow
   * - 0x110 + f
     - ``REG_RATE`` f
     - RW
     - 0
     - [15:0] refill per 16 cycles, in 1/256 byte
   * - 0x120 + f
     - ``REG_BURST`` f
     - RW
     - 0
     - [15:0] bucket depth in bytes. A write fills the bucket.
   * - 0x130 + f
     - ``REG_TOKENS`` f
     - RO
     - 0
     - [23:0] tokens, bytes in [23:8]
   * - 0x140 + f
     - ``REG_PEAK_RATE`` f
     - RW
     - 0
     - Peak-rate revision only: [15:0] peak refill per 16 cycles, in 1/256 byte
   * - 0x150 + f
     - ``REG_PEAK_TOKENS`` f
     - RO
     - 0x05F200
     - Peak-rate revision only: [23:0] peak tokens, full at 1,522 bytes
   * - 0x200
     - ``REG_FREE_COUNT``
     - RO
     - 1024
     - [10:0] free descriptors
   * - 0x210 + f
     - ``REG_QLIMIT`` f
     - RW
     - 1024
     - [10:0] most frames queued on flow f
   * - 0x220 + f
     - ``REG_QCOUNT`` f
     - RO
     - 0
     - [10:0] frames queued on flow f
   * - 0x230 + f
     - ``REG_BACKLOG`` f
     - RO
     - 0
     - [20:0] bytes queued on flow f

Revision
~~~~~~~~

``REG_ID`` tells software which block, release and revision it talks to.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Value
   * - 31:8
     - Block code
     - 0x43514D, "CQM" in ASCII
   * - 7:4
     - Metal revision
     - 0 for release 1.0, 1 for release 1.1 (release offer held until taken)
   * - 3:0
     - Layout revision
     - 1 for the base revision, 2 for the peak-rate revision, 3 for the 2,048-descriptor derivative

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Release
     - Base revision
     - Peak-rate revision
   * - 1.0
     - 0x43514D01
     - 0x43514D02
   * - 1.1
     - 0x43514D11
     - 0x43514D12
   * - 1.2, 135 MHz grade
     - 0x43514D11
     - not made
   * - 1.3, two-step rule read
     - 0x43514D11
     - not made
   * - 1.4, 2,048 descriptors
     - 0x43514D13
     - not made

The metal revision tells release 1.1, whose release port holds its offer as described above, from release 1.0, which offered each released handle for one cycle only. The layout revision tells whether the peak-rate registers exist. The 135 MHz grade is the base revision of release 1.1 at a faster clock, and release 1.3 is that revision with a longer classification latency. Both read as the base revision of release 1.1. Release 1.4 has other register widths and reset values (see the 2,048-descriptor derivative below), so it reads differently.

Rule commands
~~~~~~~~~~~~~

To install rule i, software writes the eight staging words and then writes ``REG_RULE_CMD`` with index i and command 1. The command's acknowledge is held until the row is written and the valid bit set, so the next staging write cannot overtake it. The staging words keep their contents after a commit, so the same rule can be committed to another index at once.

Each staging word has a loaded flag, set when the word is written or read back and cleared by a core reset. A commit with any flag clear, or any command with an index above 191, sets the error flag in ``REG_RULE_CMD``, writes nothing, leaves the valid bits as they were and is acknowledged at once. A command that succeeds clears the error flag.

Command 2 clears rule i's valid bit between two passes. Command 3 loads the staging words with rule i's stored word, which software then reads from ``REG_STAGE``.

Resets
------

Each reset acts on its own domain. SRAM contents survive both. A core reset that cuts a commit leaves that rule's row undefined until it is committed again.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Outcome
   * - ``core_rst_n`` low
     - All core registers take their reset values: queues empty, all descriptors free, all rules invalid, staging flags clear, counters, buckets and configuration zero. ``hdr_tready`` and ``pop_req_ready`` are low, and ``pop_rsp_valid``, ``pop_rel_valid`` and ``bklg_bytes`` are zero. A header that was mid-transfer is dropped, and the sender restarts at a header boundary. A register request waits without an acknowledge and completes after the reset ends. The control domain keeps running.
   * - ``core_rst_n`` released
     - The release is synchronized to ``core_clk``. Each port's first accepting cycle after it is stated in the plan.
   * - ``ctl_rst_n`` low
     - ``reg_ack`` and ``reg_rdata`` are zero. A request in flight is dropped at the port. If the core had already taken it, the core completes it with its own address and data, and its acknowledge is discarded. The core domain keeps running.
   * - ``ctl_rst_n`` released
     - The port takes no request until it has seen the core idle through a refilled synchronizer. A request raised in the first cycle after the release then completes normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Pop and enqueue on one flow in one cycle
     - The order is free. The pop returns either the new frame or, if the queue was empty before, an empty response. The frame is never lost or returned twice.
   * - Pop of an empty queue
     - ``pop_rsp_empty`` high, handle and length zero, no other effect.
   * - Free descriptors exhausted
     - The frame is released with cause 1. A pop frees a descriptor for the next frame.
   * - Backlog above 2^20 - 1 bytes
     - ``bklg_bytes`` holds 2^20 - 1 for that flow. ``REG_BACKLOG`` shows the true count.
   * - Rule command during a pass
     - The command waits for the end of the pass. The pass uses the old rule throughout.
   * - Register access during a core reset
     - No acknowledge until the reset ends, then the access completes.
   * - Register access in the first cycle after a reset
     - Completes normally, after the waits stated in the plan.
   * - Commit after a core reset cleared the staging flags
     - Error flag set, no row written, rule stays invalid.
   * - Frame mid-header at a core reset
     - Dropped without a release, since CQM never owned its buffer.
   * - Equal priorities within a row
     - The lower bank, which is the lower index, wins.
   * - Equal priorities across rows
     - The earlier row, which is the lower index, wins.
   * - Release channel held off
     - Releases wait in order. Once the FIFO is full, a frame that is to be released waits with every frame behind it, and back-pressure reaches ``hdr_tready``. Pops continue, each answered as without contention.

The 2,048-descriptor derivative
-------------------------------

Level ``cqm_2k`` is the base revision of release 1.1 with 2,048 descriptors in place of 1,024, for a chip variant whose longer request-grant cycle keeps about twice as many frames in flight. It runs at 115 MHz, with the ports, budgets, classification and policing of release 1.1. Everything that this document gives for release 1.1 holds for ``cqm_2k`` too, except what this section changes.

Sizes
~~~~~

The descriptors sit in two banks of 1,024, and the top bit of a descriptor index selects the bank, so bank 1 holds indices 1,024 to 2,047. Any mix of flows can use all 2,048 descriptors, and only a frame that finds none free is released with cause 1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Release 1.1
     - ``cqm_2k``
   * - Descriptors
     - 1,024 in two banks of 512
     - 2,048 in two banks of 1,024
   * - Descriptor index (queue head and tail, next pointer, free list)
     - 10 bits, bank in bit 9
     - 11 bits, bank in bit 10
   * - Frames queued on one flow, queue limit, free descriptors
     - 11 bits
     - 12 bits
   * - Bytes queued on one flow
     - 21 bits
     - 22 bits
   * - ``bklg_bytes`` of one flow
     - 20 bits, saturated at 2^20 - 1
     - 20 bits, saturated at 2^20 - 1

The byte count needs 22 bits because 2,048 frames of 2,047 bytes make 4,192,256 bytes. For example, a flow that holds 1,100 frames of 2,000 bytes has 2,200,000 bytes queued. ``bklg_bytes`` shows 1,048,575 for it, and ``REG_BACKLOG`` reads 2,200,000.

The descriptor word is not seen at the ports, but it fixes what the macros hold. A link behind a tail and a free-list link write the next index alone, through the macro's bit mask.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Release 1.1
   * - 31:0
     - Handle
     - 31:0
   * - 42:32
     - Length
     - 42:32
   * - 53:43
     - Next index, 11 bits
     - 52:43, 10 bits
   * - 57:54
     - Flow
     - 56:53
   * - 63:58
     - Written as zero
     - 63:57

Registers
~~~~~~~~~

Only these registers differ from release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``REG_ID``
     - RO
     - 0x43514D13
     - Block code and revision
   * - 0x200
     - ``REG_FREE_COUNT``
     - RO
     - 2048
     - [11:0] free descriptors
   * - 0x210 + f
     - ``REG_QLIMIT`` f
     - RW
     - 2048
     - [11:0] most frames queued on flow f
   * - 0x220 + f
     - ``REG_QCOUNT`` f
     - RO
     - 0
     - [11:0] frames queued on flow f
   * - 0x230 + f
     - ``REG_BACKLOG`` f
     - RO
     - 0
     - [21:0] bytes queued on flow f

A write of ``REG_QLIMIT`` takes bits 11 to 0. The count of a flow cannot pass 2,048, so a limit of 2,049 or more is never reached, and a frame that then finds no descriptor free is released with cause 1. Release 1.1 takes bits 10 to 0 of the same write, so a value of 2,048 or more sets another limit there.

``REG_ID`` keeps its field layout. The block code is 0x43514D. The metal revision stays 1, because the release port is that of release 1.1. The layout revision is 3, the next value after the base (1) and peak-rate (2) revisions. We gave the derivative a layout revision of its own because four registers change width and reset value, so a driver that finds 1 may rely on the sizes of release 1.1 and one that finds 3 must use those above.

Reset
~~~~~

A core reset empties every queue and frees every descriptor, as in release 1.1. ``REG_QCOUNT`` and ``REG_BACKLOG`` read 0, and ``REG_FREE_COUNT`` and ``REG_QLIMIT`` read 2,048. The reset builds no free list. An enqueue takes never-used indices from a count per bank, which the reset clears, and an index reaches a free list only after it has been used and freed. So no initialization runs after the reset, and ``hdr_tready`` rises at the third rising edge of ``core_clk`` after ``core_rst_n`` rises, as in release 1.1. Every other port also takes its first transfer after a reset in the same cycle as in release 1.1.

Against release 1.1
~~~~~~~~~~~~~~~~~~~

Take ``cqm_2k`` and release 1.1 with the same inputs from a core reset, as long as release 1.1 never releases a frame with cause 1 (fewer than 1,024 descriptors are in use whenever a frame is decided) and every ``REG_QLIMIT`` write is below 2,048.

Until one bank of release 1.1 has given out all 512 of its never-used indices since the reset, every output of ``cqm_2k`` equals that of release 1.1 in every cycle. Only ``reg_rdata`` differs, in reads of ``REG_ID``, ``REG_FREE_COUNT``, and ``REG_QLIMIT`` while the flow's limit is at its reset value. For example, when 600 frames are queued from a reset and 100 of them are then popped, each bank has given out 300 indices, and every output has been equal throughout.

From then on, release 1.1 takes indices of the other bank where ``cqm_2k`` still has never-used ones, and later reads its free lists back, which ``cqm_2k`` does not yet need. Their write buffers then fill differently, so ``pol_ready``, ``pop_req_ready``, the pop responses, the releases and ``hdr_tready`` can move by some cycles. Note that this can happen before release 1.1 first reads a free list. Until the next core reset, these stay equal:

* Each flow's popped handles and lengths come in the same order.
* The released handles come in the same order, each with the same cause.
* Every register access completes with the same effect, and a read returns the same value wherever that value does not depend on the moment of the read. A rule command's acknowledge can come later in one of them, because a pass starts later behind a stall.

Four outcomes depend on timing alone and can differ once the cycles differ. A pop that meets an enqueue of its flow may answer empty in one and with the frame in the other, and the frame then comes with a later pop of that flow. A frame that meets its flow's ``REG_QLIMIT`` while a pop of the flow is decoded can be queued in one and released with cause 2 in the other. And a frame of a policed flow reaches the policer in another cycle, so a refill of its bucket, or a write of its policer or queue registers, can fall before it in one and after it in the other, and a frame at the edge of conformance can be queued in one and released with cause 0 in the other. Finally, once ``hdr_tready`` has moved, a pass can group other frames, so a frame classified next to a ``REG_CONFIG`` write or a rule command can meet the table as it was before the change in one and after it in the other, and go to another flow.
