# CQM

CQM is the upstream service-flow classifier and queue manager of the cable modem chip. It takes the first 64 bytes of every upstream frame from the LAN bridge, classifies the frame against 192 rules into one of 16 service flows, polices it against the flow's token bucket, and queues its descriptor until the upstream burst builder pops it. It is built flat in IHP SG13G2 at 115 MHz, in an L-shaped outline whose northeast quarter is left for the burst builder's frame buffers.

Four levels share the outline and pins: the base revision `cqm`, the peak-rate revision `cqm_peak` with a peak bucket for every flow, the 135 MHz grade `cqm_135` of the base revision, and `cqm_lp`, the base revision with a two-step rule read that draws less power on the sustained workload. The fifth, `cqm_2k`, is the base revision with 2,048 descriptors in 1024x64 queue macros, in a larger L of its own. The sources hold the RTL of the base revision, and the other levels are patches of it in `eco/`. Every level is laid out in full from its RTL.

![Floorplan of the base revision](doc/layout.png)

The picture is drawn from the final base layout by `make picture`, and `doc/layout_peak.png`, `doc/layout_135.png`, `doc/layout_lp.png` and `doc/layout_2k.png` show the other four levels.

## Targets and results

All figures are from run 15 (`runs/15_release_1_4_1.rst`): `make signoff` in one piece from a clean clone of commit `f97d7e0` on an empty build folder, and `make release` on its layouts. The commits after it change no RTL, flow script, constraint or case. Timing is sign-off's worst over both modes and the three corners.

| Target (specification) | `cqm` | `cqm_peak` | `cqm_135` | `cqm_lp` | `cqm_2k` |
| --- | --- | --- | --- | --- | --- |
| Core clock 8.70 ns (`cqm_135`: 7.40 ns), control clock 20.0 ns, setup | +1.040 ns | +0.943 ns | +0.146 ns | +0.461 ns | +0.571 ns |
| Hold | +0.073 ns | +0.088 ns | +0.068 ns | +0.085 ns | +0.090 ns |
| Throughput: 16 cycles a frame or fewer with a full table (bench) | 16.00 | 16.00 | 16.00 | 16.00 | 16.00 |
| Pop latency at most 5 cycles without contention, a flow every other cycle, one release a cycle (bench) | 5, 2, 1 | 5, 2, 1 | 5, 2, 1 | 5, 2, 1 | 5, 2, 1 |
| Lone frame classified 71 cycles after its last beat, 74 at `cqm_lp` (bench: the edge at which its queued state is first sampled, counting the edge that takes its last beat as edge 0) | 77 cycles | 77 | 77 | 80 | 77 |
| Power on the workload: at most 80.0 mW for `cqm_lp` | 95.3 mW | 96.7 mW | 111.8 mW | 78.5 mW | 97.0 mW |
| Utilization of the scan netlist: 51% for the base, about 55% for the peak-rate revision | 50.9% | 54.6% | 51.0% | 53.4% (648 flops more, base outline) | 50.8% (own outline) |
| Site density at most 65% (plan) | 59.3% | 64.7% | 59.4% | 62.4% | 59.2% |
| Clock insertion delay at most 3.0 ns | 1.830 ns | 1.557 ns | 1.789 ns | 2.267 ns | 1.927 ns |
| Static IR drop at most 3% | 0.12% | 0.21% | 0.19% | 0.09% | 0.17% |
| Cells after synthesis (estimates 30,500, about 33,000 for the peak rate, about 31,000 for `cqm_2k`) | 40,988 | 44,293 | 41,030 | 42,285 | 41,646 |
| Port budgets, slew, capacitance, fanout; DRC, LVS, antennas | met, clean | met, clean | met, clean | met, clean | met, clean |
| Coverage of lines and branches at least 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants: 26 of 30, 14 of 20 in control (default draw) | 29, 20 | 29, 20 | 29, 20 | 29, 20 | 29, 20 |
| Pins, pin order, outline, macros and grid of the base | (base) | equal | equal | equal | own outline |

`cqm_lp` keeps the base outline, which the specification's 51% of the base scan netlist fixed. The two-step read adds 648 flops, 392 of them the step-B copy of the held keys, so `cqm_lp` fills that outline to 53.4%, held to 54% by its floorplan check. `make lp-compare` runs `cqm_lp` beside the base RTL: in run 15, 417,000 results in 44 runs came in order, each 3 cycles later or 6 within the reach of a stall behind the policer, and the pop port, release channel and backlog bus followed at the same lateness in every run, but for the spans that a refill in those 3 cycles changed, as the interface specification allows.

## Status

Closed in run 15: all five levels give **SIGNOFF PASS**, every own check passes, and the five DEFs equal those of a first build at commit `8ac6b76`, whose checksums `make signoff` holds. `make release` on those layouts gives **RELEASE PASSED** (record 23 of 23 at each). Check lines are in `runs/signoff_*.txt` and `runs/release_*.txt`. No item is pending.

Release 1.4.1 mends the core reset copy of release 1.4 in every level. A core reset that no `core_clk` edge saw low never asserted the copy that clears the flops driving the rule macros' pins and the staging words, so a commit cut in its slot could write one word into every row of a macro. The copy is now the second flop after the synchronized reset, which asserts for every core reset and moves only just after an edge. The layout flow now keeps each input port's own buffer out of its repairs, and repeats the final repair with a wider margin while slew or capacitance misses remain. The release-1.4 layouts' checksums (`flow/final_1_4.sha256`, `eco/*_1_4.sha256`) stay in the tree, outside the build. They match the layouts built at commits `d551fb1` to `e617b83`. The metal-only change of release 1.1 on the rebuilt release-1.0 layout (`eco/release.mk` with its scripts) and the checksums of the earlier layouts also stay in `eco/`, outside the build and CI; they last ran at commit `7ccf5dc`.

Open, none of them a sign-off item:

- At every level one mutant of the default draw survives sign-off's bench: the reset copy taken straight from the pin in functional mode. Only the rule macros' pin check sees it (the mutant applied by hand fails `make bench`), and sign-off's bench takes no check inside the design. The pin check runs in the benches that make builds. A simulation without delays cannot show a row that a reset corrupts.
- The `cqm_135` layout meets setup by 0.146 ns (2% of its period), against 0.310 ns in release 1.4.
- One build before run 15 showed a spare cell's tie net whose extraction by sign-off was partial while sign-off's routing check passed it. The cause was not found, and run 15's layouts do not show it. The final repair's later rounds have not yet run on a real layout.
- The derivative equals the base cycle for cycle only until one bank of the base has given out its 512 never-used indices after a reset. After that, four outcomes that timing alone decides can differ (interface specification), and `make 2k-compare` lists each such frame with its reason.
- `cqm_lp` classifies 3 cycles later than the base, 6 cycles later after a stall of 50 cycles or more behind the policer, and a refill of a flow's bucket in those 3 cycles can police a frame differently (interface specification, Classification). `make lp-compare` lists such flows as spans.
- A table whose every rule survives step A and uses addresses and ports draws 98.1 mW at `cqm_lp`, by our own run on the layout of run 15 (`make lp-worst-power`), not by sign-off.
- The netlists are 34% (base, peak, grade and `cqm_2k`) and 39% (`cqm_lp`) over the specification's cell estimates (`runs/01_first_synthesis.rst`).
- Some mutants of the seeded draws change no output that any test can see (`runs/05_mutant_draws.rst`, `runs/12_release_1_3_1.rst`, `runs/14_release_1_4.rst`). Seed 5 was not drawn again on release 1.4.1.
- The peak-rate layout meets setup by 0.943 ns, against 1.189 ns in release 1.0.
- The drop analysis rests on assumed TopMetal2 feed points every 150 um, and DRC and LVS take the SRAMs as the kit's black boxes (`doc/integration.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the generated cases against their generator, runs the sign-off command's lock, design, bench, coverage and mutant checks, builds every level's patched copy, takes every level's layout flow through placement with its floorplan, scan, equivalence and early sign-off checks, runs the bench at each level's clock, classification latency and depth, and runs the short comparisons of `cqm_lp` and `cqm_2k` with the base. In a clean clone of commit `770ed6c` with an empty HOME, `.ci/run` passed in 6 minutes 44 seconds on an otherwise idle machine.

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
| `eco/` | patches of the other levels, the comparisons with the base and their make targets, the layouts' checksums, and the metal-only change of release 1.1 (outside the build, last run at `7ccf5dc`) |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | plan (specification), interface, integration notes, design review, building, release notes |
| `runs/` | run table and records |
| `tools/` | tool-specific scripts and versions |

## Releases

`doc/releases.rst` gives the changes, figures and open items of each release. The repository keeps no tags.

- Release 1.4.1 (the commit that records run 15, whose sign-off ran at commit `f97d7e0`) mends the core reset copy for resets that no clock edge sees, keeps the ports' buffers out of the layout repairs, and lays every level out again.
- Release 1.4 (the commit that records run 13, whose sign-off ran at commit `2355bc8`) adds `cqm_2k`, mends the spill behind a full release FIFO and the core reset at the rule macros in every level, and lays every level out again.
- Release 1.3.1 (the commit that records run 11, whose sign-off ran at commit `f42ba33`) completes the bench for the two-step read and signs off all four levels in one run.
- Release 1.3 (the commit that records run 10) adds `cqm_lp` at 78.1 mW on the workload.
- Release 1.2.1 (the commit that records run 9) signs off the 135 MHz grade.
- Release 1.2 (commit `ef27231`) lays out the 135 MHz grade.
- Release 1.1 (commit `0522fad`) holds the release channel's offer until it is taken, and its base revision is a metal-only change of release 1.0.
- Release 1.0 (commit `b90ace5`) is the first release of both revisions.
