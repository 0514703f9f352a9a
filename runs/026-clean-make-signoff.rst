Clean make signoff with a repeatable top
========================================

Run 026 is ``make -j4 signoff`` in a fresh clone of main (``/var/cache/ms-026``, an empty
build folder), started at 6b4556c. Before the top's first stage the clone was moved to
a1dd0bf and then to 2ccd35f, which change only the top's flow (the three commits below); the
partition's stages and runs read no file that they touch. The strict antenna check (a5c92e7)
came after make had read the Makefile, so it was run by hand on the same build.

Why run 025's top placed differently from run 024's
---------------------------------------------------

Run 025 built the top from a synthesis netlist identical to run 024's, yet global placement
inflated cells by 18.92% against 29.90%. The inputs were compared stage by stage between the
two build folders:

- ``1_synth.odb``: the same design (DEF written from each and compared).
- ``2_1_floorplan.odb``: the same instances, places, pins, rows and tracks, but the pins of 25
  nets (clocks, resets, a few motion-unit nets) in another order.
- Global placement's first conjugate-gradient step then differed already (residual 0.00540845
  against 0.00460236 at the same starting HPWL). Run again on one folder's database, initial
  placement repeated exactly, and on the other folder's database it gave the other folder's
  figures, so the databases, not the placer, differed.

The floorplan hook swaps the registers of each shift phase for scan flops in the order that
``clock_sinks`` returns them, and the swap reconnects each register's pins, which appends
them to their nets. ``clock_sinks`` ended with ``lsort -unique`` over the instance handles,
whose text is the object's address, so the order followed the process's memory layout. Two
sessions on one database listed phase 0's registers in different orders.

a1dd0bf sorts the registers by name. Two top builds in separate folders then gave
byte-identical ``2_floorplan.odb`` and ``3_3_place_gp.odb``, and again ``3_place.odb`` and
``4_cts.odb``. In this run the clone's top stages gave the same result hashes as a trial build
in another folder for synthesis, floorplan, global placement, placement and the tree.

Scan output buffers
-------------------

The final stage's own slew report had listed ``scan_out`` ports at up to 6.7 ns since run
023, against 1 ns; sign-off's ``max_slew`` lists no port. On run 024's database the driver of
``scan_out[3]`` was a repair buffer in the top region, 6.2 mm from its pin on the east edge
(1.63 pF of wire). ``repair_design`` on the placed database found 31 slew misses and buffered
37 nets but left every ``scan_out`` as it was: it buffers no wire that ends on an output
port. 76208d0 puts a ``sg13g2_buf_4`` beside each ``scan_out`` pin, so that the long wire
ends on a cell input; the placed trial build then showed no ``scan_out`` miss, and global
route had no overflow.

A trial sign-off run of that build failed ``structure`` and ``equiv``: 16 loops through the
``scan_out`` buffers and 16 nets with fighting drivers. The hook had moved each port to a new
net, which left the old net, named ``scan_out[K]``, inside the netlist, and the written
Verilog joined it to the port again. 2ccd35f leaves each port on its net and moves the cells
instead; the written Verilog of the placed trial build has no net named after a port bit, and
Yosys's ``check`` reports no loop in it.

The run
-------

``make -j4 signoff`` ran from 04:13 to 09:07 (294.5 minutes at four make jobs, the partition
flow at eight threads, the top's at six, each ``signoff run`` at four jobs). Stage ends::

  partition  synth 04:14  floorplan 04:16  gplace 04:21  place 04:27  cts 04:32
             grt 04:41  route 05:17  final 06:02  views 06:04
  top        synth 06:05  floorplan 06:05  gplace 06:10  place 06:11  cts 06:13
             grt 06:18  route 06:36  final 07:01  views 07:02

The partition's stage results (synthesis to routing) have the same hashes as run 017's build
folder, apart from the global-route database, whose routed successor is again identical. Its
whole run: ``SIGNOFF PASS lfc_partition: 29 passed``, setup +0.2094 ns, hold +0.0880 ns,
56.94 mW, IR 0.042% on both rails; coverage 99.83% of lines and 99.55% of branches; mutants 27
of 30 and 18 of 20. The shift variant: 26.33 mW, ``SIGNOFF PARTIAL`` with power and ir passed.

The top's flow, before and after the routed-database repair::

  ECO before: slow setup 0.319 ns hold 0.125 ns
  ECO before: fast setup 3.446 ns hold -0.035 ns
  (second round)
  ECO before: slow setup 0.318 ns hold 0.124 ns
  ECO before: fast setup 3.446 ns hold 0.021 ns

No ``scan_out`` port is in the repair's slew report any more. The top's whole run::

  PASS  electrical   37 of 37 items passed, 1480 s
  PASS  slack        78 of 78 items passed, 1497 s
  PASS  gatesim      24 of 24 items passed, 2800 s
  PASS  drc          3 of 3 items passed, 2957 s
  PASS  lvs          12 of 12 items passed, 3161 s
  OPEN  goals        0 of 1 items passed, 0 s
          fail bench_column_cycles: 32 (at most 16) [open: ...]
  FAIL  record       19 of 20 items passed, 0 s
          fail excepted_endpoints: 9594, recorded as 9616 (within 0.02)
  SIGNOFF FAIL lfc_top (not signed off): 28 passed; failed: record; open: goals

- setup +0.287 ns (``u_merger.turn[0]`` to ``turn[1]``, func slow), hold +0.019 ns (capture
  fast, ``u_ring.command_data[3]`` into the cosine table's ``A_DIN[3]``).
- power 251.86 mW, IR 0.345% on VDD and 0.329% on VSS; cell area 338,117 um2; wire
  2,785,995 um; mutants 27 of 30 and 17 of 20 (the survivors of run 023's record: 1, 28, 31,
  97, 98, 104); coverage 99.37% and 99.03%.
- The shift variant: 241.33 mW, IR 0.335% on VDD and 0.321% on VSS, power and ir pass.

The excepted endpoint count follows the placement, which differs from run 024's because of
a1dd0bf and 76208d0. The top's figures in ``runs/signoff.csv`` were recorded again from this
build: ``signoff run signoff/lfc_top.toml --only exceptions --record`` (``excepted_endpoints``
9,616 to 9,594, 4.5 minutes), then ``--only placement,routing,power,slack,constrained,size
--record`` (cell area, wire length, power, setup and hold slack and timed endpoints, 8.7
minutes), so that every top figure there is run 026's. The bench figures did not change. A
whole top run against the new file was not made.

Own checks, all on this build: ``scan-check`` PASS (20 chains, 27.3% on ``shift_clk1``),
``gate-sim`` PASS (637 s), ``latency`` PASS (10 cycles), ``targets-check`` PASS (top hold
buffers 3.7%, 747 cells, 12,198 um2), ``flat-timing`` PASS::

  mode     corner  setup WNS   setup TNS   hold WNS    hold TNS
  func     slow        0.209       0.000      0.151       0.000
  shift    slow        1.821       0.000      0.319       0.000
  capture  slow        0.209       0.000      0.151       0.000
  mbist    slow        0.209       0.000      0.151       0.000
  func     fast        3.386       0.000      0.035       0.000
  shift    fast        3.457       0.000      0.094       0.000
  capture  fast        3.388       0.000      0.019       0.000
  mbist    fast        3.386       0.000      0.035       0.000

``make signoff`` ended with ``signoff: not signed off: lfc_top``.

Strict antenna check
--------------------

``make antenna-check`` (a5c92e7, by hand on this build at two threads, 48 minutes)::

  4 over 220:
    510.2  polygon: (9920.59,524.09;...)   Ant.b_Metal4 ... Ant.b_TopMetal2
    510.2  polygon: (9920.33,522.36;...)
    241.0  polygon: (2405.295,638.61;...)  Ant.b_Metal4 ... Ant.b_TopMetal2
    241.0  polygon: (2405.295,636.585;...)
  4 at most 220:
    207.4  polygon: (6332.57,321.47;...)   Ant.b_Metal4 ...
    201.0  polygon: (6684.14,664.055;...)  Ant.b_Metal2 ...
  antenna-check: FAIL: 4 gate polygons above 220, worst 510.2

Each gate is two polygons. The gate at 510 is ``u_ring_clock_mux.u_mux/A0`` in partition 3,
on ``ring_clk``, which the top drives from a repair buffer (``wire5563``) over a long route;
``flow/lfc_top/antenna.tcl`` puts diodes beside the partition pins of signal nets only, and
this is a clock net. Run 024's top, with another route, had no such gate. The gate at 241 is
``A_BIST_BM[29]`` of ``u_bank2.u_sram`` inside the partition, on a net from a tie-high cell;
it was also in run 024's GDS, and KLayout reports it once, in partition 0. The deck was run
on run 024's GDS too: the same 241 gate and a top FIFO SRAM input at 214, nothing else.

.. image:: img/026-top-route.png

.. image:: img/026-top-route-region.png
