Release 1.1: metal-only change of the base layout
=================================================

Release 1.1 fixes the release channel, which now holds its offer until it is taken, and adds a metal revision to ``REG_ID``. The base revision's layout had been handed off, so its release 1.1 is a change of the release-1.0 layout on the lower metals only, made by ``make eco-layout`` (``eco/release.mk``). This record covers the change as built by that target. The sign-off figures come from run 6 of the release 1.1 sign-off record (``make signoff`` in one piece from a clean clone of commit 4302716). The base layout is the same in runs 4 and 5 of that record.

Start
-----

``make r10-layout`` applies ``eco/release_1_0.patch`` (the release-1.0 RTL) to a copy of the committed tree in ``build/r10/src`` and runs the flow's ``final`` target there with the release-1.0 thread counts. The rebuilt DEF equals the handed-off one: its SHA-256, held in ``eco/release_1_0.sha256``, is that of ``final.def`` in runs 2 and 3 of the closure record. The check fails on a DEF with one placement status changed (``final.def: FAILED``).

Connection changes
------------------

``eco/release_1_1_edit.tcl`` names each connection that it expects before changing it, and stops on any other start (run on its own output it stops with ``u_queue._14035_/A is on net24596, not on u_queue.u_release.ready_q``). The changes, with the cells' places in um:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Pin
     - Place
     - Change
   * - ``u_queue._14035_/A`` (NAND2, the transfer gate)
     - 1090.56, 1084.86
     - from ``ready_q`` to ``net24596``, ``pop_rel_ready`` after the port's hold buffer ``hold25325``
   * - ``u_queue._14035_/B``
     - 1090.56, 1084.86
     - from ``offered_q`` to ``pop_rel_valid``, the output port's net
   * - ``u_queue._18692_/A`` (NOR2, offer clear)
     - 1092.96, 1077.30
     - from ``net7014`` (the valid flop) to ``u_queue._07264_``, the FIFO-left-empty term already on its B input, so the offer clears only on an empty FIFO
   * - ``spare_12_nand_0/A``, ``/B``
     - 1091.04, 446.04
     - from the group's tie-low net to ``u_regs._0812_`` (the read-back term of bit 4 on NAND4 input C) and ``u_regs._1060_`` (own read of ``REG_ID``, inverted)
   * - ``spare_12_inv_0/A``
     - 1096.80, 438.48
     - from the tie-low net to the spare NAND2's output
   * - ``u_regs._3849_/C`` (NAND4 before ``own_rdata[4]``)
     - 1092.00, 370.44
     - from ``u_regs._0812_`` to the spare inverter's output, so that reading ``REG_ID`` sets bit 4

The channel needs no new gate. The valid flop's own net, ``net7014``, climbs to Metal4 between the release flops and the output buffer, so the transfer gate takes the valid from the output port's net, which runs on Metal1 to Metal3 only. The flops ``ready_q`` and ``offered_q`` stay in place and in their scan chains, and now drive only their scan successors. The ``REG_ID`` gates come from spare group 12, 19 um from the read-back select and 77 um from the NAND4. The read-back cone was placed above the register bridge band (``own_rdata[4]`` at y = 291 um, the band ends at y = 127.56 um), and the nearest group inside the band, group 15, lies 310 um from the NAND4, so we took group 12. The other cells of both groups stay, with their inputs on their tie-low nets.

Equivalence of the patched layout with the resynthesised release-1.1 RTL decides whether the changes are right: the sign-off equivalence check passes (below).

Timing before routing
---------------------

``make eco-timing`` times the changed connections on the edited database, with the start's extraction for every other net and placement estimates for the eleven touched nets, at the slow corner with capacitance scaled by 1.12 and the fast one by 0.88, in function mode:

.. list-table:: Slack of the new paths before routing (ns)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Paths
     - Setup, slow, tap after the hold buffer
     - Hold, fast, tap after the hold buffer
     - Setup, slow, tap at the input buffer
     - Hold, fast, tap at the input buffer
   * - From ``pop_rel_ready`` through the transfer gate
     - 1.502
     - 0.336
     - 1.560
     - 0.320
   * - To ``pop_rel_valid``
     - 4.315
     - 0.209
     - 4.315
     - 0.209
   * - Through the ``REG_ID`` gate
     - 3.282
     - 0.424
     - 3.282
     - 0.424

The plan expected the shortest new path to fall short of its hold need. Here it does not, because ``pop_rel_ready`` already passes an input buffer and a hold buffer (``input6605``, ``hold25325``) on its way to the old ``ready_q`` flop, 0.11 ns at the fast corner, and the shortest new path adds the NAND2 and two more gates to ``count[0]``. The worst hold from the port is still the old path into ``ready_q`` (0.136 ns). We took the tap after the hold buffer, which keeps 16 ps more hold margin for 58 ps of setup, and used no spare inverter as delay.

Routing
-------

``eco/route_changes.py prepare`` takes the wires of the touched nets out where they ran on Metal1 to Metal3 only, and trims the branches to the freed pins off the two touched nets that reach Metal4 (``net7014`` and ``offered_q``), refusing any trim that would take wire off Metal4 or above. It then writes a scratch design in which every other wire of the layout, the trimmed ones included, is special wiring, so that the router can neither move nor rip it. ``eco/route_scratch.tcl`` routes the nine remaining nets there on Metal1 to Metal3, and ``splice`` puts their routes into the patched DEF, refusing any route above Metal3. Metal1 is a routing layer here because the held Metal2 of ``offered_q`` covers the transfer gate's B pin, which the router could leave only on Metal1 (with Metal2 as the lowest layer it stopped with no access point for that pin). Each of these refusals was seen once on a bad input: a tap on ``net7014`` gives ``net7014 gains ['u_queue._14035_/A'] but has wires on ['Metal4']``, and a route moved to Metal4 gives ``eco_id_term was routed on ['Metal4']``.

.. list-table:: Touched nets
   :header-rows: 1
   :widths: 34 14 14 38

   * - Net
     - Wire before (um)
     - Wire after (um)
     - Layers changed
   * - ``pop_rel_valid``
     - 42.5
     - 277.7
     - Metal1, Via1, Metal2, Via2, Metal3
   * - ``net24596``
     - 4.2
     - 34.7
     - Via1, Metal2, Via2, Metal3
   * - ``u_queue.u_release.ready_q``
     - 63.7
     - 44.9
     - Metal1, Via1, Metal2, Via2, Metal3
   * - ``u_queue.u_release.offered_q`` (trimmed)
     - 49.4
     - 49.4
     - Via1
   * - ``net7014`` (trimmed)
     - 238.9
     - 234.8
     - Via1, Metal2, Via2, Metal3
   * - ``u_queue._07264_``
     - 14.8
     - 17.0
     - Via1, Metal2, Via2, Metal3
   * - ``u_regs._0812_``
     - 7.6
     - 84.1
     - Via1, Metal2, Via2, Metal3
   * - ``u_regs._1060_``
     - 14.2
     - 38.8
     - Via1, Metal2, Via2, Metal3
   * - ``eco_id_term_n`` (new)
     -
     - 12.4
     - Metal1, Via1, Metal2, Via2, Metal3
   * - ``eco_id_term`` (new)
     -
     - 72.9
     - Via1, Metal2, Via2, Metal3
   * - ``spare_12_tie_0_low``
     - 19.6
     - 14.2
     - Via1, Metal2, Via2, Metal3

The changed masks are Metal1, Via1, Metal2, Via2 and Metal3. Via3 and every layer above are unchanged, which the sign-off frozen check holds. The output port's net grows by 235 um, since the port sits 164 um south of the release logic, and its output path keeps 4.26 ns of slack after routing.

Sign-off
--------

Sign-off judges the patched layout as level ``cqm``, with its locked limits, equivalence against the resynthesised release-1.1 netlist, and a frozen table against the rebuilt release-1.0 DEF that holds the base layers, the pins, the outline and every mask from Via3 up. It ended in **SIGNOFF PASS** with 33 checks passed (``runs/signoff_cqm.txt``):

.. code-block:: text

   PASS  frozen       11 of 11 items passed
           base_layers, pins, outline: 0 changes
           Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes each
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=11
   PASS  equiv        6 of 6 items passed
           439 of 439 outputs and 9379 of 9379 registers' next states proved equal to the synthesised netlist
   PASS  drc          3 of 3 items passed (862 rules of the kit's deck, main and extra)
   PASS  lvs          11 of 11 items passed (123177 instances, 54987 nets and 632 ports compared; 0 opens, 0 shorts)
   PASS  antenna      1 of 1 items passed (0 nets break an antenna rule)
   PASS  routing      6 of 6 items passed (0 of 54663 signal nets open, 0 violations, 0 shorts)

The two flops that lost their loads (``ready_q``, ``offered_q``) stay in the final netlist and in their scan chains. Equivalence and the structure check accepted them without an entry.

Slack of both modes at the three corners, before (the release-1.0 layout, run 3 of the closure record) and after (this change), in ns:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - 1.128
     - 1.128
     - 0.298
     - 0.298
   * - func, typical
     - 2.819
     - 2.819
     - 0.172
     - 0.172
   * - func, fast
     - 3.283
     - 3.283
     - 0.079
     - 0.079
   * - shift, slow
     - 3.615
     - 3.615
     - 0.298
     - 0.298
   * - shift, typical
     - 5.585
     - 5.585
     - 0.172
     - 0.172
   * - shift, fast
     - 6.696
     - 6.696
     - 0.079
     - 0.079

The worst paths of the block are where they were, so no figure moved by more than 1 ps. The new paths, timed by ``make eco-timing-routed`` on the extraction of the hand-off views (sign-off's parasitics, without its 5 % derate), in function mode:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Worst new path
     - Slow
     - Typical
     - Fast
   * - Setup: ``pop_rel_ready``, ``input6605``, ``hold25325``, the transfer gate ``u_queue._14035_``, the left-empty term, the offer clear ``u_queue._18692_``, the offer select and three buffers, to ``u_queue.u_release.pop_rel_handle[16]``
     - 1.493
     - 3.018
     - 3.877
   * - Hold: ``pop_rel_ready``, ``input6605``, ``hold25325``, ``u_queue._14035_``, ``u_queue._14038_``, ``u_queue._14050_``, to ``u_queue.u_release.count[0]``
     - 0.951
     - 0.553
     - 0.335
   * - Setup through the ``REG_ID`` gates, ``u_regs.rb_addr[7]`` to ``u_regs.own_rdata[4]``
     - 3.253
     - 5.348
     - 6.477
   * - Output ``pop_rel_valid``, setup and hold
     - 4.264, 0.705
     - 4.718, 0.364
     - 4.975, 0.191

The worst hold from ``pop_rel_ready`` is still the path into the old ``ready_q`` flop, 0.135 ns at the fast corner.

What was not checked
--------------------

The change was judged by the sign-off command and the project's own checks of ``make signoff`` only. It was not simulated at gate level beyond sign-off's own gate simulation of the bench. The spare group inside the register bridge band was not tried, because the read-back cone lies 160 um and more above the band.
