Top rebuilt with every late core-clock register at the mean
=============================================================

This run built ``lfc_top`` from synthesis to GDS at six threads on the views of run 015, with
the flow of 9250682, and ran ``signoff run signoff/lfc_top.toml --record`` whole at eight
threads with the machine to itself. The die is that of run 014.

Shift skew
----------

In shift the core clock keeps only its ungated registers. In run 014 the clock repair moved
the two scan phase registers to the mean and left six others 1.7 ns late, which put the
``scan_phase`` ports 1.23 ns ahead of the mean. ``flow/lfc_top/clock.tcl`` now moves every
core-clock register that is more than 0.45 ns off the mean, and on this tree it moved all
eight together::

  Clock repair: u_scan_clocks.scan_phase\[1\]$_DFFE_PN0P_ 1.561 ns off the mean, moved from
    clknet_1_1__leaf_clk_regs to delaynet_139_clk (0.094 ns off)
  Clock repair: u_scan_clocks.u_counter_reset.rst_stage2$_DFF_PN0_ 1.559 ns off the mean,
    moved from clknet_1_0__leaf_clk_regs to delaynet_138_clk (0.135 ns off)
  Clock repair: 8 registers moved nearer the mean

Routed-database repair
----------------------

The first round rerouted 167 touched nets and 1,528 more nets of 7 macros. The second round
stopped with ``DRT-1231`` at ``u_fifo.u_fifo_high.u_sram/A_DIN[16]`` in all three of its
tries: with the 555 nets of the two macros it reached, with 717 more nets of the cells near
them, and with the 13 touched nets alone. The first round's database therefore stands::

  ECO before: slow setup 0.419 ns hold 0.018 ns
  ECO before: fast setup 3.438 ns hold -0.047 ns
  ECO: 0 port buffers and 42 macro output buffers
  ECO: 81 cells new, resized or moved, 0 removed, 167 nets to reroute
  ECO: round 2
  ECO before: slow setup 0.535 ns hold 0.095 ns
  ECO before: fast setup 3.438 ns hold 0.017 ns
  [ERROR DRT-1231] Pin u_fifo.u_fifo_high.u_sram/A_DIN[16] does not have access point
  ECO: round 2 stopped (child process exited abnormally), so the database of round 1 stands

The cause of the missing access point has not been found. The pin is a 0.26 um Metal2 square
on the SRAM's lower edge, and the second round's repair touched its net.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 014
     - run 016
   * - clocks, port skew in shift
     - 1.233 ns on ``scan_phase[1]`` (slow)
     - pass, every item of 44
   * - slack
     - 75 of 78; shift output hold on ``scan_phase[1]`` -0.465 ns (slow)
     - 72 of 78; every shift item passes; setup -0.033 ns on ``u_merger.turn[0]`` and hold
       -0.011 ns into ``u_motion.u_cosine.u_sram/A_ADDR[8]`` in func, capture and mbist
   * - drc, lvs
     - no verdict
     - drc killed (signal 9); lvs has no verdict on the partition

.. image:: img/016-top-route.png

.. image:: img/016-top-route-region.png

Sign-off
--------

The run was started at 19:05 and ended ``SIGNOFF FAIL`` after 6,918 s, with its figures
written to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass (24)
     - lock, size, design, structure, bench, crossings, placement, grid, power, antenna,
       parasitics, electrical, corners, coverage, equiv, macros, gatesim (22 runs), routing,
       clocks (44 items), constrained, exceptions, ir, sdc, rtl
   * - open
     - slack (above), mutants (25 of 30, the survivors of run 014)
   * - error
     - lvs: 12 of 13 items pass; the partition inside has no verdict, because its own whole
       runs of run 015 ended FAIL
   * - error
     - drc: 2 of 3 items pass; one deck in klayout (``extra4``) was killed with signal 9,
       most likely for memory, since the machine had 1 GB free at 19:17 while the project's
       scan and gate-level checks ran beside sign-off's eight DRC jobs

The repair of the shift skew works: every shift item of slack and clocks passes. The two
small misses in the functional modes are what the second repair round would have mended.
``signoff run --only slack,clocks`` on this database, with its own output folder, gave the
same slack figures before the whole run began.

The shift-power variant, ``signoff run signoff/lfc_top_shift.toml --only power,ir``, passed power
and failed ir: 1.94% of drop on VDD against the top's share of 0.6%, at 242.0 mW. Each
partition now counts with the 56.94 mW of its own functional run, where run 012 gave 14.1 mW
for the whole block in shift::

  fail drop/VDD: 1.9407 % (at most 0.6), 23.3 mV at partition_antenna_198 (36.72, 483.84)
  figures: power_mw=242.01

Not run on this database: ``make flat-timing``.
``make scan-check``, ``make gate-sim``, ``make latency`` and ``make targets-check`` passed on
the final databases of runs 015 and 016::

  scan_check: scan flops on each shift edge, 28726 in the block
  shift_clk1   7831  27.3%    pass
  lfc_gate_tb: bist: first run done seen 10337 core cycles after the request, fail bits 00000
  gate_sim: PASS in 380 s
  hold buffers, top        under 10%          4.0% (815 cells, 13309 um2)   pass
  check_targets: PASS in 4 s
