# Markdale-LFC

Markdale-LFC is the temporal range compressor of a 64-channel spinning lidar chip. Four
identical partitions each take the 16-bit ranges of 16 channels, predict every pixel from the
previous revolution at a motion-compensated azimuth or from its neighbours, and code the
choice and the residual with context-adaptive binary arithmetic coders. The top merges the
four coded streams into one 64-bit stream, computes the motion offsets, and holds the register
ring node, a JTAG TAP, the memory BIST controller and the scan clock generator. It is built in
IHP SG13G2 for 103 MHz as a 12:1 strip of about 12.3 by 1.04 mm with 19 SRAMs.

The design is not signed off. It has been taken to placement at both levels, with the
partitions placed in the top, and the partition through its clock tree and global route. The
top's clock tree, detailed routing, GDS and a whole sign-off run are the next stage, and
`signoff/pending` lists what is open.

![Placed strip: partitions 0 and 1, the top region, partitions 2 and 3](runs/img/007-top-place.png)

## Targets

Figures come from the runs in `runs/`, whose table gives the stage, slack and area of each.
Placed timing is at the slow corner (1.08 V, 125 C) with 5% OCV, 0.3 ns of setup uncertainty,
scan flops in and ideal clocks.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) | every stage so far is timed at 9.708 ns | |
| throughput | one column every 64/LANES cycles per partition | 32.000 cycles at LANES = 2 (`FIGURE column_cycles`, `test=workload`); the locked goal of 16 assumes four lanes and is pending | bench, fc784dd |
| pixel latency, port to lane | 10 cycles | 10 cycles, asserted on every beat of every run; the assertion fires at 9 | bench, fc784dd |
| partition cells at the first synthesis, without ABC buffers | 17,000 planned | 39,478 at LANES = 2, 43,313 at LANES = 4 | 001, b9fd0f3 |
| partition cells now, without ABC buffers | 17,000 planned, 34,000 locked setting | 37,705 | 006, b65a953 |
| top cells of its own, without ABC buffers | 13,000 planned | 10,018 | 003, 0c86b1c |
| placed WNS, partition | no worse than -0.49 ns | -0.010 ns (TNS -0.010 ns, one endpoint) | 006, b65a953 |
| placed WNS, top, every mode | no worse than -0.49 ns | +0.156 ns (TNS 0) | 007, fc784dd |
| partition utilization | 54% of the core less the SRAMs, final | 53.9% after placement | 006, b65a953 |
| partition outline | about 2,600 by 870 um | 2,742.24 by 922.32 um | 006, b65a953 |
| block outline | about 11,800 by 960 um | 12,328.32 by 1,039.50 um (11.9:1) | 007, fc784dd |
| channels between partitions | 40 um at most | 39.84 um | 007, fc784dd |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 24 of 30 and 16 of 20; the first is pending | signoff mutants, fc784dd |
| bank clock advance, partition | 0.8 to 1.0 ns at the slow corner, at least 0.35 ns at the fast one | 0.883 to 0.956 ns and 0.403 to 0.440 ns at global route, with no overflow | 009, d4c2dcf |
| scan flops on one shift edge | 40% at most | 27.3% (`shift_clk1`), placed netlists | 008, dd0e3b1 |
| setup and hold in every mode at both corners, IR drop, DRC and LVS | signed off | not run yet | |

## Tools

The project needs, as installed on the build machine: Yosys (with read_slang), Verilator 5,
Icarus Verilog, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2
kit (`$PDK_ROOT`), Python 3, and the sign-off command `signoff`, which is the project's
sign-off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` runs on every landing: the model round trip, the cases against the generator, `signoff run --only lock,design,bench,mutants` on the top and `--only lock,design` on the partition, the four-state check, the partition flow through global placement with its floorplan checks, the partition views and the top's synthesis, and `signoff run --early` on both levels. It ends with `N passed, M failed`, and `CI_CHECKS="NAME ..."` runs some of the checks |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make cases-check` | regenerates the cases in a scratch folder and compares them with `tests/cases/` |
| `make scan-check` | traces and shifts every scan chain of the placed databases (`SCAN_STAGE=6_final` for the final ones) and counts the scan flops on each shift edge |
| `make signoff` | rebuilds every level from a clean checkout to GDS and runs `signoff` and the project's own scripts |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, its decoder and the case generator |
| `tests/` | generated cases and the four-state check |
| `constraints/` | SDC for each level and mode |
| `flow/` | the Tcl flow, by level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table and run records |
