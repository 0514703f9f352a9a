Top output hold against the whole block's clock
================================================

Runs 023 and 024 rebuilt ``lfc_top`` from synthesis to GDS at six threads on the partition of
runs 017 and 019, after a change to its flow constraints, and judged each whole with
``signoff run signoff/lfc_top.toml --record`` at four jobs. They were made for the flat-timing
hold misses at the output ports that run 022 left at the fast corner.

Flat timing read other inputs than sign-off
-------------------------------------------

Before the flow was changed, the misses were measured again. ``make flat-timing`` had read
each level's netlist from its flow database, the flow's one SPEF (the extraction rules'
nominal capacitance) at both corners, and the kit's own release of the cell Liberty. Sign-off
reads its own extraction at each corner, with the capacitance 1.12 times nominal at the slow
corner and 0.88 times at the fast one, and the flow platform's Liberty. The kit's release
(0.1.4) gives each input pin a capacitance range, where the platform's (0.1.3) gives one
value, and flat timing then ran the clock trees up to 0.03 ns faster at the fast corner. On
run 022's databases, a top-internal hold path read as follows::

  sign-off, top      u_mbist.fifo_bist_read_addr[8] clock 1.7587 ns  slack +0.0495 ns
  flat, kit Liberty  u_mbist.fifo_bist_read_addr[8] clock 1.7261 ns  slack -0.004 ns

``scripts/flat_timing.py`` now reads each level's ``layout/final.v`` and
``parasitics/CORNER.spef`` from its ``signoff run`` (as 'signoff help levels' describes), and
``scripts/flat_timing.tcl`` the platform's cell Liberty. Run 022 again, worst hold:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flow SPEF, kit Liberty
     - sign-off SPEF, kit Liberty
     - sign-off SPEF, platform Liberty
   * - func, fast
     - -0.025 ns
     - -0.004 ns
     - +0.001 ns
   * - shift, fast
     - -0.157 ns
     - -0.114 ns
     - -0.095 ns (``motion_ready``)
   * - func, slow (setup)
     - +0.201 ns
     - +0.018 ns
     - +0.209 ns

So most of the fast-corner skew between the partitions and the top that run 022 reported came
from the flow SPEF. On sign-off's parasitics the partitions' registers come 0.01 to 0.19 ns
after the top's own at the fast corner (func, mean of each register's early and late
arrival)::

  GROUP fast top 1.9115   u_part0 2.1043   u_part1 1.9450   u_part2 1.9208   u_part3 2.0191
  MEAN  fast clk 1.9916

The shift miss stays. In shift each phase clock has its own reference, which partition k's
6,691 registers set. On ``shift_clk0`` the top's 315 flops (the motion unit) come 0.31 ns
before partition 0's::

  GROUP fast shift_clk0 top 1.7980   u_part0 2.1032
  REG   fast u_motion.motion_ready 1.7936

The fix
-------

The top's session cannot see that reference, since it times each partition through its
views. ``constraints/lfc_top/flow.sdc`` therefore sets the outputs' ``-min`` delay to -0.3 ns
(pixel ready, coded stream, ``motion_ready``, ``scan_phase`` and ``scan_out``), so that the
tree step's hold repair, and the routed-database repair, give each output path 0.3 ns more
than its budget. That covers the 0.18 ns by which the shift-phase reference lies after the
top's mean, with the flow's hold margin of 0.1 ns besides. Sign-off's mode constraints are
unchanged.

Run 023
-------

The tree step added 523 hold buffers (525 endpoints). Global routing had no overflow, and
both repair rounds routed to zero violations::

  ECO before: slow setup 0.397 ns hold 0.045 ns
  ECO before: fast setup 3.407 ns hold 0.002 ns
  ECO: 85 cells new, resized or moved, 0 removed, 175 nets to reroute
  ECO: round 2
  ECO before: slow setup 0.399 ns hold 0.158 ns
  ECO before: fast setup 3.408 ns hold 0.034 ns
  ECO: 2 cells new, resized or moved, 0 removed, 3 nets to reroute

Its whole sign-off run failed on one pin::

  FAIL  electrical   29 of 37 items passed, 1565 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire6332/X 357.3 fF (at most 300)
  SIGNOFF FAIL lfc_top (not signed off): 28 passed; failed: electrical; open: goals

``wire6332`` is an ``sg13g2_buf_1`` that the second repair round put on a 2 mm BIST enable
net (``wire6298`` to ``wire4404``). The repair's new nets have no extracted parasitics, so it
sizes them from wire-load models. ``flow/lfc_top/eco_constraints.tcl`` now keeps
``sg13g2_buf_1`` out of the top's repair. Every other check passed, with setup +0.182 ns
(``motion_valid`` into ``u_motion``) and hold +0.034 ns. Flat timing at the fast corner passed
every mode: func +0.038 ns, shift +0.094 ns, capture +0.034 ns.

Run 024
-------

Run 024 repeated run 023's final stage with ``sg13g2_buf_1`` left out. Its first repair round
was run 023's, and the second put a larger buffer on the same net and routed it::

  ECO: sg13g2_buf_1 left out of the repair
  ECO: round 2
  ECO before: slow setup 0.399 ns hold 0.158 ns
  ECO before: fast setup 3.408 ns hold 0.034 ns
  ECO: 2 cells new, resized or moved, 0 removed, 4 nets to reroute
  ECO: 340 more nets of 1 macros to reroute

The repair's own slew report lists ``scan_out`` ports at up to 6.7 ns in both runs, where
sign-off's ``max_slew`` report, on the same layout, has no such pin. The cause was not looked
into. The top has 334,701 um2 of cells (sign-off's figure; 329,938 um2 without fill and
antenna cells, ``make targets-check``).

.. image:: img/024-top-route.png

.. image:: img/024-top-route-region.png

The whole run ended after 4,232 s at four jobs, beside other runs::

  PASS  electrical   37 of 37 items passed, 2042 s
  PASS  slack        78 of 78 items passed, 2092 s
  PASS  ir           2 of 2 items passed, 2240 s
  PASS  drc          3 of 3 items passed, 3886 s
  PASS  mutants      2 of 2 items passed, 4232 s
  OPEN  goals        0 of 1 items passed, 0 s
  SIGNOFF OPEN lfc_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The bench of this run has the heavy scene's long packets in partition 2 and the motion run's
check on the pixel ports after a late word (7b06489), which catch mutants 29 and 105. The
other survivors were traced by reading the RTL and the mutated netlist, and each changes
nothing at the ports:

- 98 starts bank 1's read a cycle later only when the motion answer comes after beat 1, and
  the next column's beat 1 comes at least 11 cycles after the answer. The motion run now
  checks that every ``pixK_ready`` is high within 12 cycles of a late word, which a bank 0
  read made a cycle late does fail, but this mutant does not.
- 97 and 104 change a bank's ``MEN`` only while ``test_mode`` is high. Leaving scan needs a
  core reset, after which the banks count as empty until rewritten.
- 28: a packer ``push_state`` other than idle always comes with ``prepared`` high, so the
  mutated term never differs (a packer-alone simulation of about 17,000 words agreed).
- 31 and 1 change only a register during a reset that is longer than the pipeline it
  clears.

.. list-table::
   :header-rows: 1

   * - figure
     - run 022
     - run 024
   * - setup slack, every mode
     - +0.295 ns
     - +0.182 ns (``motion_valid`` into ``u_motion``)
   * - hold slack, every mode
     - +0.049 ns
     - +0.034 ns (capture, fast)
   * - static IR drop, VDD and VSS
     - 0.34%, 0.33%
     - 0.35%, 0.33% at 251.67 mW
   * - mutants caught
     - 26 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - top hold buffers (``make targets-check``)
     - 3.1%
     - 3.1% (631 cells)
   * - flat timing, worst hold at the fast corner
     - -0.157 ns (shift, flow SPEF)
     - +0.034 ns (capture)

Flat timing (``scripts/flat_timing.py --corners fast``, then ``--corners slow``, on this run's
sign-off outputs and run 019's partition) passes every mode at both corners::

  func     fast        3.397       0.000      0.042       0.000    170s  2c154ac390d8  PASS
  shift    fast        3.416       0.000      0.094       0.000    199s  2c154ac390d8  PASS
  capture  fast        3.399       0.000      0.034       0.000    154s  2c154ac390d8  PASS
  mbist    fast        3.397       0.000      0.042       0.000    179s  2c154ac390d8  PASS
  func     slow        0.112       0.000      0.151       0.000    167s  2c154ac390d8  PASS
  shift    slow        2.189       0.000      0.311       0.000    192s  2c154ac390d8  PASS
  capture  slow        0.115       0.000      0.181       0.000    159s  2c154ac390d8  PASS
  mbist    slow        0.112       0.000      0.151       0.000    165s  2c154ac390d8  PASS

The shift-power variant, ``signoff run signoff/lfc_top_shift.toml --only power,ir``, gives
241.24 mW and 4.03 mV (0.34%) on VDD and 3.85 mV (0.32%) on VSS, and passes.

The slow setup item is the same input path as sign-off's, 0.07 ns tighter flat. ``make
scan-check``, ``make latency``, ``make targets-check`` and ``make gate-sim`` pass on this
database.

Clean rebuild with make signoff
-------------------------------

Run 025 is the first ``make -j4 signoff`` from a clean clone of the repository, with an empty
build folder, started at 22:20 on c9cd693. The first attempt, on 14070f6, stopped within two
minutes: the sub-makes inherited ``-j4``, so ORFS ran the partition's synthesis targets side by
side. c9cd693 runs ORFS with ``-j1``. At 23:48, while its partition was in the final stage and
before any top stage had begun, the clone was moved to 4559a02, whose only flow change is the
top's ``eco_constraints.tcl``. Its steps and times:

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - outcome
   * - partition, synthesis to views (eight threads)
     - 00:04
     - the three timing views, the LEF and the netlist equal run 017's byte for byte
   * - partition shift-power variant
     - 00:19
     - SIGNOFF PARTIAL, power and ir pass (26.33 mW, 0.012%)
   * - top, synthesis to views (six threads)
     - 01:12
     - routed; 331,700 um2 without fill and antenna cells
   * - ``make latency``, ``targets-check``, ``scan-check``, ``gate-sim``
     - 01:26
     - every one passes; top hold buffers 3.7%
   * - top shift-power variant
     - 01:19
     - SIGNOFF PARTIAL at 13.54 mW: the partition's run had not ended, so the partitions'
       power was left out, and the figure does not stand
   * - partition, whole ``signoff run`` (four jobs)
     - 02:08
     - SIGNOFF PASS, 29 passed (setup +0.209 ns, hold +0.088 ns, mutants 27 of 30 and 18
       of 20, DRC 6,604 s)
   * - top, whole ``signoff run``
     - 03:28
     - SIGNOFF FAIL, 28 passed, failed: record, open: goals. Setup +0.254 ns, hold +0.015 ns,
       DRC, LVS, electrical, slack and mutants pass. The record check fails on
       ``excepted_endpoints``, 9,664 against the 9,624 that runs/signoff.csv held at 4559a02,
       because the top's placement differs (below)
   * - flat timing
     - not ended
     - it started after the top's run, and the session ended before it did

The run was not complete when this record was written. Three faults of the target came out of it, and each is mended in the repository since:
the shift-power variants' verdict is PARTIAL with ``--only`` and was counted as a miss; an own
check's status file took its whole log; and the top's shift-power variant must wait for the
partition's run, as the top's whole run does.

The top did not repeat run 024's placement, although its synthesis netlist was the same byte
for byte: global placement ended at +18.92% of placement area in the clone against +29.90%
in run 023 (both at six threads), and the tree step then found partition 0's pin +0.025 ns
early at the slow corner against +0.059 ns. The cause was not found. The partition, built the
same way, repeats exactly.
