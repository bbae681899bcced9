Queue manager
-------------

The queue manager (``cqm_queue_mgr``) keeps one FIFO queue of frame
descriptors per service flow. Each frame that leaves the policer is either
appended to its flow's queue or released back to the burst builder, and the
burst builder pops descriptors flow by flow. The 1,024 descriptors live in two
single-port 512x64 macros, 512 in each; bit 9 of a descriptor index selects
the macro. A queue is a linked list through the descriptors' next fields,
with its head, tail and count in flops.

A descriptor word has the layout of ``cqm_desc_t``: handle in bits 31 to 0,
length in 42 to 32, next index in 52 to 43 and flow in 56 to 53. The
descriptor of a new frame is written whole; a link behind the old tail and
a free-list link change only the next field, through the macro's bit mask.

The helpers are ``cqm_queue_fifo`` (frame input), ``cqm_queue_wbuf`` (write
buffer and forwarding, one per macro), ``cqm_queue_cache`` (free cache, one
per macro) and ``cqm_queue_release`` (release channel).

Ports
~~~~~

Every output is driven from a flop, and ``pop_req_valid`` and
``pop_req_flow`` go straight into flops. ``pop_rel_ready`` is the one input
with logic behind its pin: it decides the release transfer at the edge where
it is sampled (see the release channel below).

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Meaning
   * - ``pol_valid``, ``pol_ready``, ``pol_flow``, ``pol_handle``,
       ``pol_length``, ``pol_conform``
     - in, out
     - Policed frames. ``pol_ready`` is a flop, high when the two-entry frame
       FIFO can take a frame in the next cycle.
   * - ``pop_req_valid``, ``pop_req_ready``, ``pop_req_flow``
     - in, out
     - Pop requests. A request is accepted at a rising edge where
       ``pop_req_valid`` and ``pop_req_ready`` are both high at the pins.
   * - ``pop_rsp_valid``, ``pop_rsp_empty``, ``pop_rsp_flow``,
       ``pop_rsp_handle``, ``pop_rsp_length``
     - out
     - One response per accepted request, in acceptance order, high for one
       cycle. All five are zero in every cycle without a response.
   * - ``pop_rel_valid``, ``pop_rel_ready``, ``pop_rel_handle``,
       ``pop_rel_cause``
     - out, in
     - Released handles, see below. Handle and cause are zero while
       ``pop_rel_valid`` is low.
   * - ``bklg_bytes``
     - out
     - Queued bytes of flow f in bits 20f+19 to 20f, saturated at 2^20 - 1.
   * - ``stat_valid``, ``stat_accepted``, ``stat_flow``
     - out
     - One pulse per decided frame, to the per-flow counters. Flow and
       accepted are zero without a pulse.
   * - ``rb_*``
     - in, out
     - Register bus, page 0x2xx.

Pop pipeline
~~~~~~~~~~~~

A pop goes through four stages. Take a request accepted at edge 0:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Cycle
     - Stage
     - Work
   * - 1
     - Decode
     - Looks up count and head of the flow, decides empty or not,
       decrements the count, and reserves the macro for cycle 2.
   * - 2
     - RD
     - The macro reads the descriptor. Its index is compared with every
       entry waiting in that macro's write buffer, and the hits are
       registered.
   * - 3
     - WAIT
     - The macro output settles. Each field (handle, length, next) is taken
       from the newest waiting entry that writes it, if any.
   * - 4
     - DATA
     - The descriptor is in the capture flops at the macro pins. The
       forwarded fields replace the captured ones, the response registers
       load at edge 4, the head becomes the next index, the descriptor goes
       to its macro's free cache and the backlog drops.

The latency from the acceptance edge to the edge that loads the response is
therefore 4 cycles, and ``pop_rsp_valid`` is high in the cycle after that
edge. A pop of an empty queue takes the same path without a read and
answers with ``pop_rsp_empty`` high, the requested flow and zero handle and
length.

The 512x64 read leaves about 1.37 ns after clock-to-output at the slow corner,
so the capture flops take the macro output every cycle with no logic in
front of them. The macro holds its last read value until the next read, and
the stage registers say which read the capture flops hold.

Requests wait in a two-entry request queue behind the input flops. Decode
takes the oldest request in every cycle unless a stall below holds it, and
later requests wait behind it. ``pop_req_ready`` for the next cycle is
computed from the queue, the request in the input flops, the decode of this
cycle and the current ready, so that a request still on the wires always
fits.

Bypasses and stalls
~~~~~~~~~~~~~~~~~~~

These are all of them. The Murphi pipeline model has exactly these.

#. **Chained read.** A pop of a flow decoded two cycles after the previous
   pop of that flow, which left the queue non-empty, takes its index from
   the previous pop's next field: capture flop, forwarding multiplexer and
   the address multiplexer of both macros, in one cycle. This is the
   deliberately long path of the unit. Because the macro bit is not known
   at decode, the decode requires room in both macros. In the read cycle the
   read takes only the macro that the pointer names, and the other macro may
   write.
#. **Head bypass.** A pop decoded three cycles after the previous pop of its
   flow takes the next index from the DATA stage, because the head table is
   written only at the end of that cycle.
#. **Same-flow hold.** A pop of the flow that was decoded in the previous
   cycle waits one cycle, and then reads as a chained read.
#. **Forwarding.** Every read takes every field from the newest waiting write
   of its index: the whole descriptor of a new frame and next-only links.
   This covers a pop of a frame whose descriptor write has not reached the
   macro, and a pop of a one-frame queue while the link behind it waits.
#. **Head write dropped.** A returning pop does not write the head when the
   next pop of its flow, chained behind it, is in RD. That pop has taken the
   pointer already, and an enqueue may have set a new head in the meantime.
#. **Enqueue wins the head.** When an enqueue into an empty queue and a
   returning pop write the same flow's head in one cycle, the enqueue's
   value is kept.
#. **Write buffer stall.** A pop waits at decode while the write buffer of
   its macro (of both macros for a chained read) holds 3 or more of its 4
   entries, so that the macro gets cycles to write.
#. **Cache stall.** A pop waits at decode unless its macro's free cache has
   room for it after all pops and refills still in flight to that cache.
#. **Enqueue stall.** A frame that is to be queued waits while no descriptor
   can be allocated at once or while a write buffer lacks room for its
   writes.

Each macro serves one access per cycle, in this order: the pop read, the
oldest waiting write, a refill read.

Tables and buffers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Table
     - Size
     - Contents
   * - Head, tail, count
     - 16 x (10 + 10 + 11)
     - Per flow, in flops behind one clock gate per flow. Head and tail mean
       nothing while the count is zero.
   * - Backlog
     - 16 x 21, 16 x 20
     - Exact bytes, and the saturated copy that drives ``bklg_bytes``.
   * - Queue limit
     - 16 x 11
     - ``REG_QLIMIT``, one clock gate per flow.
   * - Free count
     - 11
     - Descriptors not queued and not being popped.
   * - Write buffer
     - 2 x 4 entries
     - Index, whole or next-only, descriptor word. Oldest written first.
   * - Free cache
     - 2 x 8 indices
     - Freed and refilled indices, last in first out.
   * - High-water counter
     - 2 x 10
     - Indices at and above it have not been used since reset.
   * - Free list
     - 2 x (9 + 10)
     - Head index and length of each macro's linked free list.
   * - Request queue
     - 2 x 4
     - Accepted pop requests behind the input flops.
   * - Frame FIFO
     - 2 entries
     - Frames from the policer, with a registered ``pol_ready``.
   * - Release FIFO
     - 4 entries
     - Released handles and causes.

Free descriptors
~~~~~~~~~~~~~~~~

An enqueue takes its descriptor from, in this order: the free cache of the
preferred macro, that macro's never-used indices, the cache of the other
macro, the other macro's never-used indices. The preferred macro alternates
with each enqueue, so that a flow's frames alternate between the macros.

A freed descriptor enters its macro's cache when its pop returns. The top
index of a cache is spilled onto its macro's linked free list with a
next-only write when all of these hold:

* the cache holds 4 or more indices,
* the macro has no refill in progress,
* the macro's write buffer holds fewer than 2 entries,
* no enqueue of the same cycle uses that macro.

An enqueue uses a macro when it takes that macro's descriptor or writes the
link behind an old tail in that macro, because either would need the same
cache top or the same write-buffer slot as the spill. A frame that waits at
the head of the frame FIFO does not hold the spills back. For example, while
a release waits for room in a full release FIFO, the descriptors that pops
free still go to the free lists, and pops go on as they do when no frame
waits.

When a cache is empty, the macro's never-used indices are exhausted, its free
list is not empty and its write buffer is empty, the list head is read back
into the cache (a refill, 3 cycles). The free lists are only reached once all
1,024 descriptors have been used since reset, and nothing depends on what the
macros held before the reset.

Decisions
~~~~~~~~~

The frame at the head of the frame FIFO is decided in one cycle, checked
in this order:

#. ``pol_conform`` low: released with ``CAUSE_NONCONFORMING`` (0).
#. The flow's count, after a pop of the same cycle, is at least its
   ``REG_QLIMIT``: released with ``CAUSE_QUEUE_LIMIT`` (2).
#. The free count is zero: released with ``CAUSE_NO_DESCRIPTOR`` (1).
#. Otherwise the frame is queued at the tail of its flow.

A release needs room in the release FIFO, and a queued frame needs a
descriptor and write-buffer room; otherwise the frame waits, and so do the
frames behind it. Each decision gives one ``stat_valid`` pulse in the next
cycle, with ``stat_accepted`` high for a queued frame. The count, tail,
backlog and free count change at the decision edge, so ``bklg_bytes``
and the registers show a queued frame in the same cycle as its stat pulse.

Release channel
~~~~~~~~~~~~~~~

Released handles leave in decision order through a FIFO of 4, and output
flops hold a copy of its head. While ``pop_rel_valid`` is high the offer is
always the FIFO's head, so the transfer is simply ``pop_rel_valid`` and
``pop_rel_ready`` high in the same cycle. At that edge the head leaves, the
entries shift up and the next entry is loaded into the output flops, so the
channel moves one release a cycle. The offer is cleared only at an edge that
leaves the FIFO empty. A handle decided at that same edge, or on an idle
channel, is first offered in the second cycle after its decision edge.
While the FIFO is full, a frame that is to be released waits, and every
frame behind it, so the frame FIFO fills, ``pol_ready`` falls and the
back-pressure reaches the header stream. A frame that is to be queued is
still queued. The waiting frame does not hold back the spills of the free
caches, so pops go on while the channel is held off, each answered as
without contention.

``pop_rel_ready`` feeds the count, the shift enables and the output flops'
next state through a few gates, and reaches no output before the next edge.
The timing budget section gives the setup and hold margins of these paths.

Release 1.0 sampled ``pop_rel_ready`` in a flop and learnt of a transfer one
cycle late. It offered each handle for one cycle, dropped ``pop_rel_valid``
in the next and offered the handle again two cycles later if the captured
ready was low. A receiver that registers its ready from valid then sees
valid and ready high in alternate cycles, never together. Once four
releases wait, decisions stop and ``hdr_tready`` falls for good. Release 1.1
holds the offer, as the valid/ready rule of the pop port asks.

Rates and latency
~~~~~~~~~~~~~~~~~

Latencies count from the acceptance edge to the edge that loads the response.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Latency
   * - Request decoded in the cycle after acceptance
     - 4 cycles
   * - Same flow as the request of the previous cycle (held once)
     - 5 cycles
   * - One flow requested every other cycle
     - 4 cycles each
   * - Stalled or queued behind other requests
     - 4 plus the cycles waited

The unit bench filled flows 0 to 3 with about 220 frames each and then
requested pops without a gap, with no frames arriving:

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Requests
     - Pops in 400 cycles
     - Per cycle
   * - One flow, every cycle
     - 198
     - 0.50
   * - Two flows in turn
     - 352
     - 0.88
   * - Four flows in turn
     - 358
     - 0.90
   * - Four flows at random
     - 313
     - 0.78

These are measurements of that fill, not limits.

One flow is served every other cycle, as the chained read allows. Across
flows the rate is set by the write-back of freed descriptors: each pop
whose descriptor is not reused by an enqueue costs its macro a read and,
once the cache holds 4, a spill write. The stalls left in these runs were
all cache stalls; no pop waited for a write buffer. Requests for the
same flow in consecutive cycles are held, which is why random order is
slower than strict turns.

Register page
~~~~~~~~~~~~~

Reads return data in the cycle after ``rb_req``, and writes take effect at
the edge that ends ``rb_req``. An address in the page that names no register
reads as zero; writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 52

   * - Register
     - Access
     - Reset
     - Meaning
   * - ``REG_FREE_COUNT`` (0x200)
     - RO
     - 1,024
     - Free descriptors, 11 bits. A popped descriptor counts again from its
       response cycle.
   * - ``REG_QLIMIT`` + f (0x210)
     - RW
     - 1,024
     - Queue limit of flow f, 11 bits. 0 releases every frame of the flow.
   * - ``REG_QCOUNT`` + f (0x220)
     - RO
     - 0
     - Frames of flow f, 11 bits. A pop counts from the edge after its
       acceptance edge, when it is decoded.
   * - ``REG_BACKLOG`` + f (0x230)
     - RO
     - 0
     - Queued bytes of flow f, 21 bits, not saturated. A pop counts from its
       response cycle.

Reset
~~~~~

The core reset clears every table: all queues empty, all descriptors free
(caches and free lists empty, high-water counters zero), queue limits 1,024,
and no request, pop, decision or release pending. The macros' contents are
kept and never read before they are written again. There is no
initialization sweep.

``pop_req_ready`` and ``pol_ready`` are low during the reset. Both rise at
the first rising edge after the reset is released, so a request or frame is
first taken at the second edge after the release. The response, release
and stat outputs are low from the reset until traffic produces them.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Pop and enqueue on one flow in one cycle
     - The pop is taken first. On an empty queue it answers empty and the
       frame becomes the only entry; otherwise it takes the old head and the
       frame joins at the tail. The queue-limit check sees the count after
       the pop.
   * - Pop of an empty queue
     - ``pop_rsp_empty`` high, flow as requested, handle and length zero, 4
       cycles after acceptance. Nothing else changes.
   * - Pop of a frame decided in the cycle before
     - The frame is returned, with its descriptor forwarded from the write
       buffer if it has not reached the macro.
   * - Free descriptors exhausted
     - Frames are released with cause 1 until a pop returns; its descriptor
       is free again from the response cycle.
   * - Free descriptors only on the free lists
     - The frame waits for a refill, 3 cycles after the write buffer is
       empty, with everything behind it.
   * - Backlog above 2^20 - 1
     - ``bklg_bytes`` holds 2^20 - 1 for the flow; ``REG_BACKLOG`` shows the
       exact count.
   * - ``REG_QLIMIT`` written below the count
     - Queued frames stay; later frames of the flow are released with cause 2
       until pops bring the count below the limit.
   * - Release channel held off
     - Releases wait in order in the FIFO of 4. Once it is full, a frame
       that is to be released waits with every frame behind it, and
       ``pol_ready`` falls. Pops continue, each answered as without
       contention. No handle is lost or sent twice.

Model checking
~~~~~~~~~~~~~~

Two Murphi models in ``model/`` were checked with rumur before the RTL was
written; ``make model`` runs them (outside CI). The message model moved to
the release channel of release 1.1 with that change.

``queue_messages.m`` covers the ports: frames with a registered ``pol_ready``
and a two-entry FIFO, pop requests with the registered ready, the request
queue, the hold and in-order responses, decisions with their stat pulses, and
the release FIFO with its offer held until taken. The inside is reduced to a
queue of handles per flow, and the internal stalls are free choices. The burst
builder's side keeps its own view, built from the pins only, and a message
that it does not expect is an error: a response without a request or out of
order, a handle it already holds, a release out of decision order, a
transfer into a full FIFO. Size: 2 flows, 3 handles, 2 descriptors, a queue
limit of 2, the RTL's FIFO depths.

``queue_pipeline.m`` is the pipeline cycle by cycle with all of the tables
above: decode, RD, WAIT and DATA stages, head, tail and count, the write
buffers with forwarding, the capture flops, caches, high-water counters,
free lists, refills and the decision stage, with exactly the bypasses and
stalls listed. Size: 2 flows, 4 descriptors in 2 macros, write buffers of 4
with the stall at 3 as in the RTL, and a free cache of 4 with a spill level
of 2, smaller than the RTL's 8 and 4 so that the free lists are used.

Both check ownership (every descriptor in exactly one place, every handle
held once, the free count right), data (a pop reads the head of its flow and
returns what was written for that frame), order (FIFO per flow, responses in
request order) and deadlock (with nothing more arriving, the machine drains
within 16 or 24 cycles). The data check works through undefined values: a
free descriptor's word, and any word that a waiting write will replace, is
undefined in the model, and reading an undefined value is an error. A
stale read is therefore caught with a single handle value, which keeps the
pipeline model at 0.64 million states.

``make model-faults`` sets each seeded fault in a copy of its model and
requires an error trace.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Model
     - Seeded faults
   * - ``queue_messages.m``
     - ready without room for the request in flight; a release transfer
       judged from the registered ready, which sends a handle twice; a
       release without its stat pulse
   * - ``queue_pipeline.m``
     - forwarding of the next field only; no same-flow hold; freeing at
       decode; the pop's head write winning over the enqueue's; head
       written after a chained read

The pipeline model has 644,373 states and takes 106 s on 4 threads, and
every one of its seeded faults gives an error trace.

The models leave out the policer, queue limits (the pipeline model never
reaches one), the release FIFO (so no frame waits at the head for it), the
backlog arithmetic and its saturation, the register bus,
the reset in mid-traffic, and the request queue in the pipeline model, where
one candidate register holds the oldest request. That register allows every
decode timing that the queue does. Liveness is checked as draining within a
bound from every state, not with rumur's liveness pass, which did not finish
at this size.

Decisions taken in writing the models: the pop goes first when a pop and
an enqueue meet on one flow; a descriptor is freed when its pop returns, not
at decode; every field is forwarded, not only the next field; a spill needs
a write buffer below 2 entries, no refill in progress in its macro and no
enqueue that uses its macro in the same cycle, and a refill needs an empty
write buffer, so that a refill never meets a waiting write to the list head
and a spill never competes with an enqueue for the cache top or a buffer
slot; a release is taken in a cycle where valid and ready are both high, with
valid held until then.

Findings and the tests that cover them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model found one fault of the first design: a returning pop
wrote the head after a chained pop had emptied the queue and an enqueue had
set a new head. The fix is bypass 5. Each case below is a counterexample of a
model or of one of its seeded faults, and needs a testbench case. The unit
bench reached cases 1 to 6 and 8 in random traffic on four flows (for case 1,
over 100 times per 100,000 cycles). Case 7 is the receivers part of the
``release`` run of the top-level testbench.

#. **Stale head.** Flow F holds frames X and Y. Pops of F are accepted at
   edges a and a+2, and a frame Z of F is decided in cycle a+3. The second
   pop returns Y, and a pop of F accepted after that returns Z. Random
   traffic on two flows with pops every cycle reaches the exact timing.
#. **Descriptor write still waiting.** Flow 3 is empty. Frame H is decided
   for flow 3 while pops of another flow keep its macro reading, so its
   descriptor write waits. A pop of flow 3 in the next cycles must return
   H's handle and length, not those of the frame that used the descriptor
   before.
#. **Link write still waiting.** Flow F holds one frame B. Frame C of F is
   decided while the macro is busy, so B's link waits. Two pops of F, two
   cycles apart, return B and then C.
#. **Same flow in consecutive cycles.** Pops of one flow in every cycle
   answer two cycles apart, the first after 4 cycles and the second after 5,
   each with the right frame.
#. **Reuse before the read.** All 1,024 descriptors in use; a pop is accepted
   and frames keep arriving. The pop returns its own frame, and a frame
   decided before the pop's response cycle is released with cause 1.
#. **Ready with a request in flight.** ``pop_req_valid`` held high through
   stalls: every accepted request is answered once, in order.
#. **Ready registered from valid.** The burst builder raises
   ``pop_rel_ready`` in the cycle after it sees ``pop_rel_valid``. Valid,
   handle and cause hold until that edge, the handle is taken once, and the
   next handle follows in order. A transfer judged from the registered ready
   takes the handle a second time.
#. **Release and stat.** Every release matches, in order, a stat pulse with
   ``stat_accepted`` low, so ``REG_DISCARDED`` counts every released frame.
