# CQM

CQM is the upstream service-flow classifier and queue manager of the cable modem chip. It takes the first 64 bytes of every upstream frame from the LAN bridge, classifies the frame against 192 rules into one of 16 service flows, polices it against the flow's token bucket, and queues its descriptor until the upstream burst builder pops it. It is built flat in IHP SG13G2 at 115 MHz, in an L-shaped outline whose northeast quarter is left for the burst builder's frame buffers. Two revisions share one outline: the base revision `cqm` and the peak-rate revision `cqm_peak`, which adds a peak bucket to every flow.

The sources hold release 1.1, whose release channel keeps its offer until it is taken. The base revision of release 1.1 is a metal-only change of the handed-off release-1.0 layout, and the peak-rate revision is built in full.

![Floorplan of the base revision](doc/layout.png)

The picture is drawn from the final base layout by `make picture` (`flow/picture.py`): cells shaded by unit, macros named, notch and pin groups marked, routing left out.

## Targets and results

Figures are from the `make signoff` run in one piece from a clean clone of commit `4302716` (run 6 of `runs/08_release_1_1_signoff.rst`), unless the last column names another run. Timing is sign-off's worst over both modes and the three corners.

| Target (specification) | `cqm` | `cqm_peak` | Run |
| --- | --- | --- | --- |
| Core clock 8.70 ns, control clock 20.0 ns, setup | +1.128 ns | +0.962 ns | sign-off |
| Hold | +0.079 ns | +0.085 ns | sign-off |
| Throughput: 16 cycles a frame or fewer with a full table | 16.00 | 16.00 | bench, workload run |
| Pop request to descriptor at most 5 cycles without contention | 5 (4 for a lone pop, 5 for one held behind its own flow) | 5 | bench, queues run |
| A flow popped every other cycle | responses 2 cycles apart with the flow requested every cycle | 2 | bench, queues run |
| Release channel under valid/ready, one release a cycle | 1 cycle apart with ready held, offers held until taken | 1 | bench, release run |
| Utilization 51% (base) and about 55% (peak) of the scan netlist | 50.7% | 54.5% | floorplan check |
| Site density at most 65% (plan) | 58.6% at most | 63.2% at most | floorplan check |
| Clock insertion delay at most 3.0 ns | 2.025 ns at the slow corner, skew 0.202 ns | 1.647 ns, skew 0.155 ns | clock report |
| Static IR drop at most 3% | 0.16% (1.91 mV) | 0.20% (2.39 mV) | sign-off |
| Power on the workload (no target) | 95.1 mW | 95.8 mW | sign-off |
| Size estimate 30,500 and about 33,000 cells | 40,711 cells after synthesis | 44,141 | sign-off size check |
| Port budgets, slew, capacitance, fanout | met | met | sign-off |
| DRC (main and extra rules), LVS, antennas | clean | clean | sign-off |
| Coverage 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off |
| Mutants: 26 of 30, 14 of 20 in control | 30 and 20 (default draw); 28 and 19 at seed 5 | 30 and 20 | sign-off, `runs/05_mutant_draws.rst` |
| Metal-only change: no cell added, moved or resized, Via3 and up unchanged | 0 added, 0 moved, 11 nets rerouted | full run | sign-off frozen check |

Both layouts carry 1.0 nF of decap cells, 1.75 times the capacitance that the block switches in an average cycle, and 36 groups of spare cells (396 cells, 5,487 um2) for metal-only changes. Release 1.1 of the base revision uses two of them.

## Status

The outline is fixed from the base scan netlist at 51% utilization: an L in a bounding box of 2,401.92 x 1,512.00 um (3.632 mm2) with the northeast quarter of 1,200.96 x 756.00 um left out, 2.724 mm2 of die. `DESC_PER_PASS` is 4.

Closed:

- Base revision `cqm`, release 1.1: **SIGNOFF PASS** in that run, judged as the metal-only change of the rebuilt release-1.0 layout with a frozen table (base layers, pins, outline, and Via3 to TopMetal2) and proved equivalent to the resynthesised release-1.1 RTL. Check lines in `runs/signoff_cqm.txt`.
- Peak-rate revision `cqm_peak`, release 1.1: **SIGNOFF PASS** in the same run, with pins, pin order and outline frozen against the base layout. Check lines in `runs/signoff_cqm_peak.txt`.
- The project's own checks pass in the same run on both revisions: floorplan and scan targets, the LEF abstract against the outline, clock insertion delay and skew, scan shift through all eight chains, the four-state run, and the comparison of the two revisions.
- `make release` passes at both levels on that run's layouts (`runs/release_cqm.txt`, `runs/release_cqm_peak.txt`).

Open:

- The netlists are 33% (base) and 34% (peak) over the specification's cell estimates. D = 4 is the smallest value that meets the throughput target, and nothing was cut or padded (`runs/01_first_synthesis.rst`).
- Eight mutants of the seeded draws change no output that any test can see. They are listed with the reason in `runs/05_mutant_draws.rst`. The mutant draws of the peak-rate revision were run only at the default seed.
- The peak-rate layout of release 1.1 meets setup by 0.962 ns, against 1.189 ns in release 1.0, after its match site was screened more tightly in placement (`runs/08_release_1_1_signoff.rst`).
- The drop analysis rests on assumed TopMetal2 feed points every 150 um, and DRC and LVS take the SRAMs as the kit's black boxes (`doc/integration.rst`).

## Release 1.1

Release 1.1 is the commit that last changed this section. Its layouts, views and figures are those of the `make signoff` run in one piece from a clean clone of commit `4302716` (run 6 of `runs/08_release_1_1_signoff.rst`). The commits after `4302716` change only documents, run records and the floorplan picture of the peak-rate revision.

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

It checks the generated test cases against their generator, runs the sign-off command's lock, design, bench, coverage and mutant checks, runs the layout flow through placement on the current RTL, the floorplan and scan check, the equivalence proof of the placed netlist against the RTL, and the sign-off command's early checks on the placed design.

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
| `make signoff` | both revisions from a clean checkout, the sign-off command on each, and the project's own checks |
| `make release` | the sign-off command's release bars on the layouts that `make signoff` built |
| `make compare-revisions` | pins, pin order, macros, outline and grid of the two revisions are equal |
| `make check-lef` | the LEF abstract leaves the notch and TopMetal2 free |

The views folders hold GDS, netlist, LEF abstract, Liberty and SPEF at three corners, the SDC of both modes, timing reports of both modes at the three corners, and a manifest with checksums and the source commit.

The project needs the sign-off command `signoff` (configured in `signoff/`), OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, KLayout, Verilator, ngspice and Python 3. Synthesis, place and route, simulation and equivalence run on the tools listed with their versions in `tools/README.rst`, which also says which tool runs each step. A whole `make signoff` took 51 minutes on 15 cores in run 6, with up to 26 GB of memory.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL of release 1.1, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and the cases written by the reference model |
| `model/` | Python reference model, case generator, Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow |
| `flow/` | floorplan, grid, scan, spare-cell, clock-tree, decap, routing, repair and view scripts |
| `scripts/` | the project's own checks and the decap capacitance deck |
| `eco/` | the peak-rate revision and the release-1.0 RTL as patches, the metal-only change of release 1.1, and their make targets |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | plan (specification), interface, integration notes, design review |
| `runs/` | run table and records |
| `tools/` | tool-specific scripts and versions |
