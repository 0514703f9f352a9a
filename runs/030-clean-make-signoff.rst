make signoff from a clean clone, with the antenna buffer round
==============================================================

Run 030 is ``make -j4 signoff`` on a clean clone of main at a2449ec in
``/var/cache/rel-clone2``, with its build folder empty at the start. It is the first whole
build with the antenna buffer round of the routed-database repair (1b68a0b), which run 029
tried only on a copy of its routed top. Every stage of both levels ran at a2449ec.

How it ran
----------

- 22:38 to 03:28: one ``make -j4 signoff``, which ended with ``not signed off: lfc_top``. The
  partition flow ran at eight threads, the top's at six, each ``signoff run`` at four jobs.
- Beside it, from a second clone of a2449ec whose build folder linked to this build:
  ``signoff run --release`` on the partition (00:40 onward, once its final stage was written)
  and on the top (02:10 onward, once the partition's run had written its report).

Stage ends::

  partition  synth 22:39  floorplan 22:41  gplace 22:46  place 22:51  cts 22:57
             grt 23:10  route 23:47  final 00:26  views 00:27
  top        synth 00:28  floorplan 00:28  gplace 00:32  place 00:33  cts 00:34
             grt 00:39  route 00:55  final 01:17  views 01:18

The partition's databases up to routing (``5_route.odb``) have the same hashes as run 029's.
Its final netlist differs from run 029's by the antenna buffers below.

The repair
----------

Partition, first round::

  ECO before: slow setup -0.171 ns hold 0.200 ns
  ECO before: fast setup 1.277 ns hold 0.086 ns
  ECO: 1 port buffers and 10 macro output buffers
  ECO: 2 slew buffers at drivers
  ECO repaired: slow setup 0.163 ns hold 0.200 ns
  ECO repaired: fast setup 1.362 ns hold 0.086 ns
  [INFO ANT-0002] Found 5 net violations.
  ECO: 5 antenna buffers

The second round buffered one more gate (``fanout18860/A``). In run 029 the diode repair
settled the partition's violations of this kind and sign-off's ``antenna`` passed. The round
runs ahead of the diode repair, so it now buffers them instead.

Top::

  ECO before: slow setup 0.195 ns hold 0.074 ns
  ECO before: fast setup 3.399 ns hold -0.102 ns
  ECO: 0 port buffers and 43 macro output buffers
  ECO: buffered u_fifo.read_men at its driver _12292_, for u_fifo.landing$_DFF_PN0_/D
  ECO repaired: fast setup 3.399 ns hold 0.051 ns
  [INFO ANT-0002] Found 26 net violations.
  ECO: 27 antenna buffers
  [INFO ANT-0002] Found 1 net violations.     (after detailed routing; one diode inserted)
  [INFO ANT-0002] Found 0 net violations.
  (second round)
  ECO before: fast setup 3.399 ns hold 0.035 ns
  ECO repaired: fast setup 3.399 ns hold 0.055 ns
  [INFO ANT-0002] Found 0 net violations.
  ECO: 0 antenna buffers

No third round was needed.

The partition
-------------

The whole run (``build/signoff/lfc_partition``, 00:30 to 02:09, beside the top's flow)::

  PASS  antenna      1 of 1 items passed
  PASS  electrical   37 of 37 items passed
  PASS  slack        72 of 72 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS lfc_partition: 30 passed; not applicable: lock, frozen, rebuilt, levels

``lock`` is not applicable in a clone outside the project's working folder. The figures:
setup +0.213 ns (run 029: +0.229 ns), hold +0.086 ns at the fast corner, 57.09 mW, IR 0.058%
on VDD and 0.033% on VSS, coverage 100% of 1,152 lines and 100% of 445 branches, mutants 27 of
30 and 18 of 20, 821,346 um2 of cells as sign-off counts them, 2,938,296 um of wire. The shift
variant: 26.32 mW, IR 0.015%, power and ir pass (``SIGNOFF PARTIAL``, as a variant that runs
those two checks alone gives).

The top
-------

The whole run (``build/signoff/lfc_top``, 02:10 to 03:15)::

  PASS  antenna      1 of 1 items passed
  PASS  electrical   37 of 37 items passed
  PASS  slack        78 of 78 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  record       19 of 20 items passed
          fail excepted_endpoints: 9596, recorded as 9594 (within 0.02)
  SIGNOFF FAIL lfc_top (not signed off): 29 passed; failed: record; not applicable: lock,
  frozen, rebuilt, faults

Run 029's antenna violation is gone. The one failure is the count of excepted endpoints, which
the record holds exactly: the new buffers moved it by two. It was recorded again from this build
(``signoff run signoff/lfc_top.toml --only exceptions --record``, 4 minutes), in 99c732f. The
figures: setup +0.403 ns (run 029: +0.519 ns; worst path from the input ``motion_valid`` to
``u_motion.slot_distance[20]``), hold +0.062 ns at the fast corner, 252.04 mW, IR 0.334% on VDD
and 0.329% on VSS, coverage 99.94% and 99.86% (``rtl/motion_unit.sv:386``, the row
``coverage_cosine_command``), mutants 27 of 30 and 17 of 20, 337,908 um2 of cells, 2,730,105 um
of wire. The shift variant: 241.8 mW, IR 0.325%, power and ir pass.

A whole top run on 99c732f, on this build and from a clone of that commit, was started at
03:20 beside the release run below, and stopped at 03:29 to give ``.ci/run`` the cores. The
release run runs every check of a whole run.

Own checks
----------

All from ``make signoff`` in the clone::

  signoff: targets-check: PASS
  signoff: latency: PASS
  signoff: scan-check: PASS
  signoff: views-check: PASS
  signoff: gate-sim: PASS
  signoff: antenna-check: PASS
  signoff: flat-timing: PASS
  signoff: not signed off: lfc_top

``flat-timing`` (both levels' netlists and sign-off's extracted parasitics, in ``sta``)::

  mode     corner  setup WNS   setup TNS   hold WNS    hold TNS    time  status
  func     slow        0.320       0.000      0.216       0.000    103s  PASS
  shift    slow        1.976       0.000      0.322       0.000    137s  PASS
  capture  slow        0.322       0.000      0.235       0.000    110s  PASS
  mbist    slow        0.320       0.000      0.216       0.000    136s  PASS
  func     fast        3.400       0.000      0.062       0.000    118s  PASS
  shift    fast        3.400       0.000      0.094       0.000    151s  PASS
  capture  fast        3.400       0.000      0.062       0.000    112s  PASS
  mbist    fast        3.400       0.000      0.062       0.000    172s  PASS

The worst setup path is the one sign-off names at the top (``motion_valid`` to
``u_motion.slot_distance[20]``); the worst hold path ends on the cosine table's
``A_BIST_ADDR[1]``.

``make targets-check``: partition utilization 54.2% (818,336 um2), channels 39.84 um, strip
11.91:1, partition 2.99:1, hold buffers 0.3% in the partition (148 cells), 3.6% in the top
(722 cells) and 0.6% in the block, latency 10 cycles. ``scan-check``: 24 chains against the
hand-off's chain description, 27.3% of the 28,726 scan flops on ``shift_clk1``. The strict
antenna check of the block's GDS::

  2 at most 220:
      200.4  polygon: (5855.1,973.8;...)  Ant.b_Metal3, Ant.b_Metal4, ...
      200.4  polygon: (5855.1,972.22;...)
  antenna-check: PASS: no gate above 220

Release runs
------------

``signoff run --release``, from a clone of a2449ec whose build folder linked to this build:

- ``lfc_partition``: SIGNOFF PASS, 30 passed. By the design's bench alone, as a release counts
  them: coverage 99.83% of lines and 99.78% of branches (the BIST fail branches, which the extra
  bench takes), mutants 27 of 30 and 18 of 20. The kit's extra DRC rules are left out at a
  release over 10,000 cells.
- ``lfc_top``: SIGNOFF FAIL, 29 passed, failed ``record`` on the same excepted endpoints. By the
  design's bench alone: coverage 99.49% and 99.31%, mutants 27 of 30 and 17 of 20.

99c732f changes only the top's rows of ``runs/signoff.csv``; the partition's runs compare its
own rows, which are the same at both commits.

Then on 99c732f, from a clone of that commit whose build folder linked to this build (03:20 to
04:14, six jobs)::

  PASS  antenna      1 of 1 items passed
  PASS  slack        78 of 78 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS lfc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Its figures equal the whole run's (setup +0.403 ns, hold +0.062 ns, 252.04 mW).

Pictures: ``runs/img/030-block.png`` (``make release-image``) and
``runs/img/030-partition-route.png`` (the routed partition, Metal2 and Metal3).
