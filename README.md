# CQM

CQM is the upstream service-flow classifier and queue manager of the cable modem chip. It takes the first 64 bytes of every upstream frame from the LAN bridge, classifies the frame against 192 rules into one of 16 service flows, polices it against the flow's token bucket, and queues its descriptor until the upstream burst builder pops it. It is built flat in IHP SG13G2 at 115 MHz, in an L-shaped outline whose northeast quarter is left for the burst builder's frame buffers.

Four levels share the outline and pins: the base revision `cqm`, the peak-rate revision `cqm_peak` with a peak bucket for every flow, the 135 MHz grade `cqm_135` of the base revision, and `cqm_lp`, the base revision with a two-step rule read that draws less power on the sustained workload. The fifth, `cqm_2k`, is the base revision with 2,048 descriptors in 1024x64 queue macros, in a larger L of its own. The sources hold the RTL of the base revision, and the other levels are patches of it in `eco/`. Every level is laid out in full from its RTL.

![Floorplan of the base revision](doc/layout.png)

The picture is drawn from the final base layout by `make picture`, and `doc/layout_peak.png`, `doc/layout_135.png`, `doc/layout_lp.png` and `doc/layout_2k.png` show the other four levels.

## Targets and results

All figures are from run 13 (`runs/14_release_1_4.rst`): `make signoff` in one piece from a clean clone of commit `2355bc8` on an empty build folder. The commits after it change no RTL or flow script. They add a step to the `queues` run that fills a free cache to 8, and run 14 ran every check that reads the cases again at commit `1ff9980` on run 13's layouts: the sign-off command's bench, coverage, mutant, gate-level, fault, power and goal checks at each level and the own checks that run the bench, all passing with the same figures. Timing is sign-off's worst over both modes and the three corners.

| Target (specification) | `cqm` | `cqm_peak` | `cqm_135` | `cqm_lp` | `cqm_2k` |
| --- | --- | --- | --- | --- | --- |
| Core clock 8.70 ns (`cqm_135`: 7.40 ns), control clock 20.0 ns, setup | +1.151 ns | +0.894 ns | +0.310 ns | +0.766 ns | +0.710 ns |
| Hold | +0.070 ns | +0.083 ns | +0.074 ns | +0.078 ns | +0.070 ns |
| Throughput: 16 cycles a frame or fewer with a full table (bench) | 16.00 | 16.00 | 16.00 | 16.00 | 16.00 |
| Pop latency at most 5 cycles without contention, a flow every other cycle, one release a cycle (bench) | 5, 2, 1 | 5, 2, 1 | 5, 2, 1 | 5, 2, 1 | 5, 2, 1 |
| Lone frame classified 71 cycles after its last beat, 74 at `cqm_lp` (bench: the edge at which its queued state is first sampled, counting the edge that takes its last beat as edge 0) | 77 cycles | 77 | 77 | 80 | 77 |
| Power on the workload: at most 80.0 mW for `cqm_lp` | 95.0 mW | 96.3 mW | 112.9 mW | 78.7 mW | 96.7 mW |
| Utilization of the scan netlist: 51% for the base, about 55% for the peak-rate revision | 50.8% | 54.6% | 50.9% | 53.4% (648 flops more, base outline) | 50.9% (own outline) |
| Site density at most 65% (plan) | 59.0% | 63.4% | 59.2% | 62.3% | 58.7% |
| Clock insertion delay at most 3.0 ns | 1.812 ns | 1.869 ns | 1.504 ns | 2.442 ns | 1.525 ns |
| Static IR drop at most 3% | 0.10% | 0.15% | 0.19% | 0.15% | 0.15% |
| Cells after synthesis (estimates 30,500, about 33,000 for the peak rate, about 31,000 for `cqm_2k`) | 40,815 | 44,234 | 40,933 | 42,269 | 41,760 |
| Port budgets, slew, capacitance, fanout; DRC, LVS, antennas | met, clean | met, clean | met, clean | met, clean | met, clean |
| Coverage of lines and branches at least 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants: 26 of 30, 14 of 20 in control (default draw) | 30, 20 | 30, 20 | 30, 20 | 30, 20 | 30, 20 |
| Pins, pin order, outline, macros and grid of the base | (base) | equal | equal | equal | own outline |

`cqm_lp` keeps the base outline, which the specification's 51% of the base scan netlist fixed. The two-step read adds 648 flops, 392 of them the step-B copy of the held keys, so `cqm_lp` fills that outline to 53.4%, held to 54% by its floorplan check. `make lp-compare` runs `cqm_lp` beside the base RTL: in run 14, 416,985 results in 44 runs came in order, each 3 cycles later or 6 within the reach of a stall behind the policer, and the pop port, release channel and backlog bus followed at the same lateness in every run, but for two flows whose policing a refill in those 3 cycles changed, as the interface specification allows.

## Status

Closed in run 13, with the checks that read the cases again in run 14: all five levels give **SIGNOFF PASS**, every own check passes, and the five DEFs equal those of a first build at commit `d551fb1`, whose checksums `make signoff` holds. `make release` on those layouts gives **RELEASE PASSED** (record 23 of 23 at each). Check lines are in `runs/signoff_*.txt` and `runs/release_*.txt`. No item is pending.

Release 1.4 adds `cqm_2k` and mends two faults of the RTL in every level: pops now go on while the release channel is held off, and a core reset no longer moves the rule macros' inputs between clock edges. The peak-rate patch applies again, and CI builds every level's patched copy. The base revision is laid out in full, like the other levels. The metal-only change of release 1.1 on the rebuilt release-1.0 layout (`eco/release.mk` with its scripts) and the checksums of the earlier layouts stay in `eco/`, outside the build and CI; they last ran at commit `7ccf5dc`.

Open, none of them a sign-off item:

- The derivative equals the base cycle for cycle only until one bank of the base has given out its 512 never-used indices after a reset. After that, four outcomes that timing alone decides can differ (interface specification), and `make 2k-compare` lists each such frame with its reason.
- `cqm_lp` classifies 3 cycles later than the base, 6 cycles later after a stall of 50 cycles or more behind the policer, and a refill of a flow's bucket in those 3 cycles can police a frame differently (interface specification, Classification). `make lp-compare` lists the policer run's two such flows as spans.
- A table whose every rule survives step A and uses addresses and ports draws 98.2 mW at `cqm_lp`, by our own run on the layout of run 13 (`make lp-worst-power`), not by sign-off.
- The netlists are 34% (base, peak and grade), 35% (`cqm_2k`) and 39% (`cqm_lp`) over the specification's cell estimates (`runs/01_first_synthesis.rst`).
- Some mutants of the seeded draws change no output that any test can see (`runs/05_mutant_draws.rst`, `runs/12_release_1_3_1.rst`). At seed 5 on the mended RTL these are the only survivors, 28 of 30 and 19 of 20 at `cqm` and `cqm_2k`, 28 and 20 at `cqm_lp`, after a new step of the `queues` run killed mutant 94 (`runs/14_release_1_4.rst`).
- The peak-rate layout meets setup by 0.894 ns, against 1.189 ns in release 1.0.
- The rule macros' pin check runs in the benches that make builds, not in sign-off's own bench, which takes no check inside the design. A simulation without delays cannot show a row that a reset corrupts.
- The drop analysis rests on assumed TopMetal2 feed points every 150 um, and DRC and LVS take the SRAMs as the kit's black boxes (`doc/integration.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the generated cases against their generator, runs the sign-off command's lock, design, bench, coverage and mutant checks, builds every level's patched copy, takes every level's layout flow through placement with its floorplan, scan, equivalence and early sign-off checks, runs the bench at each level's clock, classification latency and depth, and runs the short comparisons of `cqm_lp` and `cqm_2k` with the base. In a clean clone of commit `5e8acb2` with an empty HOME, `.ci/run` passed in 5 minutes 45 seconds on an otherwise idle machine.

`make signoff` builds all five levels from a clean checkout and runs the sign-off command and the project's own checks on each, and `make release` runs the release bars on those layouts. `doc/building.rst` lists the other make targets, the tools that the project needs and how the bench takes each level's clock periods and classification latency.

The project needs the sign-off command `signoff` (configured in `signoff/`), OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, KLayout, Verilator, ngspice and Python 3. Synthesis, place and route, simulation and equivalence run on the tools that `tools/README.rst` lists with their versions and steps.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL of the base revision, one module per file |
| `tb/`, `tests/cases/`, `tests/faults/` | self-checking testbench, the cases written by the reference model, and broken copies for the fault runs |
| `model/` | Python reference model, case generator, Murphi models |
| `designs/` | design files of the five levels for the sign-off command and the bench |
| `constraints/` | SDC by mode (`func`, `shift`) and for the layout flow, at 115 MHz and for the 135 MHz grade |
| `flow/` | floorplan, grid, scan, spare-cell, clock-tree, decap, routing, repair and view scripts |
| `scripts/` | the project's own checks |
| `eco/` | patches of the other levels, the comparisons with the base and their make targets, and the metal-only change of release 1.1 (outside the build, last run at `7ccf5dc`) |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | plan (specification), interface, integration notes, design review, building, release notes |
| `runs/` | run table and records |
| `tools/` | tool-specific scripts and versions |

## Releases

`doc/releases.rst` gives the changes, figures and open items of each release. The repository keeps no tags.

- Release 1.4 (the commit that records run 13, whose sign-off ran at commit `2355bc8`) adds `cqm_2k`, mends the spill behind a full release FIFO and the core reset at the rule macros in every level, and lays every level out again.
- Release 1.3.1 (the commit that records run 11, whose sign-off ran at commit `f42ba33`) completes the bench for the two-step read and signs off all four levels in one run.
- Release 1.3 (the commit that records run 10) adds `cqm_lp` at 78.1 mW on the workload.
- Release 1.2.1 (the commit that records run 9) signs off the 135 MHz grade.
- Release 1.2 (commit `ef27231`) lays out the 135 MHz grade.
- Release 1.1 (commit `0522fad`) holds the release channel's offer until it is taken, and its base revision is a metal-only change of release 1.0.
- Release 1.0 (commit `b90ace5`) is the first release of both revisions.
