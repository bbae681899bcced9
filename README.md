# CQM

CQM is the upstream service-flow classifier and queue manager of the cable modem chip. It takes the first 64 bytes of every upstream frame from the LAN bridge, classifies the frame against 192 rules into one of 16 service flows, polices it against the flow's token bucket, and queues its descriptor until the upstream burst builder pops it. It is built flat in IHP SG13G2 at 115 MHz, in an L-shaped outline whose northeast quarter is left for the burst builder's frame buffers. Two revisions share one outline: the base revision `cqm` and the peak-rate revision `cqm_peak`, which adds a peak bucket to every flow. From release 1.2 the base revision also comes as a 135 MHz speed grade, `cqm_135`, in the same outline and pins.

The sources hold release 1.1, whose release channel keeps its offer until it is taken. The base revision of release 1.1 is a metal-only change of the handed-off release-1.0 layout, and the peak-rate revision is built in full. Release 1.2 lays out the same base RTL again at a core period of 7.40 ns, with its queue macros clocked ahead of their capture flops.

![Floorplan of the base revision](doc/layout.png)

The picture is drawn from the final base layout by `make picture` (`flow/picture.py`): cells shaded by unit, macros named, notch and pin groups marked, routing left out. `doc/layout_peak.png` and `doc/layout_135.png` show the other two levels.

## Targets and results

Figures are from the `make signoff` run in one piece from a clean clone of commit `b151141` on an empty build folder (run 8 of `runs/09_grade_135.rst`), which gave the same layouts bit for bit and the same check lines as run 7 at commit `01b07f3`, unless the last column names another run. Its base and peak-rate layouts are those of release 1.1, rebuilt bit for bit (their DEF checksums match), and their figures equal those of run 6. Timing is sign-off's worst over both modes and the three corners.

| Target (specification) | `cqm` | `cqm_peak` | `cqm_135` | Run |
| --- | --- | --- | --- | --- |
| Core clock 8.70 ns (`cqm_135`: 7.40 ns), control clock 20.0 ns, setup | +1.128 ns | +0.962 ns | +0.350 ns | sign-off |
| Hold | +0.079 ns | +0.085 ns | +0.077 ns | sign-off |
| Throughput: 16 cycles a frame or fewer with a full table | 16.00 | 16.00 | 16.00 (`make g135-bench`) | bench, workload run |
| Pop request to descriptor at most 5 cycles without contention | 5 (4 for a lone pop, 5 for one held behind its own flow) | 5 | 5 (`make g135-bench`) | bench, queues run |
| A flow popped every other cycle | responses 2 cycles apart with the flow requested every cycle | 2 | 2 (`make g135-bench`) | bench, queues run |
| Release channel under valid/ready, one release a cycle | 1 cycle apart with ready held, offers held until taken | 1 | 1 (`make g135-bench`) | bench, release run |
| Utilization 51% (base) and about 55% (peak) of the scan netlist | 50.7% | 54.5% | 50.9% | floorplan check |
| Site density at most 65% (plan) | 58.6% at most | 63.2% at most | 59.7% at most, at every stage | floorplan check |
| Clock insertion delay at most 3.0 ns | 2.025 ns at the slow corner, skew 0.202 ns | 1.647 ns, skew 0.155 ns | 1.856 ns, flop skew 0.236 ns; queue macros 0.50 and 0.36 ns early | clock report |
| Static IR drop at most 3% | 0.16% (1.91 mV) | 0.20% (2.39 mV) | open in sign-off; 0.15% (1.75 mV) by the own estimate, which gives the base 1.91 mV as sign-off does | sign-off; `make g135-power-estimate` (commit `07c074a`) on run 8's layouts |
| Power on the workload (no target) | 95.1 mW | 95.8 mW | open in sign-off; 112.3 mW by the own estimate, which gives the base 94.9 mW against sign-off's 95.1 mW | sign-off; `make g135-power-estimate`, as above |
| Size estimate 30,500 and about 33,000 cells | 40,711 cells after synthesis | 44,141 | 40,888 | sign-off size check |
| Port budgets, slew, capacitance, fanout | met | met | met at the grade's budgets | sign-off |
| DRC (main and extra rules), LVS, antennas | clean | clean | clean | sign-off |
| Coverage 90% of lines and branches | 100% and 100% | 100% and 100% | open: no bench run passes at 7.40 ns (same RTL as `cqm`) | sign-off |
| Mutants: 26 of 30, 14 of 20 in control | 30 and 20 (default draw); 28 and 19 at seed 5 | 30 and 20 | open, as coverage | sign-off, `runs/05_mutant_draws.rst` |
| Metal-only change: no cell added, moved or resized, Via3 and up unchanged | 0 added, 0 moved, 11 nets rerouted | full run | full run | sign-off frozen check |
| Pins, pin order, outline and supply pins of the base | | equal | equal | sign-off frozen check, `make compare-revisions`, `make g135-compare` |

All three layouts carry 1.0 nF of decap cells, 1.75 times the capacitance that the base revision switches in an average cycle, and 36 groups of spare cells (396 cells, 5,487 um2) for metal-only changes. Release 1.1 of the base revision uses two of them.

## Status

The outline is fixed from the base scan netlist at 51% utilization: an L in a bounding box of 2,401.92 x 1,512.00 um (3.632 mm2) with the northeast quarter of 1,200.96 x 756.00 um left out, 2.724 mm2 of die. `DESC_PER_PASS` is 4.

Closed:

- Base revision `cqm`, release 1.1: **SIGNOFF PASS** in run 8 (and run 7), judged as the metal-only change of the rebuilt release-1.0 layout with a frozen table (base layers, pins, outline, and Via3 to TopMetal2) and proved equivalent to the resynthesised release-1.1 RTL. Check lines in `runs/signoff_cqm.txt`.
- Peak-rate revision `cqm_peak`, release 1.1: **SIGNOFF PASS** in the same run, with pins, pin order and outline frozen against the base layout. Check lines in `runs/signoff_cqm_peak.txt`.
- The rebuilt release-1.0 layout and the release-1.1 peak-rate layout keep their DEF checksums after the grade's changes (`r10-check`, `peak-check-frozen` in the same run).
- The 135 MHz grade `cqm_135` meets every layout target of its limits at 7.40 ns in the same run: timing of both modes at three corners, port budgets, clocks, DRC, LVS, antennas, equivalence with the RTL, and pins, pin order and outline frozen against the base layout. Check lines in `runs/signoff_cqm_135.txt`.
- The project's own checks pass in the same run on all three levels: floorplan and scan targets (for the grade after placement, the tree and global routing), the LEF abstract against the outline, clock insertion delay and skew, scan shift through all eight chains, the four-state run, the comparisons with the base layout, and the bench at 7.40 ns against that clock's acknowledge window.

Open:

- `cqm_135` is **SIGNOFF OPEN**, not signed off. The testbench, locked for release 1.2, expects every register acknowledge 8 to 10 control edges after the request, a window of the 115 MHz clock; at 7.40 ns some come after 7 edges, so every bench run fails there, and with it coverage, mutants, gate simulation, power, drop and the goals on bench figures of that level. These stand in `tb/pending`. `make g135-bench` shows that the runs end their scripts with no other error, and `make g135-power-estimate` gives 112.3 mW and 0.15% of drop by an own method that gives the base layout sign-off's figures within 0.2% (`runs/09_grade_135.rst`). Its first version, in the layout tool, read the base 10% low in power: that tool weighs the scan flops' internal power differently from the timer that sign-off uses, and the estimate now runs in OpenROAD. The bench's window is to be widened when the bench may change; the RTL is not changed for it.
- `make release` on run 8's layouts (at commit `df035e3`), as on run 7's, passes the release bars at `cqm` and `cqm_peak` and fails at `cqm_135` for the same reason, and on nothing else, since the release bars allow no pending item (`runs/release_*.txt`).
- The netlists are 33% (base), 34% (peak) and 34% (135 MHz grade) over the specification's cell estimates. D = 4 is the smallest value that meets the throughput target, and nothing was cut or padded (`runs/01_first_synthesis.rst`).
- Eight mutants of the seeded draws change no output that any test can see. They are listed with the reason in `runs/05_mutant_draws.rst`. The mutant draws of the peak-rate revision were run only at the default seed.
- The peak-rate layout of release 1.1 meets setup by 0.962 ns, against 1.189 ns in release 1.0, after its match site was screened more tightly in placement (`runs/08_release_1_1_signoff.rst`).
- The drop analysis rests on assumed TopMetal2 feed points every 150 um, and DRC and LVS take the SRAMs as the kit's black boxes (`doc/integration.rst`).

## Release 1.2

Release 1.2 is the commit that last changed this section. Its layouts and figures are those of run 7 (`make signoff` in one piece from a clean clone of commit `01b07f3`), rebuilt bit for bit by run 8 from a clean clone of commit `b151141` on an empty build folder (`runs/09_grade_135.rst`). The commits after `01b07f3` add the own estimate of power and drop and its figures in `tb/pending` (whose rows keep their keys), the grade's checks in CI and the folder that its bench run needs in a clean checkout, the make file's reading of an OPEN verdict (run 7's last line read FAILED for want of it), one procedure of the early clock script that gives the same layout bit for bit, documents and run records. The commits after `b151141` take the grade through placement in CI with its floorplan, scan, equivalence and early sign-off checks, move the own power estimate into OpenROAD (which gives the base sign-off's power and drop), and record run 8. `make release` ran on run 8's layouts at commit `df035e3`.

What changed, and why. A chip variant runs the core clock at 135 MHz, so the base revision of release 1.1 is laid out again for 7.40 ns as level `cqm_135`, with the same RTL, cycle behaviour, `REG_ID`, outline, pins, pin order and supply pins. The levels `cqm` and `cqm_peak` are those of release 1.1 and are rebuilt unchanged. Every port keeps its share of the period (`constraints/cqm_135_*.sdc`). The policer counts cycles, so the same `REG_RATE` polices 17.4% more traffic at 135 MHz, and `REG_ID` reads the same in both grades: the driver scales every rate by the core clock, which it takes from the chip's variant (`doc/integration.rst` has the rate table at both clocks).

Layout. The grade is built in a copy of the tree with `eco/grade_135.patch`, so that the scripts of the other levels stay as they are. A 512x64 read of the queue macros does not fit 7.40 ns with the macro clocked beside its capture flops, so after the clock tree `eco/grade_135_macro_clock.tcl` derives the offset that the read needs from the timer on the placed design, plus 0.25 ns, and hangs each queue macro on a higher tap of the tree through a buffer of its own: 0.50 and 0.36 ns ahead of their capture flops on the routed layout, with +0.45 and +0.35 ns of read setup at the slow corner and about 2 ns of capture hold at the fast corner. Everything else closed by the flow's own repairs at the new constraints. No RTL step was needed, so there is no RTL patch. The sites stay at 59.7% at most on the plan's definition.

| Level | Core clock | Setup | Hold | Power | Drop | `REG_ID` |
| --- | --- | --- | --- | --- | --- | --- |
| `cqm` | 8.70 ns | +1.128 ns | +0.079 ns | 95.1 mW | 0.16% | 0x43514D11 |
| `cqm_peak` | 8.70 ns | +0.962 ns | +0.085 ns | 95.8 mW | 0.20% | 0x43514D12 |
| `cqm_135` | 7.40 ns | +0.350 ns | +0.077 ns | 112.3 mW (own estimate) | 0.15% (own estimate) | 0x43514D11 |

Open items at release 1.2: the bench's acknowledge window at 135 MHz and the `cqm_135` items that depend on it (above), the cell counts, the eight invisible mutants, the peak-rate setup margin, and the assumed feed points and black-box SRAMs.

## Release 1.1

Release 1.1 is commit `0522fad`. Its layouts, views and figures are those of the `make signoff` run in one piece from a clean clone of commit `4302716` (run 6 of `runs/08_release_1_1_signoff.rst`). The commits after `4302716` change only documents, run records and the floorplan picture of the peak-rate revision.

What changed, and why. Release 1.0 dropped `pop_rel_valid` after one cycle whether or not the handle was taken, and offered it again two cycles later. That breaks the valid/ready rule that the requirements name for the pop port, and a burst builder that registers its ready from valid livelocks on it until classification stops. In release 1.1 the offer holds, with its handle and cause, until an edge where `pop_rel_ready` is high, and the next handle follows in the next cycle (`doc/interface.rst`, Release port). `REG_ID` gains a metal revision field in bits 7:4: the base revision reads 0x43514D11 and the peak-rate revision 0x43514D12 (0x43514D01 and 0x43514D02 in release 1.0).

Base revision. Its release-1.0 layout had been handed off, so release 1.1 is a metal-only change of it, made by `make eco-layout` from the release-1.0 layout that `make r10-layout` rebuilds from committed files and checks against the handed-off DEF. No cell is added, moved or resized. The release channel needed no new gate: the transfer gate and the clear of the offer only take other inputs. The `REG_ID` field takes a NAND2 and an inverter of spare group 12. Eleven nets were rerouted, on Metal1 to Metal3, with every other wire held. The masks that change are Metal1, Via1, Metal2, Via2 and Metal3. Via3 and all layers above are unchanged, which sign-off's frozen check holds. The record is `runs/07_eco_release_1_1.rst`.

Peak-rate revision. It takes the same RTL change, with the peak-rate patch renewed, as a full run in the same outline, pins, macros and grid. Its match site is screened every 40 um in placement, against 50 um in release 1.0, which keeps every site within the plan's 65% and the SRAM inputs within their slew limit (`runs/08_release_1_1_signoff.rst`).

Verification. The Murphi model of the queue messages moved to the new channel and catches its new seeded fault, and the release run of the testbench drives four receivers, among them the registered-ready receiver and the rate case. It failed on the release-1.0 RTL and passes on release 1.1 (`runs/06_release_1_1_verification.rst`). Sign-off plants the release-1.0 RTL as a fault that the bench must catch.

| Revision | Setup | Hold | Power | Drop | `REG_ID` | Masks changed |
| --- | --- | --- | --- | --- | --- | --- |
| `cqm` | +1.128 ns | +0.079 ns | 95.1 mW | 0.16% | 0x43514D11 | Metal1, Via1, Metal2, Via2, Metal3 |
| `cqm_peak` | +0.962 ns | +0.085 ns | 95.8 mW | 0.20% | 0x43514D12 | all (full run); its byte counting still needs the approval named in the integration notes |

Open items at the release, none of them a sign-off item:

- Cell counts 33% and 34% over the specification's estimates (40,711 and 44,141 cells).
- Eight mutants of the seeded draws that no test can see, listed in `runs/05_mutant_draws.rst`. The peak-rate revision's mutants were drawn at the default seed only.
- The peak-rate layout's setup margin is 0.962 ns, against 1.189 ns in release 1.0.
- The `REG_ID` gates come from the spare group beside the read-back logic, which the placer put above the register bridge band, and not from a group in that band (`runs/07_eco_release_1_1.rst`).
- The drop analysis rests on assumed TopMetal2 feed points every 150 um, and DRC and LVS take the SRAMs as the kit's black boxes.

## Release 1.0

Release 1.0 is commit `b90ace5` (the repository keeps no tags). Its layouts, views and figures are those of the one-piece `make signoff` run of commit `8f1754f` (run 2 of `runs/04_closure.rst`). On those layouts, `make release` ended in **SIGNOFF PASS** at both levels, with 31 checks passed and nothing open (`runs/release_cqm.txt`, `runs/release_cqm_peak.txt` as they stood at `b90ace5`). A further `make signoff` from a clean clone of `b90ace5` gave the same figures at both levels (run 3 of `runs/04_closure.rst`).

| Revision | Setup | Hold | Power | Drop | `REG_ID` |
| --- | --- | --- | --- | --- | --- |
| `cqm` | +1.128 ns | +0.079 ns | 95.1 mW | 0.16% | 0x43514D01 |
| `cqm_peak` | +1.189 ns | +0.094 ns | 95.9 mW | 0.12% | 0x43514D02 |

Its release channel offers each handle for one cycle and repeats it two cycles later, which breaks the valid/ready rule of the pop port. A receiver that registers its ready from valid livelocks on it, and classification then stops. Release 1.1 replaces it. The release-1.0 RTL stays in `eco/release_1_0.patch`, and `make r10-layout` rebuilds the release-1.0 base layout from it and checks it against the handed-off DEF.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the generated test cases against their generator, runs the sign-off command's lock, design, bench, coverage and mutant checks, runs the layout flow through placement on the current RTL, the floorplan and scan check, the equivalence proof of the placed netlist against the RTL, and the sign-off command's early checks on the placed design. For the 135 MHz grade it reads the sign-off configuration, runs the grade's flow through placement in its patched copy with the floorplan and scan check and the equivalence proof of the placed netlist, runs the sign-off command's early checks (lock, constraints, exceptions) on the grade's placed design, and runs the bench at 7.40 ns against that clock's acknowledge window (`make g135-bench`). In a clean clone of commit `61719b3` with an empty HOME, `.ci/run` passed in 10 minutes 39 seconds on an otherwise idle machine (12 minutes with a whole `make signoff` running beside it).

Other targets:

| Command | What it does |
| --- | --- |
| `make bench` | the twelve testbench runs in the simulator |
| `make model` | the Murphi models of the queue manager (installs rumur if missing; outside CI) |
| `make r10-layout` | the release-1.0 base layout, rebuilt in `build/r10/` and checked against the handed-off DEF |
| `make eco-layout` | release 1.1 of the base revision: the metal-only change of that layout, in `build/eco/` |
| `make eco-timing`, `make eco-timing-routed` | timing of the changed connections before and after routing |
| `make views` | the base revision's hand-off views in `build/views/` |
| `make peak-final peak-gds peak-views` | the peak-rate revision to GDS and its views, from a patched copy in `build/peak/` |
| `make g135-final g135-views` | the 135 MHz grade to GDS and its views, from a patched copy in `build/g135/` (any flow target as `g135-TARGET`) |
| `make g135-bench` | the twelve testbench runs at 7.40 ns, judged against the acknowledge window of that clock |
| `make g135-check-stages` | the floorplan check on the grade after placement, the clock tree and global routing |
| `make g135-power-estimate`, `make power-estimate` | own estimate of power and drop on the workload for the grade and for the base |
| `make signoff` | all three levels from a clean checkout, the sign-off command on each, and the project's own checks |
| `make release` | the sign-off command's release bars on the layouts that `make signoff` built |
| `make compare-revisions`, `make g135-compare` | pins, pin order, macros, outline and grid of the peak-rate revision or the grade equal those of the base |
| `make check-lef` | the LEF abstract leaves the notch and TopMetal2 free |

The views folders hold GDS, netlist, LEF abstract, Liberty and SPEF at three corners, the SDC of both modes, timing reports of both modes at the three corners, and a manifest with checksums and the source commit.

The project needs the sign-off command `signoff` (configured in `signoff/`), OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, KLayout, Verilator, ngspice and Python 3. Synthesis, place and route, simulation and equivalence run on the tools listed with their versions in `tools/README.rst`, which also says which tool runs each step. A whole `make signoff` of the three levels took 1 hour 42 minutes on 15 cores in run 7 (2 hours 23 minutes in run 8, with other work beside it); two sign-off runs side by side took up to 32.2 GB of memory in use, so the make file runs two at a time (`SIGNOFF_PARALLEL`).

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL of release 1.1, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and the cases written by the reference model |
| `model/` | Python reference model, case generator, Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow, at 115 MHz and for the 135 MHz grade (`cqm_135_*`) |
| `flow/` | floorplan, grid, scan, spare-cell, clock-tree, decap, routing, repair and view scripts |
| `scripts/` | the project's own checks and the decap capacitance deck |
| `eco/` | the peak-rate revision and the release-1.0 RTL as patches, the metal-only change of release 1.1, the 135 MHz grade's patch, early clock script and make targets |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | plan (specification), interface, integration notes, design review |
| `runs/` | run table and records |
| `tools/` | tool-specific scripts and versions |
