# Markdale-LFC

Markdale-LFC is the temporal range compressor of a 64-channel spinning lidar chip. Four
identical partitions each take the 16-bit ranges of 16 channels, predict every pixel from the
previous revolution at a motion-compensated azimuth or from its neighbours, and code the
choice and the residual with context-adaptive binary arithmetic coders. The top merges the
four coded streams into one 64-bit stream, computes the motion offsets, and holds the register
ring node, a JTAG TAP, the memory BIST controller and the scan clock generator. It is built in
IHP SG13G2 for 103 MHz as a 12:1 strip of about 12.7 by 1.06 mm with 19 SRAMs.

The design is not signed off. `make -j4 signoff` has rebuilt both levels from an empty build
folder in a fresh clone, to GDS and views, and judged them (run 026). The partition's whole
`signoff run` gives SIGNOFF PASS, and its build repeats run 017's byte for byte. The top's
whole run passes every check but one goal, which stays open as listed, and the record check,
whose excepted endpoint count moved with the top's new placement and has been recorded
again. The top's placement now repeats between checkouts (run 026). Flat timing across the
hierarchy passes every mode at both corners (run 026).
The strict antenna check fails on two gates. `signoff/pending` lists what is open in
sign-off, with its figure, and the Open section below the rest.

![Routed strip: partitions 0 and 1, the top region with its SRAMs, partitions 2 and 3](runs/img/026-top-route.png)

## RTL freeze

The RTL is frozen at commit 84337fe. From here an RTL change needs a reason from a report, a
review or a failing test. The last changes before the freeze hold the top's functional
assertions to functional mode, because the gate-level scan run loads their registers with
patterns (run 010). At the freeze the partition had 815,613 um2 of standard cells after the
tree, repair and scan (run 011), fill and antenna diodes excluded, which was 57.7% of its core
less the banks. The partition was then widened to 2,823.84 by 941.22 um, and its rebuilt cells
(815,504 um2) fill 52.9% against the specification's 54% (run 013), and 815,544 um2 after the
clock repair of run 015, which run 017 repeats from an empty build folder. The top has 335,292 um2 of its own cells (run 018), 334,301 um2 after its rebuild (run 021), 333,409 um2 in run 022, 334,701 um2 in run 024 and 338,117 um2 in run 026, with a buffer at each scan output.

## Targets

Figures come from the runs in `runs/`, whose table gives the stage, slack and area of each.
Timing is at the slow corner (1.08 V, 125 C) for setup and at the fast corner for hold, with
5% OCV, 0.3 ns of setup and 50 ps of hold uncertainty, and extracted parasitics where the
stage is final.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) | partition setup +0.209 ns and top setup +0.287 ns in every mode (`signoff` slack) | 026, 2ccd35f |
| throughput | one column every 64/LANES cycles per partition | 32.000 cycles at LANES = 2 (`FIGURE column_cycles`, `test=workload`); the locked goal of 16 assumes four lanes and is pending | bench, 84337fe |
| pixel latency, port to lane | 10 cycles | 10 cycles: the RTL assertion holds at 10 in `test=workload` and fires at 9 (`make latency`) | own check, 28b192d |
| partition cells at the first synthesis, without ABC buffers | 17,000 planned | 39,478 at LANES = 2, 43,313 at LANES = 4 | 001, b9fd0f3 |
| partition utilization | 54% of the core less the SRAMs, final | 52.9% (815,544 um2 of standard cells, `make targets-check`) | 017, 3a92e4b |
| partition outline | about 2,600 by 870 um | 2,823.84 by 941.22 um (3.00:1) | 013, b0890a5 |
| block outline | about 11,800 by 960 um | 12,654.72 by 1,058.40 um (11.96:1) | 014, b0890a5 |
| channels between partitions | 40 um at most | 39.84 um | 014, b0890a5 |
| partition setup and hold, every mode, both corners | signed off | every item of `slack` passes (72): setup +0.209 ns, hold +0.088 ns | 019, 026, 2ccd35f |
| top setup and hold, every mode, both corners | signed off | every item of `slack` passes (78): setup +0.287 ns, hold +0.019 ns (run 026); flat timing across the hierarchy, on sign-off's extracted parasitics, passes every mode at both corners: setup +0.209 ns, hold +0.019 ns, shift hold +0.094 ns | 026, 2ccd35f |
| bank clock advance, partition | 0.8 to 1.0 ns at the slow corner, at least 0.35 ns at the fast one | 0.894 to 0.904 ns and 0.419 to 0.429 ns after the tree | 017, 3a92e4b |
| hold buffers | under 10% of cell area | 0.3% in the partition, 3.7% in the top, 0.6% in the block (`make targets-check`) | 026, 2ccd35f |
| scan flops on one shift edge | 40% at most | 27.3% (`shift_clk1`), final netlists, all 20 chains shift through (`make scan-check`) | 026, 2ccd35f |
| static IR drop, functional workload | 2% at 1.25 times the power, shared 1.0% partition and 0.6% top | partition 0.042% (56.94 mW); top 0.35% on VDD and 0.33% on VSS at 251.86 mW with each partition counted (run 026; 2.01% before the taps became spines, run 020) | 026, 2ccd35f |
| static IR drop, shift workload | the same, at 1.25 times the shift power at 50% toggle | partition 0.012% at 26.33 mW; top 0.34% on VDD and 0.32% on VSS at 241.33 mW, with each partition counted at its functional power, which is what the tool takes for a block (run 026) | 026, 2ccd35f |
| mutants caught | 26 of 30, and 14 of 20 in control logic | partition 27 of 30 and 18 of 20; top 27 of 30 and 17 of 20, with the heavy scene's long packets in partition 2 | 026, 2ccd35f |
| sign-off verdict | SIGNOFF PASS | partition SIGNOFF PASS (run 026); top SIGNOFF FAIL in run 026 on `record` alone (excepted endpoints 9,594 against run 024's 9,616, recorded again since) with 28 checks passed and the goal `bench_column_cycles` open, see `signoff/pending`; run 024 gave SIGNOFF OPEN | 024, 026, 2ccd35f |
| coverage | 90% of lines and branches | partition 99.83% and 99.55%, top 99.37% and 99.03% | 026, 2ccd35f |
| DRC and LVS | clean | partition DRC (main and extra rules) and LVS pass (run 019); top DRC passes the kit's main rules and LVS passes 12 of 12 items, each with the partitions as black boxes judged by their own run (runs 020 to 026); the top leaves out the kit's extra rules, as the release bars do above 10,000 cells. The strict antenna deck (`make antenna-check`) fails: a partition 3 ring clock mux input at a cumulative ratio of 510 and a bank BIST_BM pin in each partition at 241, against 220 | 026, 2ccd35f |
| BIST and JTAG on the final netlist | pass in simulation | pass: IDCODE, register lengths, two BIST runs of all 19 SRAMs with no fail bit, one stuck-bit run per SRAM (`make gate-sim`) | 026, 2ccd35f |

## Open

- The LANES goal: the locked bound of 16 cycles a column assumes four lanes, and the design
  has two (`signoff/pending`, with the coverage and floorplan rows listed there).
- Strict antenna check (`make antenna-check`, run 026): partition 3's ring clock mux input
  (`u_ring_clock_mux.u_mux/A0`, on the top's `ring_clk` net into partition 3) at a cumulative
  ratio of 510, because the top's partition-pin diodes (`flow/lfc_top/antenna.tcl`) skip
  clock nets; and a bank's `A_BIST_BM[29]` in the partition, on a tie-high net, at 241, which
  KLayout reports once for the partition cell. Both are over the 220 that may stand. The top's
  FIFO SRAM input at 207 and a top gate at 201 are listed. Fixing them needs a top rebuild and
  a partition rebuild.
- The routed-database repair (`flow/common/eco.tcl`) sizes the nets that it splits from
  wire-load models (EST-0027); only the top keeps `sg13g2_buf_1` out of it.
- The flow's own slew report lists partition `mot_req_*` inputs at up to 1.35 ns against
  1 ns, where sign-off's electrical check passes; not looked into.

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
| `make partition-views`, `make top-views` | writes a level's abstract and one timing model per corner, each in an OpenROAD session of its own, with each clock's mean register latency at that corner (which the top's tree step reads), its GDS, netlist and SPEF |
| `make partition-handoff`, `make top-handoff`, `make handoff` | collects the hand-off views of a level in `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF and one plain SDC per mode |
| `make scan-check` | traces and shifts every scan chain (`SCAN_STAGE=6_final` for the final databases) and counts the scan flops on each shift edge |
| `make gate-sim` | JTAG, memory BIST of all 19 SRAMs (and one stuck-bit run for each) and the scan flush, in a gate-level simulation of the block's netlists (`GATE_STAGE`) |
| `make flat-timing` | times the top with four copies of the partition in sta, every mode at both corners, from the netlist of each level's `signoff run` and its extracted parasitics at that corner (`build/signoff/LEVEL`), with the platform's cell Liberty as in the flow and sign-off |
| `make latency` | measures the largest port-to-lane latency: the workload run with the RTL's assertion at its limit and at one cycle less |
| `make antenna-check` | runs a copy of the kit's antenna deck that counts no diode or driver, written at run time, on the top's final GDS with the partitions merged in, and fails on any gate above a cumulative ratio of 220 (the rule's 200 is listed), on any other item, and on a missing report |
| `make targets-check` | partition utilization, channels, strip and partition aspect, hold buffers and the latency (`TARGETS_STAGE`) |
| `make signoff` | rebuilds every level from a clean checkout to GDS and its views, runs `signoff run` on both levels and their shift-power variants (`--only power,ir`, whose verdict is PARTIAL when both pass), then the project's own checks, and fails unless each passes. Each step is a make target, so `make -j4 signoff` runs the partition's sign-off beside the top's flow. Run 026 ran it from a clean clone in 295 minutes |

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
