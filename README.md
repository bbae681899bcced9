# CQM

CQM is the upstream service-flow classifier and queue manager of the cable modem chip. It takes the first 64 bytes of every upstream frame from the LAN bridge, classifies the frame against 192 rules into one of 16 service flows, polices it against the flow's token bucket, and queues its descriptor until the upstream burst builder pops it. It is built flat in IHP SG13G2 at 115 MHz, in an L-shaped outline whose northeast quarter is left for the burst builder's frame buffers. Two revisions share one outline: the base revision `cqm` and the peak-rate revision `cqm_peak`, which adds a peak bucket to every flow. From release 1.2 the base revision also comes as a 135 MHz speed grade, `cqm_135`, and from release 1.3 as `cqm_lp`, which reads its rule banks in two steps and draws less power on the sustained workload, both in the same outline and pins. The sources hold the RTL of release 1.1, and `cqm_lp` is a patch of it (`eco/low_power.patch`).

![Floorplan of the base revision](doc/layout.png)

The picture is drawn from the final base layout by `make picture`, and `doc/layout_peak.png`, `doc/layout_135.png` and `doc/layout_lp.png` show the other three levels.

## Targets and results

Figures are from run 10 of `runs/11_release_1_3.rst`: `make signoff` on a build folder that a clean clone of commit `6328d22` had filled with all four layouts, continued at commit `771d910`, which changed only the fault entries of `cqm_lp`. The layouts of `cqm`, `cqm_peak` and `cqm_135` are those of release 1.2, bit for bit. Timing is sign-off's worst over both modes and the three corners.

| Target (specification) | `cqm` | `cqm_peak` | `cqm_135` | `cqm_lp` | Run |
| --- | --- | --- | --- | --- | --- |
| Core clock 8.70 ns (`cqm_135`: 7.40 ns), control clock 20.0 ns, setup | +1.128 ns | +0.962 ns | +0.350 ns | +1.077 ns | sign-off |
| Hold | +0.079 ns | +0.085 ns | +0.077 ns | +0.086 ns | sign-off |
| Throughput: 16 cycles a frame or fewer with a full table | 16.00 | 16.00 | 16.00 | 16.00 | bench, workload run |
| Pop request to descriptor at most 5 cycles without contention | 5 (4 for a lone pop, 5 for one held behind its own flow) | 5 | 5 | 5 | bench, queues run |
| A flow popped every other cycle | responses 2 cycles apart with the flow requested every cycle | 2 | 2 | 2 | bench, queues run |
| Release channel under valid/ready, one release a cycle | 1 cycle apart with ready held, offers held until taken | 1 | 1 | 1 | bench, release run |
| Power on the workload: at most 80.0 mW for `cqm_lp`, no target for the others | 95.1 mW | 95.8 mW | 112.5 mW | 78.1 mW | sign-off |
| Utilization 51% (base, `cqm_lp`) and about 55% (peak) of the scan netlist | 50.7% | 54.5% | 50.9% | 53.4% (missed) | floorplan check |
| Site density at most 65% (plan) | 58.6% at most | 63.2% at most | 59.7% at most, at every stage | 61.9% at most, at every stage | floorplan check |
| Clock insertion delay at most 3.0 ns | 2.025 ns at the slow corner, skew 0.202 ns | 1.647 ns, skew 0.155 ns | 1.856 ns, flop skew 0.236 ns, queue macros 0.50 and 0.36 ns early | 2.227 ns, skew 0.341 ns | clock report |
| Static IR drop at most 3% | 0.16% (1.91 mV) | 0.20% (2.39 mV) | 0.15% (1.75 mV) | 0.11% (1.34 mV) | sign-off |
| Size estimate 30,500 and about 33,000 cells | 40,711 cells after synthesis | 44,141 | 40,888 | 42,335 | sign-off size check |
| Port budgets, slew, capacitance, fanout | met | met | met at the grade's budgets | met | sign-off |
| DRC (main and extra rules), LVS, antennas | clean | clean | clean | clean | sign-off |
| Coverage 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 99.7% and 99.3% | sign-off |
| Mutants: 26 of 30, 14 of 20 in control | 30 and 20 (default draw), 28 and 19 at seed 5 | 30 and 20 | 30 and 20 | 29 and 20 | sign-off, `runs/05_mutant_draws.rst` |
| Metal-only change: no cell added, moved or resized, Via3 and up unchanged | 0 added, 0 moved, 11 nets rerouted | full run | full run | full run | sign-off frozen check |
| Pins, pin order, outline and supply pins of the base | | equal | equal | equal | sign-off frozen check, `make compare-revisions`, `make g135-compare`, `make lp-compare-revisions` |
| `cqm_lp`: every result exactly 3 cycles after release 1.1, same acknowledges | | | | 44 runs, 415,064 results | `make lp-compare` |

## Status

Closed: in run 10 all four levels, `cqm`, `cqm_peak`, `cqm_135` and `cqm_lp`, give **SIGNOFF PASS**, `cqm_lp` with its power goal (78.1 mW against at most 80.0 mW), with every own check and the DEF checksums of the release-1.0, release-1.1 peak-rate and release-1.2 grade layouts (check lines in `runs/signoff_*.txt`). `make release LEVELS=cqm_lp` on run 10's layout passes the release bars at `cqm_lp` (`runs/release_cqm_lp.txt`); the other three layouts are those of release 1.2.1, where `make release` passed, and were not run through the release bars again. No item is pending.

Open, none of them a sign-off item:

- `cqm_lp` fills the base outline to 53.4% of the scan netlist, where the specification asks for about 51%. The step-B copy of the held keys alone is 392 flops (`runs/11_release_1_3.rst`).
- At `cqm_lp` mutant 28 of the default draw survives, the LLC term of step A's EtherType test, logic that release 1.1 already had, and coverage is 99.7% of lines and 99.3% of branches: the bench's timed pop sweeps meet the queue manager's collisions three cycles late and miss the write-buffer hit of a pop. The bench is locked for release 1.3, and `make lp-compare` repeats those sweeps with the pops moved by three cycles.
- After a stall of 50 cycles or more behind the policer, `cqm_lp` results can come six cycles after release 1.1, not three (interface specification, Classification).
- A table whose every rule survives step A and uses addresses and ports draws 97.6 mW at `cqm_lp`, by our own run (`make lp-worst-power`), not by sign-off.
- The netlists are 33% (base), 34% (peak), 34% (135 MHz grade) and 39% (`cqm_lp`) over the specification's cell estimates (`runs/01_first_synthesis.rst`).
- Eight mutants of the seeded draws change no output that any test can see (`runs/05_mutant_draws.rst`).
- The peak-rate layout of release 1.1 meets setup by 0.962 ns, against 1.189 ns in release 1.0 (`runs/08_release_1_1_signoff.rst`).
- The drop analysis rests on assumed TopMetal2 feed points every 150 um, and DRC and LVS take the SRAMs as the kit's black boxes (`doc/integration.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the generated test cases against their generator, runs the sign-off command's lock, design, bench, coverage and mutant checks (the bench at 8.70 ns among them), and takes the layout flow through placement with the floorplan and scan check, the equivalence proof of the placed netlist against the RTL and the sign-off command's early checks. The 135 MHz grade gets the same layout steps in its patched copy, after a check of its sign-off configuration, and its bench runs at 7.40 ns (`make g135-bench`). `cqm_lp` gets them in its own copy too, after the lint of that copy against release 1.1 and a check that its model gives the committed cases, followed by the bench on its RTL and the short comparison with release 1.1 (`make lp-compare-short`). In a clean clone of commit `f25b3be` with an empty HOME, `.ci/run` passed in 14 minutes 22 seconds on an otherwise idle machine (17 minutes 6 seconds at `6328d22`, with a whole `make signoff` and a sign-off run beside it).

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
| `make lp-final lp-views` | `cqm_lp` to GDS and its views, from a patched copy in `build/lp/` (any flow target as `lp-TARGET`) |
| `make lp-compare`, `make lp-compare-fault` | `cqm_lp` against the release-1.1 RTL under the bench's stimulus and random traffic, and on two broken copies (the short form, `lp-compare-short`, runs in CI) |
| `make lp-read-rates`, `make lp-worst-power` | the model's step-A and step-B read rates on the workload's table, and power on a table that reads every macro |
| `make lp-lint`, `make lp-cases`, `make lp-paths` | lint of the copy against release 1.1, the copy's model against the committed cases, the new stages' paths at placement |
| `make signoff` | all four levels from a clean checkout, the sign-off command on each, and the project's own checks |
| `make release` | the sign-off command's release bars on the layouts that `make signoff` built |
| `make compare-revisions`, `make g135-compare`, `make lp-compare-revisions` | pins, pin order, macros, outline and grid of the peak-rate revision, the grade or `cqm_lp` equal those of the base |
| `make check-lef` | the LEF abstract leaves the notch and TopMetal2 free |

The project needs the sign-off command `signoff` (configured in `signoff/`), OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, KLayout, Verilator, ngspice and Python 3. Synthesis, place and route, simulation and equivalence run on the tools listed with their versions in `tools/README.rst`, which also says which tool runs each step. A whole `make signoff` of the four levels in run 10 built the layouts side by side in about 18 minutes, and its sign-off runs and own checks took 2 hours 34 minutes on 15 cores, most of it in the DRC decks. Two sign-off runs side by side took up to 32.2 GB of memory in use, so the make file runs two at a time (`SIGNOFF_PARALLEL`).

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL of release 1.1, one module per file |
| `tb/`, `tests/cases/`, `tests/faults/` | self-checking testbench, the cases written by the reference model, and deliberately broken copies for the fault runs |
| `model/` | Python reference model, case generator, Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow, at 115 MHz and for the 135 MHz grade (`cqm_135_*`) |
| `flow/` | floorplan, grid, scan, spare-cell, clock-tree, decap, routing, repair and view scripts |
| `scripts/` | the project's own checks and the decap capacitance deck |
| `eco/` | the peak-rate revision and the release-1.0 RTL as patches, the metal-only change of release 1.1, the 135 MHz grade's patch and early clock script, the two-step read's patch, path report and comparison, and their make targets |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | plan (specification), interface, integration notes, design review, release notes (`doc/releases.rst`) |
| `runs/` | run table and records |
| `tools/` | tool-specific scripts and versions |

## Releases

`doc/releases.rst` gives the changes, figures and open items of each release. The repository keeps no tags.

- Release 1.3 (the commit that records run 10, whose sign-off ran at commit `771d910`) adds `cqm_lp`, the base revision with the two-step rule read, at 78.1 mW on the workload.
- Release 1.2.1 (the commit that records run 9, whose sign-off ran at commit `9f675d2`) signs off the 135 MHz grade, with the bench's acknowledge window taken from the clock periods.
- Release 1.2 (commit `ef27231`) lays out the 135 MHz grade, which stayed **SIGNOFF OPEN** on the bench's window.
- Release 1.1 (commit `0522fad`) holds the release channel's offer until it is taken, and its base revision is a metal-only change of release 1.0.
- Release 1.0 (commit `b90ace5`) is the first release of both revisions.
