# CQM

CQM is the upstream service-flow classifier and queue manager of the cable modem chip. It takes the first 64 bytes of every upstream frame from the LAN bridge, classifies the frame against 192 rules into one of 16 service flows, polices it against the flow's token bucket, and queues its descriptor until the upstream burst builder pops it. It is built flat in IHP SG13G2 at 115 MHz, in an L-shaped outline whose northeast quarter is left for the burst builder's frame buffers. Two revisions share one outline: the base revision `cqm` and the peak-rate revision `cqm_peak`, which adds a peak bucket to every flow. From release 1.2 the base revision also comes as a 135 MHz speed grade, `cqm_135`, in the same outline and pins. The sources hold the RTL of release 1.1 for all three levels.

![Floorplan of the base revision](doc/layout.png)

The picture is drawn from the final base layout by `make picture`, and `doc/layout_peak.png` and `doc/layout_135.png` show the other two levels.

## Targets and results

Figures are from run 9 of `runs/10_release_1_2_1.rst`, `make signoff` in one piece from a clean clone of commit `9f675d2` on an empty build folder. The layouts are those of release 1.2, bit for bit, and its base and peak-rate layouts are those of release 1.1. Timing is sign-off's worst over both modes and the three corners.

| Target (specification) | `cqm` | `cqm_peak` | `cqm_135` | Run |
| --- | --- | --- | --- | --- |
| Core clock 8.70 ns (`cqm_135`: 7.40 ns), control clock 20.0 ns, setup | +1.128 ns | +0.962 ns | +0.350 ns | sign-off |
| Hold | +0.079 ns | +0.085 ns | +0.077 ns | sign-off |
| Throughput: 16 cycles a frame or fewer with a full table | 16.00 | 16.00 | 16.00 | bench, workload run |
| Pop request to descriptor at most 5 cycles without contention | 5 (4 for a lone pop, 5 for one held behind its own flow) | 5 | 5 | bench, queues run |
| A flow popped every other cycle | responses 2 cycles apart with the flow requested every cycle | 2 | 2 | bench, queues run |
| Release channel under valid/ready, one release a cycle | 1 cycle apart with ready held, offers held until taken | 1 | 1 | bench, release run |
| Utilization 51% (base) and about 55% (peak) of the scan netlist | 50.7% | 54.5% | 50.9% | floorplan check |
| Site density at most 65% (plan) | 58.6% at most | 63.2% at most | 59.7% at most, at every stage | floorplan check |
| Clock insertion delay at most 3.0 ns | 2.025 ns at the slow corner, skew 0.202 ns | 1.647 ns, skew 0.155 ns | 1.856 ns, flop skew 0.236 ns, queue macros 0.50 and 0.36 ns early | clock report |
| Static IR drop at most 3% | 0.16% (1.91 mV) | 0.20% (2.39 mV) | 0.15% (1.75 mV) | sign-off |
| Power on the workload (no target) | 95.1 mW | 95.8 mW | 112.5 mW | sign-off |
| Size estimate 30,500 and about 33,000 cells | 40,711 cells after synthesis | 44,141 | 40,888 | sign-off size check |
| Port budgets, slew, capacitance, fanout | met | met | met at the grade's budgets | sign-off |
| DRC (main and extra rules), LVS, antennas | clean | clean | clean | sign-off |
| Coverage 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | sign-off |
| Mutants: 26 of 30, 14 of 20 in control | 30 and 20 (default draw), 28 and 19 at seed 5 | 30 and 20 | 30 and 20 | sign-off, `runs/05_mutant_draws.rst` |
| Metal-only change: no cell added, moved or resized, Via3 and up unchanged | 0 added, 0 moved, 11 nets rerouted | full run | full run | sign-off frozen check |
| Pins, pin order, outline and supply pins of the base | | equal | equal | sign-off frozen check, `make compare-revisions`, `make g135-compare` |

## Status

Closed: all three levels, `cqm`, `cqm_peak` and `cqm_135`, give **SIGNOFF PASS** in run 9, with every own check and the DEF checksums of the release-1.0, release-1.1 peak-rate and release-1.2 grade layouts, and `make release` on run 9's layouts passes the release bars at all three levels (check lines in `runs/signoff_*.txt` and `runs/release_*.txt`). No item is pending.

Open, none of them a sign-off item:

- The netlists are 33% (base), 34% (peak) and 34% (135 MHz grade) over the specification's cell estimates (`runs/01_first_synthesis.rst`).
- Eight mutants of the seeded draws change no output that any test can see (`runs/05_mutant_draws.rst`).
- The peak-rate layout of release 1.1 meets setup by 0.962 ns, against 1.189 ns in release 1.0 (`runs/08_release_1_1_signoff.rst`).
- The drop analysis rests on assumed TopMetal2 feed points every 150 um, and DRC and LVS take the SRAMs as the kit's black boxes (`doc/integration.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the generated test cases against their generator, runs the sign-off command's lock, design, bench, coverage and mutant checks (the bench at 8.70 ns among them), and takes the layout flow through placement with the floorplan and scan check, the equivalence proof of the placed netlist against the RTL and the sign-off command's early checks. The 135 MHz grade gets the same layout steps in its patched copy, after a check of its sign-off configuration, and its bench runs at 7.40 ns (`make g135-bench`). The testbench alone judges both bench runs, with no separate script for the acknowledge window. In a clean clone of commit `ef32161` with an empty HOME, `.ci/run` passed in 8 minutes 50 seconds on an otherwise idle machine (12 minutes 18 seconds at `9f675d2`, with the layout steps of a whole `make signoff` beside it).

Other targets:

| Command | What it does |
| --- | --- |
| `make bench` | the twelve testbench runs in the simulator |
| `make ack-faults` | the bench at both core periods on the RTL and on copies of the register crossing one control edge longer and shorter (outside CI) |
| `make model` | the Murphi models of the queue manager (installs rumur if missing, outside CI) |
| `make r10-layout` | the release-1.0 base layout, rebuilt in `build/r10/` and checked against the handed-off DEF |
| `make eco-layout` | release 1.1 of the base revision, the metal-only change of that layout, in `build/eco/` |
| `make eco-timing`, `make eco-timing-routed` | timing of the changed connections before and after routing |
| `make views` | the base revision's hand-off views in `build/views/` |
| `make peak-final peak-gds peak-views` | the peak-rate revision to GDS and its views, from a patched copy in `build/peak/` |
| `make g135-final g135-views` | the 135 MHz grade to GDS and its views, from a patched copy in `build/g135/` (any flow target as `g135-TARGET`) |
| `make g135-bench` | the twelve testbench runs at 7.40 ns |
| `make g135-check-stages` | the floorplan check on the grade after placement, the clock tree and global routing |
| `make signoff` | all three levels from a clean checkout, the sign-off command on each, and the project's own checks |
| `make release` | the sign-off command's release bars on the layouts that `make signoff` built |
| `make compare-revisions`, `make g135-compare` | pins, pin order, macros, outline and grid of the peak-rate revision or the grade equal those of the base |
| `make check-lef` | the LEF abstract leaves the notch and TopMetal2 free |

The project needs the sign-off command `signoff` (configured in `signoff/`), OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, KLayout, Verilator, ngspice and Python 3. Synthesis, place and route, simulation and equivalence run on the tools listed with their versions in `tools/README.rst`, which also says which tool runs each step. A whole `make signoff` of the three levels took 1 hour 42 minutes on 15 cores in run 7 (2 hours 23 minutes in run 8, with other work beside it). Two sign-off runs side by side took up to 32.2 GB of memory in use, so the make file runs two at a time (`SIGNOFF_PARALLEL`).

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL of release 1.1, one module per file |
| `tb/`, `tests/cases/`, `tests/faults/` | self-checking testbench, the cases written by the reference model, and deliberately broken copies for the fault runs |
| `model/` | Python reference model, case generator, Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow, at 115 MHz and for the 135 MHz grade (`cqm_135_*`) |
| `flow/` | floorplan, grid, scan, spare-cell, clock-tree, decap, routing, repair and view scripts |
| `scripts/` | the project's own checks and the decap capacitance deck |
| `eco/` | the peak-rate revision and the release-1.0 RTL as patches, the metal-only change of release 1.1, the 135 MHz grade's patch, early clock script and make targets |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | plan (specification), interface, integration notes, design review, release notes (`doc/releases.rst`) |
| `runs/` | run table and records |
| `tools/` | tool-specific scripts and versions |

## Releases

`doc/releases.rst` gives the changes, figures and open items of each release. The repository keeps no tags.

- Release 1.2.1 (the commit that records run 9, whose sign-off ran at commit `9f675d2`) signs off the 135 MHz grade, with the bench's acknowledge window taken from the clock periods.
- Release 1.2 (commit `ef27231`) lays out the 135 MHz grade, which stayed **SIGNOFF OPEN** on the bench's window.
- Release 1.1 (commit `0522fad`) holds the release channel's offer until it is taken, and its base revision is a metal-only change of release 1.0.
- Release 1.0 (commit `b90ace5`) is the first release of both revisions.
