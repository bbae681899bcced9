Layout
------

CQM is laid out flat in an L-shaped outline. The fourteen SRAM macros stand in three stacks at the outer corners, with their pins facing channels or bands of logic, and the logic fills the bands between the stacks and the region around the inner corner of the notch. The core clock enters at that inner corner, which is the point nearest to every part of the block. The flow runs the stages of OpenROAD-flow-scripts with our own hooks in ``flow/``, under ``flow/flow.mk`` and ``flow/backend.mk``. The tools behind each step are listed in ``tools/README.rst``.

The figures below are from the base layout of commit 053b32b, on the frozen RTL at the planned size (``DESC_PER_PASS`` = 4), unless they name another. That layout had no screens, spare or decap cells. The figures of the released layouts are in the README and in ``runs/``. Earlier layouts are named where they explain a choice. Layouts 1 to 8 held the queue manager's place with an interim model of the same ports and macros, in a smaller first outline, and their records are in ``runs/``.

Floorplan
~~~~~~~~~

The outline follows from the utilization target, which counts standard cells over the L-shaped core less the macros. The scan netlist of the frozen RTL measured 0.892 mm2 of standard cells and the macros take 0.906 mm2, so 51 % needs 0.892 / 0.51 + 0.906 = 2.655 mm2 of core. Three quarters of a box of about 1.6 to 1 holds that, with the pin margins, in about 2,400 x 1,500 um. The box is rounded up so that the notch corner and the core edges fall on the site grid (0.48 um) and the row grid (3.78 um). The core then has 2.664 mm2, and the scan netlist fills 50.7 % of what the macros leave free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Die, bounding box
     - 2,401.92 x 1,512.00 um
   * - Notch (northeast)
     - 1,200.96 x 756.00 um, exactly half of each side
   * - Core margin
     - 7.68 um at the sides, 7.56 um at top and bottom
   * - Core, L-shaped
     - 2,386.56 x 1,496.88 - 1,200.96 x 756.00 = 2.664 mm2, of which 1.758 mm2 is free of macros
   * - Rule bank
     - 4 x 64.36 + 2 x 70 (channels) + 3.78 (gap) = 401.22 um tall
   * - North stack (bank 0 and queue macro 0)
     - 401.22 + 3.78 + 191.34 = 596.34 um tall
   * - Parser band
     - 1,496.88 - 401.22 - 596.34 = 499.32 um tall
   * - East stack (bank 2 and queue macro 1)
     - 596.34 um tall, so 740.88 - 596.34 = 144.54 um of the east arm stays free below the notch
   * - Standard-cell area, scan netlist
     - 0.892 mm2, 50.7 %
   * - Standard-cell area, placed and final
     - 0.968 and 1.015 mm2, so 55.0 % and 57.7 %

Each rule bank stacks two face-to-face pairs of macros around a 70 um channel. A channel mouth offers 70 / 0.42 = 166 horizontal tracks on each of Metal3 and Metal5, 332 together, for about 230 nets (read data, the shared write bus, address and enables). The capture flops of the read data are placed by script at the macro pins and fixed. The channels carry soft blockages, so the placer keeps other logic out of them. Queue macro 1 faces north, so its pins look across the 144.54 um band at the notch's south edge, where the backlog pins are.

The floorplan check holds every site to 65 % density on the scan netlist, so that the clock tree and the repairs still fit. In the first outline, sized from the interim netlist, the full RTL filled its sites to 70.6 to 78.1 % (layout 9), and that is why the outline grew to its present size.

The peak-rate netlist of release 1.0 was 68,000 um2 larger, and in this outline it first filled the match site to 66.8 % and the bridge band to 68.1 %, while the east end of the queue site under the notch stayed half empty. The placer will not spread cells thinner than 0.68 here, and the crowded sites take up their share at that density. So during placement narrow soft blockages (screens), 4.8 um wide, cross the match site and the bridge band every 50 um and the parser band every 100 um. They keep 9.6 % and 4.8 % of those rows free of the netlist's cells, and the excess moves towards the queue site. The clock-tree hook takes the screens away, and the tree, the repairs, the spare cells and the decap cells then use those rows. ``runs/04_closure.rst`` records the three attempts that led to this. The base revision uses these screens. The peak-rate netlist of release 1.1 placed the match site at 65.6 % behind them, so the peak-rate revision of release 1.1 screens its match site every 40 um (``PEAK_SCREEN_PITCH`` in ``eco/peak.mk``), which keeps 12 % of those rows free.

.. list-table:: Site density on the scan netlist (%), with screens, in run 15 (``make signoff`` from a clean clone of commit f97d7e0)
   :header-rows: 1
   :widths: 40 30 30

   * - Site
     - Base revision
     - Peak-rate revision
   * - Parser
     - 58.2
     - 63.7
   * - Match
     - 58.0
     - 63.7
   * - Register bridge
     - 59.3
     - 64.7
   * - Queue
     - 57.7
     - 62.6

The notch is obstructed on every layer up to TopMetal1, since the global router would otherwise take the notch's bounding box for routing. Where the pop and backlog pins meet the notch edges, the obstructions start 0.3 um inside the notch. The router counts a pin that abuts an obstruction as a short, and an early detailed route (layout 2) left 826 such markers. A gap of 0.3 um clears the spacing of 0.21 um but is too narrow for a wire.

The macros close Metal1 to Metal4, so the only upright way past a macro column is the 7.68 um margin between the core and the die edge, 16 tracks on each of Metal2 and Metal4. The global router sent rule-word nets from the far ends of the banks through it and overfilled it, so we close the margins beside the macro columns on Metal2 and Metal4 before the global route. The banks' nets then leave through the channel mouths, as planned.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Layer
     - Shape
     - Purpose
   * - Metal1
     - 0.44 um rails
     - Along every row
   * - Metal5
     - 1.6 um straps every 12 um
     - Over the SRAMs only, crossing their Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``
   * - TopMetal1
     - 2.2 um straps every 75.6 um
     - Upright, from the rails; the block's supply pins

Metal5 straps over the rows would cover the via stacks from the rails to TopMetal1, so over the rows the rails join TopMetal1 directly. TopMetal2 belongs to the chip. For the static drop analysis we take the chip's TopMetal2 straps to cross the block every 150 um for each net, VDD and VSS by turns 75 um apart. ``make power-sources`` finds the points where they cross the block's TopMetal1 straps of the same net (235 on VDD, 240 on VSS) and writes them as sign-off's ``[power]`` sources in ``signoff/cqm_power.toml``. Sign-off checks that the committed file matches the one rebuilt from the layout.

Sign-off takes the power of the sustained workload on the final netlist at the typical corner and solves the static drop of each net from those feed points. The limit is 3 % of the supply on each rail.

.. list-table:: Power and static drop, final base layout
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Power, sustained workload
     - 94.7 mW (55.6 mW in the SRAMs, 9.7 mW in the clock tree)
   * - Worst drop on VDD
     - 0.93 mV (0.08 %)
   * - Worst drop on VSS
     - 1.75 mV (0.15 %)

Clock tree
~~~~~~~~~~

``core_clk`` is rooted at its pin on the notch west edge, next to the inner corner. From there the farthest registers, at the south corners of the core, are about 1,194 + 761 = 1,955 um away. ``ctl_clk`` has its own tree from the south edge, where the register bridge sits. The tree builder runs with leaf clusters of at most 7 sinks and a skew bound of 0.25 ns. The hooks around it do three things:

- Each of the six channels gets a buffer of its own at the channel mouth, which drives all 128 capture flops of the channel. The tree builder clusters sinks by distance and does not see that a clock wire can leave a channel only through its mouth. Without these buffers it hung channel flops and flops beyond the macro on one buffer, and the routed wires went round the macro (290 ps of slew and port registers 0.55 ns late in layout 3). The buffers must not be copied (``-no_gate_clones``), or the copies are driven across the macros again.
- The SRAM clock pins are taken off the clock net before the tree is built, because the tree builder gives macros a tree of their own. Afterwards each one is hung on the leaf net of its own capture flops whose buffer is nearest, which is why the leaves keep one load in hand under the fanout limit of 8.
- The constraints are read again once the tree stands, so that the port budgets count from the mean clock arrival, and setup and hold are repaired at both corners.

The channel buffers are named apart from the nets they drive (``channel_clock_buffer_N`` on ``channel_clock_N``). Sign-off's netlist reader keeps cells and wires in one name space and could not read a netlist in which they shared a name.

``make clock-report`` runs ``scripts/clock_report.tcl`` on the extracted layout at each corner and fails if an insertion delay is over 3.0 ns (``CLOCK_LIMIT``). Skew is the spread of the registers' arrivals, each taken midway between early and late, with the derates. Clock gates are left out of the register count.

.. list-table:: Clock tree, final base layout
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Clock
     - Corner
     - Insertion (ns)
     - Mean (ns)
     - Skew (ns)
     - SRAM pins against their capture flops (ns)
   * - ``core_clk``
     - slow
     - 1.943
     - 1.728
     - 0.227
     - -0.044 to +0.059
   * - ``core_clk``
     - typical
     - 1.227
     - 1.078
     - 0.161
     - -0.028 to +0.035
   * - ``core_clk``
     - fast
     - 0.821
     - 0.712
     - 0.123
     - -0.019 to +0.022
   * - ``ctl_clk``
     - slow
     - 0.611
     - 0.578
     - 0.009
     -
   * - ``ctl_clk``
     - typical
     - 0.389
     - 0.366
     - 0.008
     -
   * - ``ctl_clk``
     - fast
     - 0.268
     - 0.251
     - 0.008
     -

The tree has 2,089 buffers. Of these, 2,060 serve the 9,250 flops of ``core_clk`` in 9 to 11 levels and 29 serve the 131 flops of ``ctl_clk`` in 4 levels. The clock report gives the 14 SRAM clock pins lines of their own, apart from the registers of ``core_clk``. The slowest insertion delay, 1.943 ns, is 1.06 ns inside the 3.0 ns that the burst builder allows, so no trunk of our own was needed.

Parasitics and timing repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repairs are only as good as the wire estimates behind them. With the platform's values, the early layouts met timing in the flow but missed by up to 0.56 ns at sign-off, on the rule-word paths and the write data into the SRAMs (layouts 5 and 6). We fitted the resistance and capacitance per length of each layer to the kit's extraction of 16,187 routed signal nets (``flow/route_rc.tcl``). The vias take the 20 ohms of the technology LEF, which sign-off uses too.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - Fitted C (fF/um)
     - Platform C (fF/um)
     - Fitted R (ohm/um)
     - Platform R (ohm/um)
   * - Metal2
     - 0.153
     - 0.169
     - 0.44
     - 2.54
   * - Metal3
     - 0.190
     - 0.183
     - 0.44
     - 1.54
   * - Metal4
     - 0.188
     - 0.166
     - 0.44
     - 0.63
   * - Metal5
     - 0.158
     - 0.086
     - 0.44
     - 0.68

Sign-off times the slow corner with 12 % more capacitance than the nominal extraction and the fast corner with 12 % less, and the estimates are scaled the same way. Setup repair keeps 0.3 ns in hand, hold repair 0.1 ns (the SRAM inputs need up to 1.38 ns of hold at the slow corner), and the repairs of slew and capacitance keep 15 % and 20 % of their limits. With the fitted values the estimates lie on the safe side. In the final base layout the global route read +0.48 ns, and the extracted layout gives +1.03 ns.

The last repairs run on the routed layout, against its extracted wires (``flow/eco.tcl``, before the final database is written). They take out the fill cells, repair slew, capacitance, setup and the hold ends that miss, place and route the changed nets again, and fill the rows once more. In the final base layout the extracted wires broke no limit and these repairs changed nothing. They were added in layout 8, after one output of layout 7 had carried 313 fF against its limit of 300 fF.

Routing
~~~~~~~

Signals route on Metal2 to Metal5, with tracks on the cell grid (0.48 um across the sites, 0.42 um along the rows). The global router plans on 70 % of the Metal2 tracks, 80 % of Metal3 and 95 % of Metal4 and Metal5. We started from 35 % and 50 % on Metal2 and Metal3, which left 4,891 gcell edges over the planned capacity in layout 2, while the detailed route of the same placement closed with no violation but the notch markers. The tracks that the cells' pins take are left out of the count as it is.

Detailed routing starts only when no gcell edge is short of tracks, and the global route stops with an error otherwise (GRT-0116, seen with Metal2 and Metal3 alone). In the final base layout the global route ended with 29 gcell edges one track over their planned capacity and none short of tracks. Nineteen of them lie along the east edge of bank 1 and the parser band, and ten beside the northwest corner of queue macro 1. The detailed route started from 4,404 markers and ended with none.

.. list-table:: Routing, final base layout
   :header-rows: 1
   :widths: 34 33 33

   * - Layer
     - Global route use of planned tracks (%)
     - Detailed route wire (mm)
   * - Metal2
     - 29.9
     - 921
   * - Metal3
     - 40.6
     - 1,451
   * - Metal4
     - 36.4
     - 1,238
   * - Metal5
     - 33.4
     - 1,546
   * - All
     - 35.2
     - 5,156

The signal wires have 480,709 vias.

Antennas are repaired after the detailed route, with jumpers first and diodes where these do not serve. In the final base layout 165 nets broke the antenna rules after the detailed route, and 143 jumpers and 25 diodes mended them all. The rows left free by the decap cells are then filled with fill cells.

Decap and spare cells
~~~~~~~~~~~~~~~~~~~~~

The twelve rule macros and two queue macros read in every cycle of a pass, so the block carries its own decoupling. Decap cells go into the free rows after the global route and before the detailed route (``flow/decap.tcl``), guided by the drops of the grid, until they add 1.0 nF. The router then sees them and wires round them. Placed after the detailed route they can break rule M1.b, since the router has not seen them. Placed before it, the kit's deck with its extra rules finds nothing (``runs/04_closure.rst``). The capacitance of each cell comes from an AC simulation at 1.2 V and the typical corner (``scripts/decap_capacitance.sp``): 35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4``.

In an average cycle the block switches 94.7 mW / (1.2 V x 1.2 V x 115 MHz) = 572 pF, so the decap cells hold 1.75 times the capacitance that it switches in a cycle, beside the capacitance of the cells that do not switch. The finishing repairs keep the decap cells and take out only the fill cells, so about 0.27 mm2 of the rows stays open to later repairs.

A metal-only change after tapeout needs gates in the base layers. Spare groups go in before the clock tree (``flow/spares.tcl``), one at the middle of each tile of about 200 um square over the logic sites (``SPARE_TILE``), and are then fixed and marked as not to be touched. Every input of a group is tied low by its own tie cells, at most eight loads a tie, and the outputs are left open. The spare flops are plain flops outside the scan chains, with clock, data and reset tied low. A metal change rewires a spare's inputs from its tie cell to the new logic.

.. list-table:: Spare cells, both revisions
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell
     - Per group
     - Count
     - Area (um2)
   * - ``sg13g2_inv_2``
     - 2
     - 72
     - 523
   * - ``sg13g2_nand2_2``
     - 2
     - 72
     - 784
   * - ``sg13g2_nor2_2``
     - 2
     - 72
     - 784
   * - ``sg13g2_mux2_2``
     - 1
     - 36
     - 719
   * - ``sg13g2_dfrbp_1``
     - 1
     - 36
     - 1,894
   * - ``sg13g2_tielo``
     - 3
     - 108
     - 784
   * - All, 36 groups
     - 11
     - 396
     - 5,487

The groups lie 8 in the parser band, 6 in the match site, 4 in the register bridge band and 18 in the queue site. No sign-off check needed a listed reason for them: the structure check, which looks for constant outputs and unread inputs, and the equivalence check both passed with the spares in place.

Results
~~~~~~~

Timing in the flow is at the slow corner with the layout constraints (``constraints/cqm_layout.sdc``), which leave ``scan_en`` and ``test_mode`` free. Hold in the flow is taken at whichever of the slow and fast corners is worse. Sign-off times both modes at all three corners on its own extraction.

.. list-table:: Final base layout
   :header-rows: 1
   :widths: 22 13 10 13 20 10 12

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Global route overflow
     - Router DRC
     - Cell area (mm2)
   * - Placement (ideal clocks)
     - +1.35
     - 0
     -
     -
     -
     - 0.968
   * - Clock tree, after its repair
     - +1.10
     - 0
     - +0.10
     -
     -
     - 1.004
   * - Global route
     - +0.48
     - 0
     - +0.10
     - 29 edges, 1 track each
     -
     - 1.015
   * - Final, extracted
     - +1.03
     - 0
     - +0.08
     -
     - 0
     - 1.015
   * - Sign-off
     - +1.029
     - 0
     - +0.085
     -
     - 0
     - 1.015

Sign-off's slack in each mode and corner is below. The worst setup path runs from the read data of queue macro 1 to its capture flop, and the worst hold path is a scan connection between two flops at the fast corner.

.. list-table:: Sign-off slack, final base layout
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - ``func``
     - slow
     - +1.029
     - +0.298
   * - ``func``
     - typical
     - +2.928
     - +0.168
   * - ``func``
     - fast
     - +3.356
     - +0.085
   * - ``shift``
     - slow
     - +3.471
     - +0.298
   * - ``shift``
     - typical
     - +5.494
     - +0.168
   * - ``shift``
     - fast
     - +6.624
     - +0.085

Sign-off's clock figures for the same layout are a mean latency of 1.726 ns, a skew of 0.229 ns, port registers within 0.088 ns of the mean and a clock slew of 71 ps at most. The worst slew on a signal pin is 0.44 ns on the memory enable of a bank 1 macro, against its limit of 0.60 ns, and the worst load is 267 fF against 300 fF.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes these under ``build/views/``. Each Liberty file is written in a session that loads only its own corner, because with several corners loaded the fast view would take the slow corner's clock-to-output. The models are written from the function constraints without their driving cells, which would otherwise count into every arc.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``cqm.gds``
     - Final layout with the kit's cell and SRAM layouts
   * - ``cqm.v``
     - Final netlist, without fill cells
   * - ``cqm.lef``
     - Abstract of the block: the L on the OVERLAP layer, obstructions over the L up to TopMetal1, the notch and TopMetal2 free, checked by ``make check-lef``
   * - ``cqm_slow.lib``, ``cqm_typ.lib``, ``cqm_fast.lib``
     - Timing models at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
   * - ``cqm_slow.spef``, ``cqm_typ.spef``, ``cqm_fast.spef``
     - Extracted parasitics, with capacitance scaled by 1.12, 1 and 0.88
   * - ``cqm_func.sdc``, ``cqm_shift.sdc``
     - Constraints of both modes, written out against the final tree
   * - ``timing/*.rpt``
     - Timing reports of both modes at the three corners (``make timing-reports``)
   * - ``MANIFEST``
     - Checksums of the views, with the commit and database they were built from

``make final`` leaves ``build/flow/final.def`` and ``build/flow/final.gds`` for sign-off, beside the synthesized netlist. ``make picture`` draws the floorplan picture ``doc/layout.png`` from the final DEF with ``flow/picture.py``: the cells shaded by unit, the macros named by bank and word or by the descriptors they hold, the notch and the pin groups, without clock tree, repair buffers, fill cells or routes. ``make peak-picture`` draws ``doc/layout_peak.png`` from the peak-rate layout in the same way.

What was run
~~~~~~~~~~~~

A whole sign-off ran on the final base layout (``signoff run signoff/cqm.toml``). Thirty checks passed, among them timing in both modes at all three corners, DRC (862 rules of the kit's deck, no violation), LVS, power and the drop analysis, and three had nothing to judge. The run still ended in SIGNOFF FAIL, on its record check alone, because ``runs/signoff.csv``, which holds the figures that later runs are compared with, had not been written. DRC and LVS take the SRAMs as the kit's black boxes, DRC did not check density, and the drop analysis rests on the assumed TopMetal2 feed points above. The floorplan check and the clock report passed on the same layout.
