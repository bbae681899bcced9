Release 1.1: verification of the held release offer
====================================================

Release 1.1 changes the release channel to the valid/ready rule of the CQM interface (Release port). An offer now stays, with its handle and cause, until an edge with ``pop_rel_ready`` high, and the next handle follows in the next cycle. ``REG_ID`` reads 0x43514D11. We moved the queue messages model, the testbench's release monitor and the cases to 1.1, and added a ``receivers`` run, which later became the second half of the ``release`` run (below). The run was built once on the release-1.0 RTL, which ``eco/release_1_0.patch`` puts back in a copy of the tree, and once on 1.1.

Model
-----

In the queue messages model a release is now taken in the cycle where the offer and ``rel_ready`` are both high, and the offer is cleared only when the FIFO is left empty. The burst builder's view gained two checks: every offer must be the oldest release that it has not yet received, and an offer that was not taken must stand in the next cycle unchanged. The seeded fault of an offer in every cycle is now the specified behaviour, so it was replaced by ``FAULT_REGISTERED_READY``, in which the channel judges the transfer from its registered offer and registered ready while it keeps valid high.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - Model
     - States
     - Time (4 threads)
     - Result
   * - ``queue_messages.m``
     - 85,792
     - 52 s
     - pass
   * - ``queue_pipeline.m``
     - 638,577
     - 106 s
     - pass, unchanged

``make model`` took 3 min 32 s in all. ``make model-faults`` found all eight seeded faults. The new one ends in "release offer is not the oldest release" after 3 states. Its trace is a single nonconforming frame. The drain check of the state after it, with ready high in every cycle, releases that handle, takes it at its first offer and then sees the same handle offered again. This sequence is a directed step at the start of the ``receivers`` run: one release on an idle channel with ready held high. On a scratch copy of the 1.1 RTL with the take judged from registered valid and ready, that step failed with "release of frame 0 (handle 0xaee57fd2) offered again after it was taken". A scratch copy of the model with the 1.0 channel put back fails in 2,309 states with "release offer withdrawn or changed before it was taken".

Testbench
---------

The release monitor no longer expects a cycle without valid after each offer. At every edge it checks that an offer seen without ready at the edge before is still there with the same handle and cause, and that no handle is offered again after it was taken. Order, cause and loss are checked as before, against the frame order and the fates from the reference model.

The ``receivers`` run drives the release port with the receivers below. Each of the first three starts on a full FIFO whose head has waited for about 300 cycles, then takes a stream of 64 frames of which 48 are released (cause 0 for the policed flow 9 with an empty bucket, cause 2 for flow 5 at a queue limit of zero). While they run, ``hdr_tready`` may stay low with a header waiting for at most 128 cycles, two passes. On 1.1 it never stays low for more than 32 cycles in this stream. Every phase ends with a drain, so that each frame must be popped or released, and the run ends with the counters of every flow.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Receiver
     - ``pop_rel_ready``
     - Releases with the six of the hold-off, and those taken after a wait
   * - Always ready
     - high in every cycle
     - 54, 1
   * - Registered
     - high in cycle t + 1 when valid was high in cycle t
     - 54, 18
   * - Random
     - high in about half the cycles
     - 54, 29
   * - Rate
     - low until the FIFO holds 4, then high from edge t
     - 4, all taken at t to t + 3

The counts in the last column come from a debug copy of the testbench that was not committed. With the registered receiver the first release of each pass waits one cycle, and the others in the same pass follow back to back. The run prints the rate case and one new figure:

.. code-block:: text

   receivers: ready high from cycle t = 7967, releases taken at t + 0, t + 1, t + 2, t + 3
   FIGURE release_spacing_cycles 1

Release 1.0 and 1.1
-------------------

On the release-1.0 RTL the ``receivers`` run fails at the first offer that waits, in the hold-off before the first receiver:

.. code-block:: text

   ERROR cycle 1957 (17030.2 ns) receivers: release of handle 0x37cdbf21 cause 0 offered from cycle 1956 was withdrawn before it was taken
   BENCH FAIL: 8 errors in receivers

With the error limit lifted (``+error_limit=100000``), the registered receiver stops classification, as the CQM plan (Release 1.1) predicts:

.. code-block:: text

   ERROR cycle 4450 (38719.3 ns) receivers: hdr_tready low for 129 cycles with a header waiting: classification has stopped
   ERROR cycle 16001 receivers: watchdog, script word 69 not finished

We also ran each receiver alone on 1.0 from scratch cases. The always-ready receiver makes no error of its own (only the hold-off before it does), the random one fails with withdrawn offers, and the rate case gives "waiting releases taken at t + 0, t + 2, t + 4, t + 6, expected one a cycle from t".

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - Run
     - 1.0
     - 1.1
     - First error on 1.0
   * - workload
     - pass
     - pass
     -
   * - parser
     - pass
     - pass
     -
   * - match
     - pass
     - pass
     -
   * - policer
     - pass
     - pass
     -
   * - queues
     - fail
     - pass
     - offer withdrawn before it was taken (708 errors with the limit lifted)
   * - limits
     - pass
     - pass
     -
   * - release
     - fail
     - pass
     - offer withdrawn before it was taken (676)
   * - receivers
     - fail
     - pass
     - offer withdrawn, then classification stopped and the watchdog
   * - registers
     - fail
     - pass
     - "read 0x000: 0x43514d01, expected 0x43514d11" (4)
   * - commits
     - pass
     - pass
     -
   * - ctl_reset
     - fail
     - pass
     - ``REG_ID`` as above (12)
   * - core_reset
     - fail
     - pass
     - ``REG_ID`` (4), then offers withdrawn (127)
   * - mixed
     - fail
     - pass
     - offer withdrawn before it was taken (199)

The runs that fail on 1.0 are those that read ``REG_ID`` and those in which an offer waits. All 13 runs of that time passed on 1.1 (``make bench``), and the ``receivers`` run took 0.16 s. The cases changed only in the 20 reads of ``REG_ID``, the new ``receivers`` files and the rate registers below.

Coverage and mutants
--------------------

``signoff run signoff/cqm.toml --only bench,coverage,mutants -j 4`` on 1.1:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 49 s
           pass lines: 100 % (at least 90), 851 of 851 covered
           pass branches: 100 % (at least 90), 419 of 419 covered
   PASS  mutants      2 of 2 items passed, 163 s
           pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The line count fell from 855 because the release module lost its two capture flops. The first run of the default draw left one survivor in control logic, at ``cqm_policer.sv:133``: flow 15's rate register took every write to another flow's rate and none to its own. The registers run wrote the same value to all 16 rate registers, so it could not tell. The run now writes each rate register a value of its own (the flow's number in every nibble, xor 0x0F0F), reads each back and clears it, while the bursts are still zero. On that mutant it fails with "read 0x11f: 0x00000000, expected 0x0000f0f0". The lines above are the second run, with that test. The one release-module mutant of the default draw (entry cause stuck at 1) is caught by the release run.

One more draw, ``--only mutants --seed 5``, passes at 26 of 30 and 19 of 20. Its release-module mutant is caught. Its five survivors are outside the release channel (write buffer match, two flops of the pass control without reset, a policing enable in the debit, a source mask bit) and have no test yet.

Other checks
------------

The peak-rate patch applies with ``--fuzz=0`` to the changed model and case generator, and in the patched copy all 13 runs of that time passed, with ``REG_ID`` expected as 0x43514D12. The four-state run passes on workload, core_reset and ctl_reset, and also on release and receivers.

The receivers in the release run
--------------------------------

Sign-off takes at most 12 runs from the design file, which already listed 12, so a ``receivers`` run of its own would have counted in neither coverage nor mutants. Its steps were therefore moved behind the hold-off and the ready patterns of the ``release`` run, which now ends with the four receivers and the rate case (watchdog 30,000 cycles), and ``receivers`` left the run list. The cases differ from those above only in the ``release`` files. ``make bench`` passes all 12 runs on 1.1, and the release run prints ``FIGURE release_spacing_cycles 1``. On the release-1.0 RTL, built as before, the release run fails in its hold-off:

.. code-block:: text

   ERROR cycle 2016 (17543.5 ns) release: release of handle 0x3356103d cause 0 offered from cycle 2015 was withdrawn before it was taken

With the error limit lifted it goes on to the receivers, where the registered receiver stops classification:

.. code-block:: text

   ERROR cycle 9924 (86343.1 ns) release: hdr_tready low for 129 cycles with a header waiting: classification has stopped
   ERROR cycle 30001 release: watchdog, script word 98 not finished

Sign-off's function checks on the folded run (``--only bench,coverage,mutants -j 4``, at commit 94d20a5):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 38 s
           pass lines: 100 % (at least 90), 851 of 851 covered
           pass branches: 100 % (at least 90), 419 of 419 covered
   PASS  bench        16 of 16 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 172 s
           pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The sign-off configuration of ``cqm`` also plants the release-1.0 RTL as a fault (``eco/release_1_0.patch``), which must fail the bench in every sign-off run.

What went unchecked
-------------------

The gate-level runs were not repeated. The 1.0 results come from a copy of the tree with the patch applied, whose two RTL files equal those of commit 8b05229, and the 1.1 testbench and cases.
