Registers and register bridge
-----------------------------

The host reaches the CQM registers through the register port on ``ctl_clk``.
The register bridge (``cqm_reg_bridge``) carries one access at a time across to
``core_clk``, and the register hub (``cqm_regs``) decodes it. The hub serves its
own page (0x0xx) and forwards the policer page (0x1xx) and the queue page
(0x2xx) over the internal register bus to the units that own them. It answers
every other address itself, with zero. The hub also holds the rule staging
buffer, sends rule commands to the pass control and counts frames per flow.
Both units sit on the south edge next to the register pins.

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Port
     - Dir
     - Meaning
   * - ``reg_req``
     - in
     - Request level, raised by the host with the fields below stable.
   * - ``reg_we``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[11:0]``
     - in
     - Word address.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - Acknowledge level. Driven from a flop.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high, zero after a write. Driven
       from a flop.

The handshake is four-phase. The host raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable, and keeps them so until ``reg_ack``
rises. The bridge performs the access and raises ``reg_ack`` with
``reg_rdata``. The host then lowers ``reg_req``, the bridge lowers ``reg_ack``,
and only then may the host raise ``reg_req`` again. The inputs are registered
at the pins, so a request is seen one cycle after it is raised. An isolated
access to the hub's own page or to the policer or queue page runs as follows,
where cycle 0 is the control cycle in which the host raises ``reg_req``.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Cycle
     - Register port
     - Inside
   * - 0
     - ``reg_req`` rises
     -
   * - 1
     -
     - The request is in the pin registers.
   * - 2
     -
     - The bridge holds the access and raises its request level to the core.
   * - 2 to 5
     -
     - Core side, about five core cycles: synchronizer, ``bus_req``, register
       bus, ``bus_done``, acknowledge level.
   * - 7
     - ``reg_ack`` rises, ``reg_rdata`` valid
     - The acknowledge level has passed the synchronizer.
   * - h
     - ``reg_req`` falls
     -
   * - h + 2
     - ``reg_ack`` falls
     - The host may raise the next request.

A rule command is acknowledged later, when its row has been written (see
below). A synchronizer can add a cycle when its input changes close to a clock
edge, and a request raised at once after the previous ``reg_ack`` fell can wait
up to two cycles for the previous acknowledge to clear, so a testbench should
accept ``reg_ack`` in cycles 7 to 9.

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

The crossing is a second four-phase handshake, on levels through two-flop
synchronizers (``cqm_sync``). When the bridge starts an access it loads the
write enable, address and write data into holding flops and raises its request
level. The core side sees the request through a synchronizer, copies the held
fields into its own flops and pulses ``bus_req`` once. When ``bus_done``
returns it stores the read data (zero for a write) and raises its acknowledge
level. The control side sees the acknowledge through a synchronizer, copies the
stored read data to ``reg_rdata``, raises ``reg_ack`` and lowers its request
level. The core side lowers its acknowledge when it sees the request fall.

The core side also exports a busy level, high from the cycle it takes a
request until its acknowledge falls. The control side starts an access only
when the synchronized busy and acknowledge levels are both low. The busy
synchronizer reads high while the control side is in reset, so after a control
reset nothing starts until a low busy level has passed both stages.

Every signal that crosses comes from a flop. The three levels (request,
acknowledge, busy) go into ``cqm_sync``. The payload (write enable, address,
write data and read data) is held in flops with no reset, loaded only when a
transfer starts or is acknowledged, and is taken on the far side only under a
synchronized qualifier, at least two cycles after it last changed. The port's
own ``reg_rdata`` flops are reset with the control domain, because nothing on
the core side reads them. Each
crossing path is bounded in the constraints by a ``set_max_delay`` of one core
period (8.70 ns).

Core register bus
~~~~~~~~~~~~~~~~~

On the core side the bridge presents ``bus_req`` as a one-cycle pulse, with
``bus_we``, ``bus_addr`` and ``bus_wdata`` from flops and stable until the next
access. The hub registers every access onto the internal register bus, and the
units of the addressed page answer from a flop in the following cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Core cycle
     - What happens
   * - k
     - ``bus_req`` with the access.
   * - k + 1
     - ``rb_req`` pulses for the policer and queue pages, with ``rb_we``,
       ``rb_addr`` and ``rb_wdata`` from flops. A write takes effect at the end
       of this cycle, in the hub or in the unit. The hub registers the value
       of its own page, or zero for an unmapped address.
   * - k + 2
     - ``bus_done`` pulses with ``bus_rdata``, selected by page from the
       policer's or queue manager's ``rb_rdata`` or the hub's own value.

A unit drives its ``rb_rdata`` from a flop loaded on ``rb_req`` when
``rb_addr`` lies in its page and loaded with zero otherwise. The hub selects
by page, so it never depends on what another unit shows. A rule command holds
``bus_done`` back, as described next.

Own page
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``REG_ID``
     - RO
     - 0x43514D11
     - Block code, metal revision and layout revision, as the interface
       specification gives them. The peak-rate revision reads 0x43514D12.
   * - 0x001
     - ``REG_CONFIG``
     - RW
     - 0
     - Bits 3:0 are the primary flow (``primary_flow``), the flow of a frame
       that matches no rule. Other bits read 0.
   * - 0x002
     - ``REG_RULE_CMD``
     - RW
     - 0
     - Write: bits 7:0 rule index, bits 9:8 operation (0 none, 1 commit, 2
       invalidate, 3 read-back). Read: index and operation of the last
       command in bits 9:0, its error flag in bit 16.
   * - 0x008 to 0x00F
     - ``REG_STAGE`` + w
     - RW
     - 0
     - Staging word w, which is bits 32w + 31 to 32w of the rule word.
   * - 0x010 to 0x015
     - ``REG_RULE_VALID`` + w
     - RO
     - 0
     - Valid bits 32w + 31 to 32w of the 192 rules.
   * - 0x020 to 0x02F
     - ``REG_ACCEPTED`` + f
     - RO
     - 0
     - Frames of flow f queued, 32 bits, wrapping.
   * - 0x030 to 0x03F
     - ``REG_DISCARDED`` + f
     - RO
     - 0
     - Frames of flow f released, 32 bits, wrapping.

Any other address of the own page, and every address from 0x300 up, reads 0,
ignores writes and is acknowledged like any other access. Writes to read-only
registers are ignored. The policer and queue pages are specified with their
units.

The frame counters count the queue manager's ``stat_valid`` events, at most one
per cycle: ``stat_accepted`` = 1 counts a queued frame of ``stat_flow`` and 0 a
released one. The events are registered on arrival and counted in the next
cycle by one incrementer that serves all 32 counters. When a counter read and
an event of the same counter meet in the same cycle, the order is free: the
read returns the count with or without that event.

Rule staging and commands
~~~~~~~~~~~~~~~~~~~~~~~~~

A rule is written in two steps. The host writes the eight staging words and
then a commit command with the rule index. Each staging word has a loaded
flag, which a write of that word sets, a read-back sets for all eight, and only
a core reset clears. The flags cannot be read, but they make a commit of a
partly written buffer fail instead of writing stale bits into a row. Once
all eight have been written, later rules can be staged by rewriting only the
words that differ.

A write of ``REG_RULE_CMD`` is handled as follows.

* An operation of 0 records the index and operation, clears the error flag
  and does nothing else.
* An index of 192 or more sets the error flag and does nothing else. The write
  is acknowledged at once.
* A commit while any loaded flag is clear sets the error flag. No row is
  written and the valid bit does not change. The write is acknowledged at
  once.
* Otherwise the error flag is cleared and the hub raises ``rule_cmd_valid``
  with ``rule_cmd_op``, ``rule_cmd_index`` and ``rule_cmd_word`` (the staging
  buffer) stable. The pass control carries the command out in a slot between
  two passes and pulses ``rule_cmd_done``. ``rule_cmd_valid`` falls in the
  next cycle, and ``bus_done`` follows in that cycle too. For a read-back the
  hub loads all eight staging words from ``rule_read_word``, which is valid in
  the ``rule_cmd_done`` cycle, and sets all loaded flags.

The register write of a command is acknowledged only when the command is
done, and the bridge carries one access at a time. So no staging write can
overtake a command, and the staging buffer never changes while a command is in
flight. For example, rule 42 is committed by writing the eight words to
0x008 to 0x00F and then 0x0000012A to ``REG_RULE_CMD``. A read of
``REG_RULE_CMD`` then returns 0x0000012A, or 0x0001012A if the commit failed.

Resets
~~~~~~

Each reset acts on its own domain. The control reset resets the control side
of the bridge only: the pin registers, the request level, ``reg_ack`` and the
busy and acknowledge synchronizers. The core reset resets the core side of the
bridge and the hub, together with the rest of the core. The eight staging
words are the rule macros' write data, so they take the core reset through the
copy whose assertion is also synchronized to ``core_clk`` (see Clocks and
resets). They clear just after the second ``core_clk`` edge after
``core_rst_n`` falls (the third when the first flop samples the fall too
late), for every core reset however short, so the write data never changes
between clock edges. They release two edges after the rest of the core, long
before the hub takes its first access.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Register
     - After a control reset alone
     - After a core reset alone
   * - ``REG_ID``
     - Unchanged
     - Unchanged
   * - ``REG_CONFIG``, ``REG_RULE_CMD``, ``REG_STAGE`` + w
     - Unchanged
     - 0 (staging loaded flags cleared)
   * - ``REG_RULE_VALID`` + w
     - Unchanged
     - 0 (the rule rows keep their contents)
   * - ``REG_ACCEPTED`` + f, ``REG_DISCARDED`` + f
     - Unchanged
     - 0
   * - ``reg_rdata``
     - 0
     - Unchanged

**Control reset.** While the control side is in reset ``reg_ack`` is low and
the port takes no request. A request raised in the first cycle after
``ctl_rst_n`` rises is started at the fifth rising edge of ``ctl_clk`` after
the rise (two edges in the reset synchronizer, two to refill the busy
synchronizer, one to start). With the core idle, the bridge raises ``reg_ack``
at the tenth edge, which the host first sees at the eleventh. If the core is
still busy with an access from before the reset, such as a commit waiting for
its slot, the start waits until that access has finished and the low busy level
has passed the synchronizer. The late acknowledge of the old access is
therefore never taken for the new one.

An access in flight when the control reset hits is dropped on the control side
and never acknowledged. If its request level had reached the core side, which
is certain once it has been high for two core periods, the core carries it out
with its own address and data, since the held payload has no reset. Otherwise
it is not carried out at all. It is never carried out in part or with other
data. A host is normally reset with the port and lowers ``reg_req`` during the
reset. A host that still holds ``reg_req`` after the reset has its access
started again as a new one, which is then acknowledged. A write then lands
twice with the same data.

**Core reset.** While the core is in reset the port does not acknowledge, so
a request waits. After ``core_rst_n`` rises the core side ignores the request
level for fifteen cycles, and a waiting request gives ``bus_req`` at the
eighteenth rising edge of ``core_clk`` (two edges in the reset synchronizer,
fifteen of hold-off, one to start). The hold-off exists because a core reset
can cut short an acknowledge that the control side has already caught. The
control side then lowers its request within two control cycles and a
crossing, about 49 ns, and the fifteen cycles (130 ns) make sure that the core
sees the lowered request and does not carry out the same access again.

An access in flight when the core reset hits completes after the reset, with
its own address and data, and is acknowledged once. If the core had already
carried it out but the acknowledge had not reached the control side, the reset
has undone it and it is carried out once more. If the acknowledge had reached
the control side, it is not repeated. A rule command cut by a core reset is
carried out again after it and finds the staging buffer cleared, so it ends
with the error flag set and the host must stage the rule again. A commit cut by
a core reset leaves that rule's row undefined until it is committed again. Read
data that has been acknowledged is never changed by a core reset.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Any access while a rule command waits for its slot
     - Waits. The command holds the port until its row is written.
   * - Staging write against a command in flight
     - Cannot happen, for the same reason.
   * - Commit while a pass runs
     - The pass control writes the row in a slot between passes, so a pass
       sees the old rule or the new one.
   * - Counter read and a count of the same flow in one cycle
     - Order free.
   * - Access during a control reset
     - Not taken. ``reg_ack`` stays low.
   * - Access in the first cycle after a control reset
     - Started at ``ctl_clk`` edge 5 after ``ctl_rst_n`` rises, or later if
       the core is still busy with an old access. Gets its own answer.
   * - Control reset while a commit waits for its slot
     - The commit completes in the core, unacknowledged. The next access
       starts only after it.
   * - Access during a core reset, or in the first cycle after it
     - Waits. ``bus_req`` at ``core_clk`` edge 18 after ``core_rst_n`` rises.
   * - Core reset while a commit waits for its slot
     - The commit is repeated after the reset and ends with the error flag.

Clock gating
~~~~~~~~~~~~

The hub gates the clocks of its wide registers through ``cqm_clock_gate``,
with ``scan_en`` as the test enable: one gate for each staging word, one for
the configuration register and one for each of the 32 frame counters, 41 in
all. A counter's flops load the common incrementer's output only when its gate
opens, so the counters need no load multiplexers.
