Make signoff from a clean clone of the release commit
====================================================

Run 031 is ``make -j4 signoff`` on a clean clone of main at 4feed51 in
``/var/cache/rel-clone3``, with its build folder empty at the start. 4feed51 differs from run
030's a2449ec in records and documents only: no RTL, constraint, flow or bench file changed.
Its record (``runs/signoff.csv``) holds the figures of run 030's build at both levels,
written by ``signoff run --only exceptions,placement,routing,power,slack,constrained,size,bench
--record`` at six jobs on that build (partition 12 minutes, top 8 minutes), before this run
started. The run was made to sign off both levels in one ``make signoff`` of the final commit.

How it ran
----------

- 05:03 to 10:06: one ``make -j4 signoff``, which ended with ``signoff: every run and check
  passed`` and exit status 0 after 303 minutes. The partition flow ran at eight threads, the
  top's at six, each ``signoff run`` at four jobs.
- Beside it, from a second clone of 4feed51 whose build folder linked to this build:
  ``signoff run --release`` on the partition (06:46 to 07:57, once its views were written)
  and on the top (08:46 to 09:47, once the partition's whole run had written its
  report).
- ``.ci/run`` on a clean clone of 4feed51 with an empty environment, during the partition's
  synthesis and placement: 10 passed, 0 failed, in 21.5 minutes.

Stage ends::

  partition  synth 05:04  floorplan 05:05  gplace 05:09  place 05:15  cts 05:21
             grt 05:34  route 06:05  final 06:44  views 06:45
  top        synth 06:46  floorplan 06:46  gplace 06:51  place 06:52  cts 06:53
             grt 06:59  route 07:19  final 07:46  views 07:47

Every final database repeats run 030's: the MD5 sums of ``6_final.odb``, ``6_final.def`` and
``6_final.v`` of the partition, and of ``6_final.odb`` and ``6_final.v`` of the top, equal
those of run 030's build. The hand-off GDS files differ in their bytes; read record by record
with the dates of the library and structure headers left out (418 headers at the top, 205 in
the partition; a one-off Python comparison, not committed), both levels' GDS equal run 030's.
The ``ECO``, ``ANT-0002`` and ``GRT-0015`` lines of the repair's log equal run 030's: in the
partition 1 port buffer, 10 macro output buffers, 2 slew buffers and 5 antenna buffers in the
first round and 1 antenna buffer in the second; at the top 43 macro output buffers, 1 slew
buffer and 27 antenna buffers, and one violation left after detailed routing, which its diode
settles.

The partition
-------------

The whole run (``build/signoff/lfc_partition``, 06:46 to 08:46, beside the top's flow and the
partition's release run)::

  PASS  antenna      1 of 1 items passed, 420 s
  PASS  lvs          10 of 10 items passed, 1651 s
  PASS  electrical   37 of 37 items passed, 4094 s
  PASS  slack        72 of 72 items passed, 4098 s
  PASS  ir           2 of 2 items passed, 5068 s
  PASS  drc          3 of 3 items passed, 6189 s
  PASS  gatesim      24 of 24 items passed, 6482 s
  PASS  mutants      2 of 2 items passed, 6967 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lfc_partition: 30 passed; not applicable: lock, frozen, rebuilt, levels

``lock`` is not applicable in a clone outside the project's working folder; ``signoff lock`` in
the working folder at 4feed51 gave ``LOCK PASS`` (0 of 2 locked files missing or changed). The
figures equal run 030's: setup +0.213 ns, hold +0.086 ns at the fast corner, 57.09 mW, IR
0.058%, coverage 100% and 100%, mutants 27 of 30 and 18 of 20, 821,346 um2 of cells as
sign-off counts them, 2,938,296 um of wire. The shift variant: 26.32 mW, IR 0.015%, power and
ir pass (``SIGNOFF PARTIAL``, as a variant that runs those two checks alone gives).

The top
-------

The whole run (``build/signoff/lfc_top``, 08:46 to 09:47, beside the top's release run)::

  PASS  antenna      1 of 1 items passed, 346 s
  PASS  electrical   37 of 37 items passed, 1716 s
  PASS  slack        78 of 78 items passed, 1753 s
  PASS  gatesim      24 of 24 items passed, 2584 s
  PASS  lvs          12 of 12 items passed, 2869 s
  PASS  drc          3 of 3 items passed, 3309 s
  PASS  mutants      2 of 2 items passed, 3646 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lfc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The record check that failed in run 030 on the excepted endpoints passes on the record of
4feed51. The figures equal run 030's: setup +0.403 ns (the item ``setup/func/slow_1p08V_125C``
names the path from the input ``motion_valid`` to ``u_motion.slot_distance[20]``), hold
+0.062 ns at the fast corner, 252.04 mW, IR 0.334%, coverage 99.94% and 99.86% (the one line
and branch missed is ``rtl/motion_unit.sv:386``, the row ``coverage_cosine_command``), mutants
27 of 30 and 17 of 20, 337,908 um2 of cells, 2,730,105 um of wire, 9,596 excepted endpoints.
The shift variant: 241.8 mW, IR 0.325%, power and ir pass.

Own checks
----------

All from ``make signoff`` in the clone::

  signoff: lfc_partition: SIGNOFF PASS lfc_partition: 30 passed; ...
  signoff: lfc_top: SIGNOFF PASS lfc_top: 30 passed; ...
  signoff: lfc_partition_shift: SIGNOFF PARTIAL lfc_partition-shift (not signed off): 2 passed; ...
  signoff: lfc_top_shift: SIGNOFF PARTIAL lfc_top-shift (not signed off): 2 passed; ...
  signoff: scan-check: PASS
  signoff: flat-timing: PASS
  signoff: latency: PASS
  signoff: targets-check: PASS
  signoff: gate-sim: PASS
  signoff: antenna-check: PASS
  signoff: views-check: PASS
  signoff: every run and check passed

``flat-timing`` (both levels' netlists and sign-off's extracted parasitics, in ``sta``)::

  mode     corner  setup WNS   setup TNS   hold WNS    hold TNS    time  status
  func     slow        0.320       0.000      0.216       0.000    153s  PASS
  shift    slow        1.976       0.000      0.322       0.000    189s  PASS
  capture  slow        0.322       0.000      0.235       0.000    109s  PASS
  mbist    slow        0.320       0.000      0.216       0.000    130s  PASS
  func     fast        3.400       0.000      0.062       0.000    118s  PASS
  shift    fast        3.400       0.000      0.094       0.000    149s  PASS
  capture  fast        3.400       0.000      0.062       0.000    126s  PASS
  mbist    fast        3.400       0.000      0.062       0.000    133s  PASS

``make targets-check``::

  target                   limit                 measured                      verdict
  partition utilization    54% within 0.5 point  54.2%                         pass
  channel u_part0/u_part1  40 um or less         39.84 um                      pass
  channel u_part2/u_part3  40 um or less         39.84 um                      pass
  strip aspect             12:1 within 10%       11.91:1                       pass
  partition aspect         3:1 within 10%        2.99:1                        pass
  hold buffers, partition  under 10%             0.3% (148 cells, 2415 um2)    pass
  hold buffers, top        under 10%             3.6% (722 cells, 11790 um2)   pass
  hold buffers, block      under 10%             0.6% (1314 cells, 21450 um2)  pass
  port-to-lane latency     10 cycles or less     10 cycles                     pass

``scan-check``: 24 chains against the hand-off's chain description; 7,001, 7,831, 7,052 and
6,842 scan flops on ``shift_clk0`` to ``shift_clk3``, 27.3% at most. The strict antenna check
of the block's GDS::

  2 at most 220:
      200.4  polygon: (5855.1,973.8;...)  Ant.b_Metal3, Ant.b_Metal4, ...
      200.4  polygon: (5855.1,972.22;...)
  antenna-check: PASS: no gate above 220

Release runs
------------

``signoff run --release``, from a clone of 4feed51 whose build folder linked to this build:

- ``lfc_partition``: SIGNOFF PASS, 30 passed (70.6 minutes at four jobs). By the design's bench
  alone, as a release counts them: coverage 99.83% of lines and 99.78% of branches, mutants
  27 of 30 and 18 of 20.
- ``lfc_top``: SIGNOFF PASS, 30 passed, ``record`` 20 of 20 (60.5 minutes at four jobs). By
  the design's bench alone: coverage 99.49% and 99.30%, mutants 27 of 30 and 17 of 20.

``runs/release-views.rst`` is the manifest of this run's hand-off folder (``make manifest
HANDOFF_RUN=031``): the SHA-256 of every LEF, Liberty, netlist and SDC equals run 030's. The
GDS files, the SPEF files and the scan chain description differ: the GDS files in the header
dates above, the SPEF files in their ``*DATE`` line alone, and the chain description in the two
header lines that name the build folder it read (the netlist checksums in them are the same).

Pictures: ``runs/img/031-block.png`` (``make release-image`` on this build). The partition's
final DEF is the same file as run 030's, so ``runs/img/030-partition-route.png`` shows it.
