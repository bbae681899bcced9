Policer
-------

The policer (``cqm_policer``) holds one token bucket per service flow in
flops and marks each classified frame as conforming or not. It checks and
debits one frame per cycle, in one cycle, so a flow's next frame always sees
the previous frame's debit. The frame itself goes on unchanged to the queue
manager, which releases it if it does not conform.

Frames enter through a two-entry FIFO (``cqm_queue_fifo``) whose
``cls_ready`` is a flop, because the classification results come from the
match site across the block. A frame is checked in the cycle in which it
moves from the FIFO head into the output register that drives ``pol_*``,
which happens whenever that register is empty or being taken by the queue
manager.

Buckets
~~~~~~~

A bucket is 24 bits: whole bytes in bits 23 to 8 and 1/256 byte in bits 7
to 0. In every cycle a free-running 4-bit counter, cleared by reset, picks
one flow for refill, whose bucket becomes

    tokens = min(tokens + RATE, BURST x 256).

Each flow is refilled once every 16 cycles, so a rate R adds R x f_core /
(16 x 256) bytes per second: about 28,076 R bytes per second at 115 MHz
(R = 2,280 gives 64.0 MB/s) and 32,959 R at 135 MHz in the 135 MHz grade
(75.1 MB/s for the same R). The unit counts cycles only; the driver scales R
by the core clock. The sum is formed in 25 bits and cannot wrap.

A frame of flow f with length L conforms when ``POLICE_EN`` bit f is 0, or
when the bucket as it stands at the start of the cycle holds at least L whole
bytes (bits 23 to 8 of tokens at least L). A conforming frame of a policed
flow is debited by L x 256 in the same cycle. If the counter refills flow f in
that cycle too, both apply: the check uses the bucket before the refill, and
the debit is taken from the refilled value. A bucket never exceeds its
burst, so the refilled value is at least the checked one and the debit cannot
go below zero. A nonconforming frame is not debited, and a conforming frame
that the queue manager releases later stays debited.

Example
~~~~~~~

Flow 1 is policed with ``REG_RATE`` + 1 = 2,280 and ``REG_BURST`` + 1 = 3,000.
The burst write fills the bucket to 3,000 x 256 = 768,000.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - Cycle
     - Event
     - Tokens after
     - Why
   * - t
     - 1,500-byte frame
     - 384,000
     - 3,000 >= 1,500 conforms; 768,000 - 384,000
   * - t+1
     - 1,500-byte frame
     - 0
     - 1,500 >= 1,500 conforms
   * - t+2
     - 64-byte frame
     - 0
     - 0 < 64, released with cause 0, no debit
   * - t+5
     - refill of flow 1
     - 2,280
     - 0 + 2,280, below the cap of 768,000

About 115 cycles of refills later the bucket holds 64 bytes again. Had the
first frame arrived in flow 1's refill cycle with the bucket at 383,000 (1,496
bytes), a 1,500-byte frame would not conform, although 383,000 + 2,280 would
cover it: the check uses the bucket as it stands.

Registers
~~~~~~~~~

Reads return data in the cycle after ``rb_req``, and writes take effect at
the edge that ends ``rb_req``. An address in the page that names no register
reads as zero. The configuration registers sit behind one clock gate each,
and each bucket behind its own, opened by its refill, a debit or a burst
write.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 52

   * - Register
     - Access
     - Reset
     - Meaning
   * - ``REG_POLICE_EN`` (0x100)
     - RW
     - 0
     - Bit f set polices flow f. A flow that is not policed always conforms.
   * - ``REG_RATE`` + f (0x110)
     - RW
     - 0
     - Refill per 16 cycles, in 1/256 byte, 16 bits.
   * - ``REG_BURST`` + f (0x120)
     - RW
     - 0
     - Bucket size in bytes, 16 bits. A write also fills the bucket to the
       new burst.
   * - ``REG_TOKENS`` + f (0x130)
     - RO
     - 0
     - The bucket, 24 bits.

With every register at its reset value no flow is policed and every frame
conforms.

Reset and collisions
~~~~~~~~~~~~~~~~~~~~

The core reset empties every bucket, clears the configuration, the refill
counter and the input FIFO, and drops the frame in the output register.
``cls_ready`` is low during the reset and rises at the first rising edge
after its release, so a frame is first taken at the second edge.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two frames of one flow in consecutive cycles
     - The second is checked against the bucket after the first's debit.
   * - Refill and frame of one flow in one cycle
     - Checked before the refill, debited from the refilled value.
   * - ``REG_BURST`` write and a frame or refill of that flow in one cycle
     - The frame is checked against the old bucket and passes on with that
       result, but the bucket takes the new burst; the debit and the refill
       of that cycle are lost.
   * - ``REG_RATE`` or ``REG_POLICE_EN`` write
     - Used from the next cycle; a frame checked in the write cycle sees the
       old value.
   * - Queue manager not ready
     - The output register holds the frame, the FIFO fills and ``cls_ready``
       falls. No bucket changes for a frame that waits.
