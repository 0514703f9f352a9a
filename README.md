# Markdale-LFC

Markdale-LFC is the temporal range compressor of a 64-channel spinning lidar chip. Four
identical partitions each take the 16-bit ranges of 16 channels, predict every pixel from the
previous revolution at a motion-compensated azimuth or from its neighbours, and code the
choice and the residual with context-adaptive binary arithmetic coders. The top merges the
four coded streams into one 64-bit stream, computes the motion offsets, and holds the register
ring node, a JTAG TAP, the memory BIST controller and the scan clock generator. It is built in
IHP SG13G2 for 103 MHz as a 12:1 strip of about 12.3 by 1.04 mm with 19 SRAMs.

The design is not signed off. Both levels have been routed to GDS, the partition with its
routed-database repair and the top with the four partitions placed in it, and `signoff run` has
given its verdict on each level. `signoff/pending` lists what is open, with its figure.

![Routed strip: partitions 0 and 1, the top region with its SRAMs, partitions 2 and 3](runs/img/012-top-route.png)

## RTL freeze

The RTL is frozen at commit 84337fe. From here an RTL change needs a reason from a report, a
review or a failing test. The last changes before the freeze hold the top's functional
assertions to functional mode, because the gate-level scan run loads their registers with
patterns (run 010). At the freeze the partition has 815,613 um2 of standard cells after the
tree, repair and scan, fill and antenna diodes excluded, which is 57.7% of its core less the
banks against the specification's 54%. At that cell area 54% needs a core of 2,793.12 by
922.32 um (244 rows of 5,819 sites), against 2,723.04 by 907.20 um now. The top has 331,331
um2 of its own cells, 15.0% of its core less the partitions and SRAMs. Holding them all, a top
region at 54% would be about 964 um wide instead of 1,200 um.

## Targets

Figures come from the runs in `runs/`, whose table gives the stage, slack and area of each.
Timing is at the slow corner (1.08 V, 125 C) for setup and at the fast corner for hold, with
5% OCV, 0.3 ns of setup and 50 ps of hold uncertainty, and extracted parasitics where the
stage is final.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) | partition setup +0.120 ns in every mode (`signoff`); top +0.465 ns in func in flat timing | 011, 012 |
| throughput | one column every 64/LANES cycles per partition | 32.000 cycles at LANES = 2 (`FIGURE column_cycles`, `test=workload`); the locked goal of 16 assumes four lanes and is pending | bench, 84337fe |
| pixel latency, port to lane | 10 cycles | 10 cycles: the RTL assertion holds at 10 in `test=workload` and fires at 9 (`make latency`) | own check, 84337fe |
| partition cells at the first synthesis, without ABC buffers | 17,000 planned | 39,478 at LANES = 2, 43,313 at LANES = 4 | 001, b9fd0f3 |
| partition utilization | 54% of the core less the SRAMs, final | 57.7% (815,613 um2 of standard cells), missed and pending | 011 |
| partition outline | about 2,600 by 870 um | 2,742.24 by 922.32 um (2.97:1) | 011 |
| block outline | about 11,800 by 960 um | 12,328.32 by 1,039.50 um (11.86:1) | 012 |
| channels between partitions | 40 um at most | 39.84 um | 012 |
| partition setup and hold, every mode, both corners | signed off | every item of `slack` passes (72): setup +0.120 ns, hold +0.002 ns | 011 |
| top setup and hold, every mode, both corners | signed off | 64 of 78 items pass; hold -0.132 ns at the output FIFO's BIST address pins; in shift, setup -1.849 ns into partition 0 and output hold -1.256 ns; pending | 012 |
| bank clock advance, partition | 0.8 to 1.0 ns at the slow corner, at least 0.35 ns at the fast one | 0.907 to 0.915 ns and 0.433 to 0.440 ns after the tree | 010 |
| hold buffers | under 10% of cell area | 0.4% in the partition, 4.3% in the top, 0.8% in the block (`make targets-check`) | 011, 012 |
| scan flops on one shift edge | 40% at most | 27.3% (`shift_clk1`), final netlists, all 20 chains shift through (`make scan-check`) | 012 |
| static IR drop, functional workload | 2% at 1.25 times the power, shared 1.0% partition and 0.6% top | top 0.17% (passes); the partition's run stopped on repair buffer names and is pending | 011, 012 |
| static IR drop, shift workload | the same, at 1.25 times the shift power at 50% toggle | top 0.12% at 14.1 mW over the window of `test=scan` (passes, `lfc_top_shift`); partition not run | 012 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 25 of 30 and 16 of 20; the first is pending | CI, d6cb46a |
| sign-off verdict | SIGNOFF PASS | partition FAIL (25 checks pass; parasitics, power, ir, gatesim and record open); top FAIL (electrical, slack and clocks open; gatesim passed again alone with the mended bench; see `signoff/pending`) | 011, 012 |
| coverage | 90% of lines and branches | 99.26% and 98.75% | signoff coverage, ad8e177 |
| DRC and LVS | clean | partition DRC and LVS pass; top LVS passes, top DRC had no verdict yet when this table was written | 011, 012 |
| BIST and JTAG on the final netlist | pass in simulation | pass: IDCODE, register lengths, two BIST runs of all 19 SRAMs in 10,338 core cycles with no fail bit, one stuck-bit run per SRAM (`make gate-sim`) | 012 |

## Tools

The project needs, as installed on the build machine: Yosys (with read_slang), Verilator 5,
Icarus Verilog, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2
kit (`$PDK_ROOT`), Python 3, and the sign-off command `signoff`, which is the project's
sign-off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` runs on every landing: the model round trip, the cases against the generator, `signoff run --only lock,design,bench,mutants` and `--only coverage` on the top and `--only lock,design` on the partition, the four-state check, the partition flow through global placement with its floorplan checks, the partition views and the top's synthesis, and `signoff run --early` on both levels. It ends with `N passed, M failed`, and `CI_CHECKS="NAME ..."` runs some of the checks |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make cases-check` | regenerates the cases in a scratch folder and compares them with `tests/cases/` |
| `make partition-final`, `make top-final` | builds a level to GDS, stage by stage, each stage redone when the content of its inputs changes; the final stage repairs the extracted routing |
| `make partition-views`, `make top-views` | writes a level's abstract and one timing model per corner, each in an OpenROAD session of its own, with its GDS, netlist and SPEF |
| `make partition-handoff`, `make top-handoff`, `make handoff` | collects the hand-off views of a level in `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF and one plain SDC per mode |
| `make scan-check` | traces and shifts every scan chain (`SCAN_STAGE=6_final` for the final databases) and counts the scan flops on each shift edge |
| `make gate-sim` | JTAG, memory BIST of all 19 SRAMs (and one stuck-bit run for each) and the scan flush, in a gate-level simulation of the block's netlists (`GATE_STAGE`) |
| `make flat-timing` | times the top with four copies of the partition in sta, every mode at both corners, from each level's final netlist and SPEF |
| `make latency` | measures the largest port-to-lane latency: the workload run with the RTL's assertion at its limit and at one cycle less |
| `make targets-check` | partition utilization, channels, strip and partition aspect, hold buffers and the latency (`TARGETS_STAGE`) |
| `make signoff` | rebuilds every level from a clean checkout to GDS and its views, runs `signoff run` on both levels and their shift-power variants (`--only power,ir`), then the project's own checks, and fails unless each says pass. It has not yet been run end to end: runs 010 to 012 ran its steps one by one |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, its decoder and the case generator |
| `tests/` | generated cases, the four-state check, the latency measurement and the gate-level simulation |
| `constraints/` | SDC for each level and mode |
| `flow/` | the Tcl flow, by level, with the stages and checks shared in `flow/common/` |
| `scripts/` | the CI driver and the project's own checks (floorplan, scan, targets, flat timing) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table and run records |
