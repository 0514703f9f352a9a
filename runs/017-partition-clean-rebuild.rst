Partition rebuilt from a clean build folder
===========================================

This run built ``lfc_partition`` from synthesis to GDS and its views at eight threads from an
empty build folder, with the flow of 3a92e4b, and ran ``signoff run
signoff/lfc_partition.toml --record`` whole at eight threads with the bench of 28b192d. The RTL
is that of the freeze. The machine also ran a mutant run of the partition at four threads
during placement and routing.

Flow
----

Synthesis took 46 s, and detailed routing ended without violations after 29 min 5 s, twice
the time of run 013, while the mutant run shared the cores. The routed-database repair needed
two rounds, and both routed::

  ECO: reset ports timed into 4 synchronizer stages
  ECO before: slow setup -0.049 ns hold 0.137 ns
  ECO: 3 port buffers and 16 macro output buffers
  ECO: 29 cells new, resized or moved, 0 removed, 57 nets to reroute
  ECO: round 2
  ECO before: slow setup 0.288 ns hold 0.138 ns
  ECO: 1 cells new, resized or moved, 0 removed, 2 nets to reroute

Each timing view was written in an OpenROAD session with one corner loaded. The fast view has
its own delays: at the smallest load ``code_valid`` rises 2.370 ns after the clock in the slow
view, 1.544 ns in the typical one and 1.080 ns in the fast one.

.. image:: img/017-partition-route.png

Mutants
-------

Before this run the partition's draw caught 25 of 30. A survivor was replaced only when its
proof finished within the minute, so the same draw gave 25 or 26. The bench's new run
``test=temporal_off`` sets one partition's CTRL bit over the ring before a scene that runs past
the temporal start. It checks that partition's header bit and its words against the model with
``temporal_off`` on, and it plants a carry over 102 and 46 held ones. It catches the
synchronizer stage stuck at 0 (survivor 12) and the ``flip`` bit (survivor 20). The draw now
gives 27 of 30 without any proof, in two runs under ``--only mutants`` and in the whole run.

The three survivors that remain:

- ``interval_probability[4]`` stuck at 1 in ``>= 448`` cannot change the compare, since 448 is
  ``0b111000000``;
- ``beat_valid`` stuck at 1 in the bank write adds a write of bank 1 with the same address and
  data as the real one, while no bank 1 read is in flight. All bench runs pass with it
  applied by hand and the RTL's own no-read-in-a-write-cycle check on;
- a bit of ``pushes_left`` stuck at 0 moves the column credit by a cycle or two, which changes
  ``pixK_ready`` timing but no coded word. The interface leaves that timing open.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, size, structure, antenna, equiv, grid, placement, macros, crossings, bench
       (16), parasitics, electrical (37), corners, slack (72: setup +0.209 ns, hold +0.088 ns),
       coverage, routing, power, ir, constrained, clocks (26), exceptions, sdc, lvs, rtl,
       mutants (27 of 30)
   * - open
     - gatesim ``final/test=scan``, listed: the shift check finds ``pix0_ready`` unchanged on its
       phase's edges, because in the netlist that output follows its scan chain

The run ended after 5,542 s of DRC, most of it in two of the kit's decks (extra0 and extra4),
with::

  PASS  drc          3 of 3 items passed, 5542 s
  SIGNOFF OPEN lfc_partition (not signed off): 28 passed; open: gatesim; not applicable: frozen,
    rebuilt, levels, goals, record

Every figure that ``--record`` wrote equals that of run 015 (``runs/signoff.csv`` is unchanged):
cell area 815,696 um2, power 56.938 mW, setup +0.209 ns and hold +0.088 ns. The bank clock
advance is also the same, 0.894 to 0.904 ns slow and 0.419 to 0.429 ns fast. At a fixed thread
count the flow repeats run 015 from an empty build folder.

Shift-power variant
-------------------

``signoff run signoff/lfc_partition_shift.toml --only power,ir`` could not give a figure. Its
workload is the scan run, which fails on the final netlist on the same shift check::

  error run: the workload test=scan fails on the final netlist: BENCH FAIL: 4 errors, after:
    ERROR at 3413.7 ns: shift: pix0_ready changed on only 0 edges of its phase

Own checks
----------

On the final databases of this run and run 018, ``make scan-check``, ``make gate-sim``, ``make
latency`` and ``make targets-check`` pass. ``make flat-timing`` fails on hold at partition 2's
pixel inputs, -0.127 ns at the slow corner and -0.058 ns at the fast one, which the top's own
sign-off on the views passes. They are listed as ``flat_timing:hold`` in ``signoff/pending``.
Lines from the checks::

  scan_check: scan flops on each shift edge, 28726 in the block
  shift_clk1   7831  27.3%    pass
  lfc_gate_tb: bist: first run done seen 10337 core cycles after the request, fail bits 00000
  partition utilization    54% or less        52.9%                         pass
  hold buffers, top        under 10%          3.1% (635 cells, 10369 um2)   pass
  port-to-lane latency     10 cycles or less  10 cycles                     pass
  FAIL func slow: hold slack -0.127 ns
  FAIL shift slow: hold slack -0.023 ns
  FAIL func fast: hold slack -0.055 ns
