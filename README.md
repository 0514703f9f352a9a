# Markdale-LFC

Markdale-LFC is the temporal range compressor of a 64-channel spinning lidar chip. Four
identical partitions each take the 16-bit ranges of 16 channels, predict every pixel from the
previous revolution at a motion-compensated azimuth or from its neighbours, and code the
choice and the residual with context-adaptive binary arithmetic coders. The top merges the
four coded streams into one 64-bit stream, computes the motion offsets, and holds the register
ring node, a JTAG TAP, the memory BIST controller and the scan clock generator. It is built in
IHP SG13G2 for 103 MHz as a 12:1 strip of about 11.8 by 0.96 mm with 19 SRAMs.

The design is not signed off. See the targets table and `signoff/pending`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) | | |
| sustained throughput | 16 cycles a column per partition | | |
| partition cells | 17,000 planned | | |
| top cells | 13,000 planned | | |
| placed slow-corner WNS, partition | no worse than -0.49 ns | | |
| placed slow-corner WNS, top | no worse than -0.49 ns | | |
| partition utilization | 54% | | |

## Layout

## Tools

The project needs, as installed on the build machine: Yosys (with read_slang), Verilator 5,
Icarus Verilog, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2
kit (`$PDK_ROOT`), Python 3, and the sign-off command `signoff`, which is the project's
sign-off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model round trip, `signoff run --only lock,design,bench,mutants`, the four-state check, the partition flow through global placement with the floorplan checks, and `signoff run --early` on both levels |
| `make cases` | regenerates `tests/cases/` from the reference model |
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
